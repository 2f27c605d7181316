#!/usr/bin/env python3
"""Copy of a Liberty library with its cell delays scaled by a derate"""

import argparse
import os
import re
import sys

DELAY_GROUP = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
QUOTED = re.compile(r'"([^"]*)"')


def scale_quoted(line, factor):
    def scale(match):
        values = [f"{float(value) * factor:.6g}" for value in match.group(1).split(",")]
        return '"' + ", ".join(values) + '"'
    return QUOTED.sub(scale, line)


def derate(lines, factor):
    """Scale the values of every cell_rise and cell_fall table"""
    depth = 0
    group_depth = None
    in_values = False
    tables = 0
    for line in lines:
        if group_depth is None and DELAY_GROUP.match(line):
            group_depth = depth
            tables += 1
        if group_depth is not None:
            if not in_values and re.match(r"^\s*values\s*\(", line):
                in_values = True
            if in_values:
                line = scale_quoted(line, factor)
                if ")" in QUOTED.sub("", line).split("values", 1)[-1]:
                    in_values = False
        unquoted = QUOTED.sub("", line)
        depth += unquoted.count("{") - unquoted.count("}")
        if group_depth is not None and depth <= group_depth:
            group_depth = None
        yield line
    if tables == 0:
        raise ValueError("no cell_rise or cell_fall table found")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--delay", type=float, required=True, help="factor on cell_rise and cell_fall")
    parser.add_argument("--suffix", required=True, help="added to the library name, which must differ from the original's")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as file:
        lines = list(derate(file, arguments.delay))
    renamed = 0
    for index, line in enumerate(lines):
        match = re.match(r"^(\s*library\s*\(\s*)([^)\s]+)(\s*\).*)$", line, re.DOTALL)
        if match:
            lines[index] = match.group(1) + match.group(2) + arguments.suffix + match.group(3)
            renamed += 1
            break
    if not renamed:
        raise ValueError(f"no library statement in {arguments.source}")
    with open(arguments.target + ".tmp", "w") as file:
        file.writelines(lines)
    os.replace(arguments.target + ".tmp", arguments.target)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"derate_liberty: {error}")
