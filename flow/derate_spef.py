#!/usr/bin/env python3
"""Copy of a SPEF file with its resistances scaled by a net delay derate"""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--resistance", type=float, required=True, help="factor on every *RES value")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    section = ""
    resistors = 0
    temporary = arguments.target + ".tmp"
    try:
        with open(arguments.source) as source, open(temporary, "w") as target:
            for line in source:
                if line.startswith("*"):
                    section = line.split(None, 1)[0].strip()
                elif section == "*RES" and line.strip():
                    fields = line.split()
                    if len(fields) != 4:
                        raise ValueError(f"unexpected resistor line: {line.strip()}")
                    fields[3] = f"{float(fields[3]) * arguments.resistance:.6g}"
                    line = " ".join(fields) + "\n"
                    resistors += 1
                target.write(line)
        if resistors == 0:
            raise ValueError(f"no resistor found in {arguments.source}")
    except (OSError, ValueError):
        if os.path.exists(temporary):
            os.remove(temporary)
        raise
    os.replace(temporary, arguments.target)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"derate_spef: {error}")
