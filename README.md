# CZC: fold-crease and zone compensator

The CZC is the fold-crease and zone compensator of a foldable display driver's image
engine, hardened as one arrayable ASAP7 macro at 1.0 GHz. The engine places three
copies in a row, one per section of a tri-fold panel (two on a book fold). Each copy
filters a 10:10:10 RGB stream with a 3x3 kernel per color chosen by the pixel's
zone, blends two zones' kernels across a seam, and applies a per-color gain that
follows the fold angle, at one pixel per cycle and a fixed latency of 12 cycles. It
holds five SRAM macros: two line buffers, the zone map, the kernel store and the
luminance map.

![Placed layout, cells colored by unit](runs/czc_placed.png)

The picture is the placed design of run place 1 (runs/README.rst has the colors).
The design is **not signed off**: it has been placed but not yet routed, and no whole
sign-off run has been made.

## Targets and results

| Target | Specification | Measured | Where |
| --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C | 1.0 ns | WNS +25.0 ps, TNS 0 (placed, ideal clocks) | run place 1 |
| Hold, FF | no violation | -13.6 ps before the clock tree | run place 1 |
| Fabric clock | 2.5 ns, asynchronous | constrained; met at placement | run place 1 |
| Latency | at most 14 cycles | 12 cycles, checked on every pixel | bench, every run |
| Throughput | one pixel per cycle (0.99) | 0.9994 over a frame boundary | bench `workload` |
| Cells as placed | about 52,000 | 51,343 at TAPS = 9 | run place 1 |
| SLVT share | at most 28% | 0% | run place 1 |
| Outline | about 2.2:1 at 53% | core 267.84 x 119.88 um (2.23:1) at 53.0% | run place 1 |
| Clock insertion, skew | 350 ps, 80 ps | not yet built | |
| Static IR drop | 2% per rail | not yet run | |
| Layers | signals M1 to M7, power M8 and M9 | set in the flow, checked after placement | floorplan check |
| Abutment with a twin | pins connect, chain timing within 10 ps | not yet run | |

## How to test

    make ci

This is what CI runs (`.ci/run` installs pytest and calls it). It needs the tools
on the project's machine: `signoff` (the project's sign-off command, which judges
the design; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest, and the ASAP7 platform
under `$FLOW_HOME`. It runs:

- the reference model's own tests (`make model-test`);
- `signoff run signoff/czc.toml --only lock,design,bench,coverage,mutants` (`make bench`);
- the three-copy chain test and the four-state Icarus simulation (`make chain`, `make fourstate`);
- the flow through global placement and scan stitching, with the gate that fails on
  an unconstrained endpoint, a constraint that matches nothing, an illegal SRAM or a
  loose supply pin, and the floorplan and scan check (`make ci-place`);
- `signoff run --early` on the placed database (`make early`).

It takes about 15 minutes. `make place` continues to detailed placement, and
`make unit` runs the units' own benches.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file, top `czc` |
| `model/` | bit-exact reference model and its tests |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated cases (`tests/gen_cases.py`), SRAM and clock-gate models, unit benches, chain and four-state tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration; `czc.limits.toml` holds the specification's limits |
| `runs/` | run records and pictures |

## Open items

Items that are not met or not yet run stand in `signoff/pending` and `tb/pending`.
The clock tree, routing, GDS, the hand-off views (LEF, Liberty, SPEF, netlist, SDC)
and the abutment check are the next work. RTL freeze has not been declared.
