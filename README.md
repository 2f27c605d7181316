# CZC: fold-crease and zone compensator

The CZC is the fold-crease and zone compensator of a foldable display driver's image
engine, hardened as one arrayable ASAP7 macro at 1.0 GHz. The engine places three
copies in a row, one per section of a tri-fold panel (two on a book fold). Each copy
filters a 10:10:10 RGB stream with a 3x3 kernel per color chosen by the pixel's
zone, blends two zones' kernels across a seam, and applies a per-color gain that
follows the fold angle, at one pixel per cycle and a fixed latency of 12 cycles. It
holds five SRAM macros: two line buffers, the zone map, the kernel store and the
luminance map.

![Routed layout, cells colored by unit](runs/czc_routed.png)

The picture is the routed design of run route 2 (runs/README.rst has the colors).
The design is **not signed off**. Run route 2 reached a routed GDS with no DRC
marker, a clean LVS, equivalence proved and every gate-level run passing, and its
whole sign-off run leaves open setup (-7.7 ps at SS on three endpoints), hold
(-1.9 ps at FF in func, -18.5 ps on `rst_n` in shift) and the slew of the
`scan_en` tree; every other check passes. `signoff/pending` lists each miss, and
`runs/signoff.csv` holds the run's figures (written by `signoff run --record`).

## Targets and results

| Target | Specification | Measured | Where |
| --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C | 1.0 ns | WNS -7.7 ps, TNS -9.5 ps (routed, extracted) | run route 2 |
| Hold, SS and FF | no violation | 0.0 ps SS, -1.9 ps FF in func; -18.5 ps on `rst_n` in shift | run route 2 |
| Fabric clock | 2.5 ns, asynchronous | met | run route 2 |
| Latency | at most 14 cycles | 12 cycles, checked on every pixel | bench, every run |
| Throughput | one pixel per cycle (0.99) | 0.9994 over a frame boundary | bench `workload` |
| Cells as placed | about 52,000 | 51,343 at TAPS = 9 (62,943 after the tree and hold repair) | runs place 1, route 2 |
| SLVT share | at most 28% | 2.6% | run route 2 |
| Outline | about 2.2:1 at 53% | die 270.000 x 122.040 um, core 267.84 x 119.88 um, 53.0% | run place 1 |
| Clock insertion | 350 ps | 228 ps at SS (own report), 269 ps (sign-off's latency) | run route 2 |
| Clock skew | 80 ps | 78.4 ps at SS (own report), 44 ps (sign-off's measure) | run route 2 |
| Static IR drop | 2% per rail | 0.80% at 45.9 mW | run route 2 |
| DRC, LVS | clean | clean | run route 2 |
| Layers | signals M1 to M7, power M8 and M9 | met (sign-off routing check) | run route 2 |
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

Items that are not met or not yet run stand in `signoff/pending`. The next work is
a post-route ECO stage for the last timing and slew misses, a stronger `scan_en`
tree, the clock trunk on its planned layer, the hand-off views (LEF, Liberty at SS, TT and FF) and the
abutment check. RTL freeze has not been declared.

`make signoff` runs the flow to GDS, the views, `signoff run signoff/czc.toml`
and the own checks that the command does not make: the scan shift simulation
through every chain (`make scan-sim`), the clock insertion and skew report at SS,
TT and FF (`make clock-report`), the floorplan check, the SLVT share, utilization
and outline (`make targets`), the four-state simulation and the three-copy chain
test. It takes about two hours.
