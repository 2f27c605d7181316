#!/usr/bin/env python3
"""Equivalence proofs of surviving mutants against the RTL they were drawn from.

Run from the project root: python3 tests/mutants/prove.py [NAME ...]
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HARNESS = os.path.join(ROOT, "tests", "mutants", "czc_token_harness.sv")
ICG_MODEL = os.path.join(ROOT, "tests", "models", "ICGx2_ASAP7_75t_L.v")

FILES = ["rtl/czc_clock_gate.sv", "rtl/czc_ram_256x256.sv", "rtl/czc_ram_256x128.sv",
         "rtl/czc_pixel_input.sv", "rtl/czc_zone_unit.sv", "rtl/czc_line_buffers.sv"]
RAMS = ["u_zone_unit.u_zone_ram", "u_line_buffers.u_line_ram0", "u_line_buffers.second.u_line_ram1"]

MACROS = """\
(* blackbox *) module fakeram7_256x256 (output [255:0] rd_out, input [7:0] addr_in, input we_in,
  input [255:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in,
  input [127:0] wd_in, input clk, input ce_in); endmodule
"""

# file, line, text and its replacement, expected outcome
MUTANTS = {
    "configured-99": ("rtl/czc_zone_unit.sv", 187, "frame_start & frame_cut", "1'b1 & frame_cut", True),
    "seed2-1": ("rtl/czc_zone_unit.sv", 503, "~tok_first", "1'b1", True),
    "control-write": ("rtl/czc_zone_unit.sv", 306, "host_grant & host_zm_write", "host_grant", False),
}


def ungate(text):
    """Turn each czc_clock_gate and the registers on its output into a clock enable on clk.
    The gate's latch holds enable | test_enable through the high phase, so a register on the
    gated clock loads on exactly those clk edges."""
    gates = {}
    for match in re.finditer(r"czc_clock_gate\s+\w+\s*\((.*?)\);", text, re.S):
        body = match.group(1)
        enable = re.search(r"\.enable\s*\((.*)\)\s*,", body).group(1)
        test_enable = re.search(r"\.test_enable\s*\((.*)\)\s*,", body).group(1)
        clock = re.search(r"\.gated_clk\s*\((.*)\)\s*$", body.strip()).group(1).strip()
        gates[clock] = f"({enable}) | ({test_enable})"
    for clock, condition in gates.items():
        pattern = f"always_ff @(posedge {clock}) begin"
        if pattern not in text:
            raise RuntimeError(f"no register block on the gated clock {clock}")
        text = text.replace(pattern, f"always_ff @(posedge clk) if ({condition}) begin")
    return text


def write_copy(folder, mutation=None):
    os.makedirs(folder)
    paths = []
    for name in FILES:
        with open(os.path.join(ROOT, name)) as f:
            lines = f.read().split("\n")
        if mutation and mutation[0] == name:
            _, line, old, new, _ = mutation
            if lines[line - 1].count(old) != 1:
                raise RuntimeError(f"{name}:{line} does not hold '{old}' once")
            lines[line - 1] = lines[line - 1].replace(old, new)
        path = os.path.join(folder, os.path.basename(name))
        with open(path, "w") as f:
            f.write(ungate("\n".join(lines)))
        paths.append(path)
    return paths


def prove(name, work):
    mutation = MUTANTS[name]
    gold = write_copy(os.path.join(work, "gold"))
    gate = write_copy(os.path.join(work, "gate"), mutation)
    macros = os.path.join(work, "macros.v")
    with open(macros, "w") as f:
        f.write(MACROS)
    miter = os.path.join(work, "miter.aig")

    # both copies, macros cut out: one shared read-data input each, pins compared as outputs
    script = []
    for side, files in (("gold", gold), ("gate", gate)):
        script += [f"read_verilog -sv {macros}",
                   f"read_slang {ICG_MODEL} {' '.join(files)} {HARNESS} --top czc_token_harness",
                   "hierarchy -top czc_token_harness",
                   "proc; flatten; memory; opt_clean",
                   f"rename czc_token_harness {side}",
                   f"design -stash {side}_design"]
    script += ["design -copy-from gold_design -as gold gold",
               "design -copy-from gate_design -as gate gate"]
    script.append("expose -input " + " ".join(f"{side}/w:{ram}.macro_rdata" for side in ("gold", "gate")
                                              for ram in RAMS))
    script.append("expose " + " ".join(f"{side}/w:{ram}.{pin}" for side in ("gold", "gate") for ram in RAMS
                                       for pin in ("req", "write", "addr", "wdata")))
    script.append("delete " + " ".join(f"{side}/c:{ram}.u_macro" for side in ("gold", "gate") for ram in RAMS))
    script += ["miter -equiv -flatten gold gate miter",
               "hierarchy -top miter",
               "flatten",
               "setundef -zero -init",
               "opt -fast; techmap; opt -fast; dffunmap; abc -g AND; opt_clean",
               f"write_aiger -zinit {miter}"]
    with open(os.path.join(work, "miter.ys"), "w") as f:
        f.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "yosys.log"), os.path.join(work, "miter.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(miter):
        return "error", f"yosys failed, see {work}/yosys.log"

    # from an all-zero start, with scan_en held low
    try:
        result = subprocess.run(["yosys-abc", "-c", f"read_aiger {miter}; dprove"], capture_output=True,
                                text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return "undecided", "dprove ran past 600 s"
    text = result.stdout
    if "Networks are equivalent" in text:
        return "equivalent", ""
    if "NOT EQUIVALENT" in text or "are not equivalent" in text:
        asserted = [line.strip() for line in text.splitlines() if "asserted" in line]
        return "different", asserted[-1] if asserted else ""
    return "undecided", text.strip().splitlines()[-1] if text.strip() else "no answer from dprove"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help=f"mutants to prove (all by default): {', '.join(MUTANTS)}")
    parser.add_argument("--keep", action="store_true", help="keep the work folders")
    arguments = parser.parse_args()
    failed = 0
    for name in arguments.names or MUTANTS:
        work = tempfile.mkdtemp(prefix=f"czc_mutant_{name}_")
        outcome, detail = prove(name, work)
        expected = "equivalent" if MUTANTS[name][4] else "different"
        verdict = "PASS" if outcome == expected else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {name}: {outcome} (expected {expected}) {detail if detail else ''}".rstrip())
        if not arguments.keep and verdict == "PASS":
            subprocess.run(["rm", "-rf", work])
        elif verdict == "FAIL" or arguments.keep:
            print(f"  work folder {work}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
