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

The picture is the routed design of run signoff 3 (runs/README.rst has the colors).

The design is signed off at its targets. Run signoff 4, one `make signoff` from a
fresh clone of commit 30194e3 with an empty build folder, gave **SIGNOFF PASS** with
27 checks passed in both modes at SS, TT and FF (lock, frozen, antenna, rebuilt,
levels, faults and record not applicable there), and every own check in it passed:
the scan shift simulation through all eight chains, the clock report on the tree's
and the final database at every corner, the floorplan check, the abutment check at
SS, TT and FF, the SLVT share, utilization and outline, and the four-state and
three-copy chain tests. Its figures equal those of run signoff 3 in every digit.
Run again in the project's own checkout on run signoff 3's build, `signoff run`
also compared the lock and the recorded figures: SIGNOFF PASS with 29 checks
passed. `runs/signoff_1.rst` records the four runs.

## Targets and results

Figures are from run signoff 3 (`make signoff` at commit cd53ced) unless a row names
another run. Paths through the SRAMs rest on their typical-only timing views, so
those timing figures are estimates at SS and FF.

| Target | Specification | Measured | Where |
| --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C | 1.0 ns | WNS +6.2 ps, TNS 0 (routed, extracted) | sign-off, both modes |
| Hold, SS and FF | no violation | +6.7 ps at FF, +7.7 ps at SS, in both modes | sign-off, both modes |
| Fabric clock | 2.5 ns, asynchronous | met | sign-off |
| Scan shift | 100 MHz on both clocks | met; all eight chains flush on the final netlist | sign-off, `tests/scan/run.sh` |
| Latency | at most 14 cycles | 12 cycles, checked on every pixel | bench, every run |
| Throughput | one pixel per cycle (0.99) | 0.9994 over a frame boundary | bench `workload` |
| Cells as placed | about 52,000 | 51,343 at TAPS = 9 (63,965 after the tree, repair and ECO) | runs place 1, signoff 3 |
| SLVT share | at most 28% | 2.6% | own check |
| Outline | about 2.2:1 at 53% | die 270.000 x 122.040 um (2.21:1), core 267.84 x 119.88 um, 53.0% | run place 1, fixed at RTL freeze |
| Clock insertion | 350 ps | 290.6 ps at SS (own report); 268 ps mean latency (sign-off) | own clock report, sign-off |
| Clock skew | 80 ps | 47.0 ps at SS (own report); 45 ps (sign-off) | own clock report, sign-off |
| Static IR drop | 2% per rail | 0.80% at 45.8 mW | sign-off |
| DRC, LVS | clean | clean, LVS matched | sign-off |
| Layers | signals M1 to M7, power M8 and M9 | met | sign-off routing check, floorplan check |
| Abutment with a twin | pins connect, chain timing within 10 ps | every west and east pin meets its twin; models within 2.2 ps of flat timing at every corner | `make abutment` |

## RTL freeze

The RTL is frozen at commit a47110a (`rtl/` and the file list in `design.json`).
The last logic change was commit eb271c8, with fixes to the pixel path, the fabric
interface and the gain builder from their unit benches; a47110a only reworded two
comments. No later run has called for an RTL change. From here on an RTL change
needs a reason from a report, a review finding or a failing test.

The outline that 53% starting utilization gave at TAPS = 9 is frozen with it: the die
is 270.000 x 122.040 um and the core 267.84 x 119.88 um (32,108.7 um2), 1.08 um
inside the die on every side. The sign-off configuration holds the die's width and
height as goals.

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

Items that are not met or not yet run stand in `signoff/pending`, with their
figures. None of them fails a sign-off check. They are the clock trunk,
which runs on M4 at double width and not on the planned M7, the views' arcs
other than the chain's, which are not compared with flat timing, the gain-row
clamp that no bench run reaches, and three flops that synthesis found constant.

`make signoff` runs the flow to GDS, the views, `signoff run signoff/czc.toml` and
the own checks that the command does not make: the scan shift simulation through
every chain (`make scan-sim`), the clock insertion and skew report at SS, TT and FF
on the tree's and the final database (`make clock-report`), the floorplan check, the
abutment check of two copies (`make abutment`), the SLVT share, utilization and
outline (`make targets`), the four-state simulation and the three-copy chain test.
From a clean checkout it takes about two hours on 8 threads (run signoff 1).
