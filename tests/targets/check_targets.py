#!/usr/bin/env python3
"""Targets that signoff does not measure: SLVT share, starting utilization, outline."""
import argparse
import sys


def read_report(path):
    values = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                values[fields[0]] = [float(field) for field in fields[1:]]
            except ValueError:
                sys.exit(f"FAIL {path}:{number}: cannot read '{line.strip()}'")
    return values


parser = argparse.ArgumentParser()
parser.add_argument("--cells", required=True, help="cell report of the final stage")
parser.add_argument("--floorplan", required=True, help="floorplan report")
parser.add_argument("--slvt-max", type=float, default=0.28)
parser.add_argument("--utilization", type=float, default=0.53)
parser.add_argument("--utilization-tolerance", type=float, default=0.005)
parser.add_argument("--aspect", type=float, default=2.2)
parser.add_argument("--aspect-tolerance", type=float, default=0.1)
arguments = parser.parse_args()

cells = read_report(arguments.cells)
floorplan = read_report(arguments.floorplan)
checks = []

# SLVT share of the placed cells
slvt = cells["slvt_share"][0]
checks.append((slvt <= arguments.slvt_max, f"SLVT share {100 * slvt:.1f}% (at most {100 * arguments.slvt_max:.0f}%)"))

# starting utilization and outline, from the synthesized netlist's floorplan
utilization = floorplan["utilization"][0]
checks.append((abs(utilization - arguments.utilization) <= arguments.utilization_tolerance,
               f"starting utilization {100 * utilization:.2f}% (planned {100 * arguments.utilization:.0f}%)"))
width, height = floorplan["die_um"]
aspect = width / height
checks.append((abs(aspect - arguments.aspect) <= arguments.aspect_tolerance,
               f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f} (planned about {arguments.aspect})"))

failed = 0
for passed, text in checks:
    print(("ok   " if passed else "FAIL ") + text)
    failed += not passed
print(f"{len(checks) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
