#!/usr/bin/env python3
"""Fabric reset against the command holding registers' load, on the RTL or a netlist.

hresetn may be asserted at any time, so every register that samples it can
resolve it on its own. The holding registers must then load on the edge that
raises command_request whatever the reset does: the check fails when hresetn
reaches, through logic alone, the enable of the holding registers' clock gate
or any input but the clock of a register clocked by that gate.
"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tempfile

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
RESET = "hresetn"
GATE = "u_hold_gate"

# registers, latches, clock gates and SRAMs, by Yosys cell type or kit cell name
STATE_TYPES = re.compile(r"^(\$(a?l?dff|sdff|dffsr|dlatch|adlatch|dlatchsr|mem)\w*|\$_(DFF|SDFF|DFFE|SDFFE|DLATCH|ALDFF|DFFSR)\w*"
                         r"|(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)\w*|fakeram\w*)$")
CLOCK_PORTS = {"CLK", "clk"}


def libraries(netlist):
    lib = os.path.join(PLATFORM, "lib", "NLDM")
    groups = ("SEQ", "AO", "INVBUF", "OA", "SIMPLE") if netlist else ("SEQ",)
    patterns = [f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*" for group in groups for vt in ("LVT", "SLVT")]
    patterns += [f"{ram}.lib" for ram in ("fakeram_256x128", "fakeram7_256x256", "fakeram7_64x256")]
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(lib, pattern)))
        if len(found) != 1:
            sys.exit(f"FAIL {len(found)} libraries match {pattern} in {lib}")
        files += found
    return files


def elaborate(arguments, work):
    script = [f"read_liberty -lib {path}" for path in libraries(arguments.netlist)]
    if arguments.netlist:
        script += [f"read_verilog {arguments.netlist}", "hierarchy -top czc"]
    else:
        with open(arguments.design) as file:
            design = json.load(file)
        script += ["read_slang -D SYNTHESIS --top czc " + " ".join(design["files"]), "hierarchy -top czc", "proc"]
    script += ["flatten", "opt_clean", f"write_json {work}/design.json"]
    with open(f"{work}/check.ys", "w") as file:
        file.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/yosys.log", "-s", f"{work}/check.ys"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit("FAIL yosys could not read the design")
    with open(f"{work}/design.json") as file:
        return json.load(file)["modules"]["czc"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design.json whose RTL files are read")
    source.add_argument("--netlist", help="gate-level netlist of czc")
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        top = elaborate(arguments, work)
    what = arguments.netlist or arguments.design

    # drivers and readers of every net bit
    reset_bits = set(top["ports"].get(RESET, {}).get("bits", []))
    if not reset_bits:
        sys.exit(f"FAIL {what}: no port {RESET}")
    driver = {}
    readers = {}
    for name, cell in top["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if port not in directions:
                sys.exit(f"FAIL {what}: no direction for {cell['type']} port {port} of {name}")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions[port] == "output":
                    driver[bit] = name
                else:
                    readers.setdefault(bit, []).append((name, port))

    def is_state(name):
        return STATE_TYPES.match(top["cells"][name]["type"]) is not None

    # the gate, and the registers on its clock through buffers
    gates = [name for name, cell in top["cells"].items() if GATE in name and cell["type"].startswith("ICG")]
    if len(gates) != 1:
        sys.exit(f"FAIL {what}: {len(gates)} clock gates named {GATE}")
    gate = gates[0]
    holding = set()
    seen = set()
    front = list(top["cells"][gate]["connections"]["GCLK"])
    while front:
        bit = front.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for name, port in readers.get(bit, []):
            cell = top["cells"][name]
            if is_state(name):
                if port not in CLOCK_PORTS:
                    sys.exit(f"FAIL {what}: gated clock reaches {name} port {port}")
                holding.add(name)
            else:
                for out_port, direction in cell["port_directions"].items():
                    if direction == "output":
                        front.extend(b for b in cell["connections"][out_port] if not isinstance(b, str))
    if not holding:
        sys.exit(f"FAIL {what}: no register on the clock of {gate}")
    register_bits = sum(len(cell["connections"].get("Q", cell["connections"].get("QN", [0])))
                        for cell in (top["cells"][name] for name in holding))

    # inputs that must not depend on hresetn through logic alone
    targets = [(gate, "ENA")]
    for name in sorted(holding):
        cell = top["cells"][name]
        targets += [(name, port) for port, direction in cell["port_directions"].items()
                    if direction == "input" and port not in CLOCK_PORTS]

    def reaches_reset(start):
        trail = {bit: None for bit in start if not isinstance(bit, str)}
        front = list(trail)
        while front:
            bit = front.pop()
            if bit in reset_bits:
                path = []
                while bit is not None:
                    name = driver.get(bit)
                    path.append(RESET if name is None else f"{name} ({top['cells'][name]['type']})")
                    bit = trail[bit]
                return path
            name = driver.get(bit)
            if name is None or is_state(name):
                continue
            cell = top["cells"][name]
            for port, direction in cell["port_directions"].items():
                if direction != "input":
                    continue
                for next_bit in cell["connections"][port]:
                    if not isinstance(next_bit, str) and next_bit not in trail:
                        trail[next_bit] = bit
                        front.append(next_bit)
        return None

    failures = 0
    for name, port in targets:
        path = reaches_reset(top["cells"][name]["connections"][port])
        if path is not None:
            failures += 1
            if failures <= 10:
                print(f"FAIL {RESET} reaches {name} port {port} through logic: {' <- '.join(reversed(path))}")
    print(f"hold load check of {what}: gate {gate}, {len(holding)} holding registers ({register_bits} bits), "
          f"{len(targets)} inputs checked, {failures} reached by {RESET}")
    if failures:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
