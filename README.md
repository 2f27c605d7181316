# CZC: fold-crease and zone compensator

The CZC is the fold-crease and zone compensator of a foldable display driver's image
engine, hardened as one arrayable ASAP7 macro at 1.0 GHz. The engine places three
copies in a row, one per section of a tri-fold panel (two on a book fold). Each copy
filters a 10:10:10 RGB stream with a 3x3 kernel per color chosen by the pixel's
zone, blends two zones' kernels across a seam, and applies a per-color gain that
follows the fold angle, at one pixel per cycle and a fixed latency of 12 cycles. It
holds five SRAM macros: two line buffers, the zone map, the kernel store and the
luminance map.

![Routed layout of release 1.2, cells colored by unit, the ECO's cells in black](runs/eco1_routed.png)

The picture is the routed design of run eco1 1, release 1.2, with the 191 cells
that ECO 1 added drawn in black (runs/README.rst has the colors).

Release 1.2 is the ECO 1 block, commit a4a1b38 (doc/release.rst). It adds a sticky
`ANGLE_RANGE` bit to `STATUS`, set by a frame whose fold angle lies outside the two
anchors that its select names, and `ID` reads 0x435A4302 (interface, ECO 1 block).
The change was made as an engineering change order on release 1.1's routed
database: the RTL, testbench and model changes are patches in `eco/eco1`, and the
ECO stage copied the seven changed cones in (191 cells added, 50 removed, no
release 1.1 cell moved, 501 nets routed again), with pins, outline and LEF
unchanged. Its release run, run signoff 11 (runs/signoff_11.rst), built release 1.1
from its RTL and then the ECO from a fresh clone of that commit with an empty
build folder, and ran `make signoff SIGNOFF_ARGS=--record`, `make handoff` and
`signoff run --release` on both configurations. Both `--release` runs gave
SIGNOFF PASS (28 checks for release 1.1 and 29 for the ECO block; 29 and 30 in
this checkout with the locked limits compared), and every own check passed on
both blocks. Both final DEFs equal those of runs signoff 10 and eco1 1 byte for
byte, so the figures below for release 1.2, from run eco1 1 (runs/eco1.rst), are
the release's.

Release 1.1, commit 03af090, is the base of release 1.2. It recovered area and
power from release 1.0's implementation with the same RTL, pins and outline: 1,426
hold buffers in place of 5,396, 53,489 final cells in place of 59,112, 8,137 um2 of
cell area in place of 8,714 and 42.32 mW at sign-off in place of 45.53. Its release
run, run signoff 10 (runs/signoff_10.rst), gave SIGNOFF PASS with `--release`, and
every own check passed. `make signoff` still builds and signs it off, and `make
handoff HANDOFF_BLOCK=base` gathers its hand-off set.

Release 1.0 is commit 241a1c7, and it is built from its own commit: in a fresh clone,
`git checkout 241a1c7`, then `make signoff` and `make handoff` with an empty build
folder, as its release run (run signoff 6, runs/signoff_6.rst) did. Its records and
notes are in doc/release.rst.

Closed in the release run: release 1.2 is signed off, the ECO 1 targets and every
target in the table below are met (timing through the SRAMs as an estimate), and
`signoff/pending` lists nothing. Open: the limitations listed under Open items.

## Targets and results

Figures are from run signoff 9 (runs/signoff_9.rst) unless a row names another run,
release 1.0's from run signoff 6 and release 1.2's from run eco1 1. Paths through
the SRAMs rest on their typical-only timing views, so those timing figures are
estimates at SS and FF.

| Target | Specification | Release 1.0 | Release 1.1 | Release 1.2 | Where |
| --- | --- | --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C | 1.0 ns | WNS +40.5 ps | WNS +18.1 ps, TNS 0 (routed, extracted) | WNS +18.3 ps, TNS 0 | sign-off, both modes |
| Hold, SS and FF | no violation | +6.0 ps at FF, +25.6 ps at SS | +5.9 ps at FF, +18.6 ps at SS | +5.9 ps at FF, +17.7 ps at SS | sign-off, both modes |
| Fabric clock | 2.5 ns, asynchronous | met | met | met | sign-off |
| Scan shift | 100 MHz on both clocks | +328.8 ps | +370.1 ps at SS; all eight chains flush on the final netlist | +369.7 ps at SS; all eight chains flush on the ECO netlist | sign-off, `tests/scan/run.sh` |
| Latency | at most 14 cycles | 12 cycles | 12 cycles, checked on every pixel | 12 cycles | bench, every run |
| Throughput | one pixel per cycle (0.99) | 0.9994 | 0.9994 over a frame boundary | 0.9994 | bench `workload` |
| Cells as placed | about 52,000 | 51,191 | 51,193 at TAPS = 9 (53,489 final) | 53,630 final | sign-off, `make growth` |
| Hold buffers (release 1.1) | at most 2,698 | 5,396 | 1,426 | 1,426 (the ECO added none) | `make growth` |
| Final cells and cell area (release 1.1) | below release 1.0 | 59,112, 8,714 um2 | 53,489, 8,137 um2 | 53,630, 8,151 um2 | sign-off |
| Power at TT (release 1.1) | below release 1.0 | 45.53 mW | 42.32 mW | 42.32 mW | sign-off, `make power-breakdown` |
| ECO 1: cells added, moved | at most 752, none moved |  |  | 191, 0 (50 removed) | sign-off frozen check |
| ECO 1: slack against release 1.1 | at most 5 ps lower |  |  | at most 0.9 ps lower in every mode and corner | sign-off |
| SLVT share | at most 28% | 2.8% | 1.7% | 1.7% | own check |
| Outline | about 2.2:1 at 53% | die 270.000 x 122.040 um | same, core 267.84 x 119.88 um, 52.96% | same (frozen) | floorplan check |
| Clock insertion | 350 ps | 281.8 ps at SS | 280.3 ps at SS (run signoff 8) | 279.7 ps at SS | own clock report |
| Clock skew | 80 ps | 59.7 ps at SS | 62.5 ps at SS over registers and SRAMs (run signoff 8) | 62.2 ps at SS | own clock report |
| Clock-path transition | 100 ps | 85.5 ps at SS | 64.9 ps at SS (run signoff 8); 55.0 ps at TT at register clock pins (sign-off, 60 ps) | 60.4 ps at SS; register clock pins within sign-off's 60 ps | own clock report, sign-off |
| Static IR drop | 2% per rail | 0.96% | 0.70% (VDD), 0.63% (VSS) at 42.3 mW | 0.70% worst rail | sign-off |
| DRC, LVS | clean | clean | clean, LVS matched | clean, LVS matched | sign-off |
| Layers | signals M1 to M7, power M8 and M9 | met | met; clock nets that drive no register on M5 to M7 | met | sign-off, floorplan check |
| Abutment with a twin | pins connect, chain timing within 10 ps | within 2.0 ps | every west and east pin meets its twin; within 1.9 ps (run signoff 8) | every pin meets its twin; within 2.0 ps | `make abutment` |
| Timing models | hand-off views at SS, TT and FF | within 7.4 ps | every port within 9.7 ps of flat timing (run signoff 8) | every port within 9.7 ps | `make model-check` |

## RTL freeze

The RTL is frozen at commit 1dad0a3 (`rtl/` and the file list in `design.json`).
That commit removed, at the source, registers that synthesis had found constant or
unread, with the synthesis log as the reason and no change of function. Three
scan flops of the color trees (`merge_rows_q[121]`) held a constant 0 and were
still in the netlist, as were three bits of the gain apply's second row
(`high_second_q[16]`). Synthesis had already dropped the others: the color trees'
fixed merge and sum row bits, the angle divider's unused state bit, the upper bits
of two sequence toggles, the zone weight's fixed bits, the line buffer's unread
word bits and a never-written product word of the row interpolator. Each change was
proven equal to the module that it replaced, and the bench, coverage, mutants and
unit benches passed again. Synthesis now gives 10,663 flops (10,669 before) and
51,503 cells (51,633 before). The log still names registers that the RTL keeps:
duplicates that synthesis merges, and `cfg_width[10]`, `frame_width[10]` and two
`stage_valid` bits, whose removal would change unit ports that the unit benches
drive. The first freeze was commit a47110a.

The outline is fixed with the RTL. The floorplan script takes the die of
270.000 x 122.040 um and the core of 267.84 x 119.88 um as fixed figures, the
specification keeps the derivation from the first synthesis at 53% starting
utilization, and the floorplan check holds both boxes.

## How to test

    make ci

This is what CI runs (`.ci/run` installs pytest and calls it). It needs the tools
on the project's machine: `signoff` (the project's sign-off command, which judges
the design; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest, and the ASAP7 platform
under `$FLOW_HOME`. It runs:

- the reference model's own tests (`make model-test`);
- `signoff run signoff/czc.toml --only lock,design,bench,coverage,mutants` (`make bench`);
- the ECO 1 copy (`make eco1-src` applies `eco/eco1` to `build/eco1/src`), its
  model tests and `signoff run signoff/czc_eco1.toml --only lock,design,bench`
  (`make bench-eco1`);
- the three-copy chain test, the four-state Icarus simulation and the register-level
  checks of `ANGLE_RANGE` on every bench run (`make chain`, `make fourstate`, `make registers`);
- the flow through global placement and scan stitching, with the gate that fails on
  an unconstrained endpoint, a constraint that matches nothing, an illegal SRAM or a
  loose supply pin, and the floorplan and scan check (`make ci-place`);
- `signoff run --early` on the placed database (`make early`).

It takes about 9 minutes. `make place` continues to detailed placement, and
`make unit` runs the units' own benches.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `rtl/` | SystemVerilog, one module per file, top `czc` |
| `model/` | bit-exact reference model and its tests |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated cases (`tests/gen_cases.py`), SRAM and clock-gate models, unit benches, chain, four-state and register-level tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the ECO stage (`eco_cones.py`, `eco1.tcl`) |
| `eco/eco1/` | ECO 1's RTL, testbench, model and case patches |
| `signoff/` | sign-off configurations of release 1.1 (`czc.toml`) and the ECO 1 block (`czc_eco1.toml`); `czc.limits.toml` holds the specification's limits |
| `runs/` | run records and pictures |

## Hand-off

`make signoff` runs the flow to GDS, the views, `signoff run signoff/czc.toml` and
the own checks that the command does not make: the scan shift simulation through
every chain (`make scan-sim`), the clock report at SS, TT and FF in both modes on
the tree's and the final database (`make clock-report`: insertion, skew and the
transition at every pin of the clock tree), the floorplan check, the abutment check
of two copies (`make abutment`), the comparison of the timing models with flat
timing at every port (`make model-check`), the SLVT share, utilization and outline
(`make targets`), the four-state simulation, the three-copy chain test and the
register-level checks. From a
clean checkout it takes about two hours on 8 threads. It then builds the ECO 1
block on release 1.1's final database (`make eco1`: the patched synthesis, the
cone comparison and the ECO stage) and runs `signoff run signoff/czc_eco1.toml`
and the same own checks on it (`make signoff-eco1`), which takes about one more
hour. `make handoff` then gathers release 1.2's GDS, abstract LEF, final netlist,
SPEF, late and early Liberty at SS, TT and FF and both modes' constraints in
`build/eco1/handoff`, with a manifest (`HANDOFF_BLOCK=base` gathers release 1.1's
in `build/czc/handoff`). The integration
notes say which file serves which step of the top's flow. `make growth` classes the
cells added after placement.

## Open items

`signoff/pending` lists nothing. These limitations stand, with their figures.
Those of ECO 1 come first:

- The block holds no spare cells, so ECO 1 and any later change use every layer.
- The copied read-data gates sit at the mean of pins that lie far apart, so the
  AHB read-data paths are slower than release 1.1's: the models give up to 179 ps
  more setup at `ahb_hwdata[5]` and 52 ps more clock-to-output at `ahb_hrdata[5]`
  at SS, inside the port budgets (runs/eco1.rst).
- The bench reaches a clear and a set of `ANGLE_RANGE` on one edge but accepts
  either outcome there; the sweep of a core reset's fall over a frame's first
  edges was not written (doc/design_review.rst, E2 and E3).
- The model judges every accepted frame; a frame cut on the first or second edge
  after its start is not judged by the RTL, and the bench alone decides those.
- The ECO's cases run in the second bench, which the netlist simulations and a
  release do not count; the final netlist is proved equivalent to the patched RTL.
- The ECO stage's repair branch, for a miss after routing, has not run, and its
  detailed route stopped once on a pin without access points (DRT-1231) before it
  routed that net again.
- Three further draws of mutants on the patched RTL (`--seed` 2, 3 and 4, outside
  the configured draw) passed their bars but left 17 survivors, all in release
  1.1's logic (zone unit, pixel input, kernel unit, line buffers). They were not
  examined.

- Timing through the SRAMs rests on their typical-only views with a 10% derate, an
  estimate at SS and FF. The SRAMs have no layout in the GDS.
- 174 hold cells remain on SRAM inputs, on the line buffers' write data.
  A larger clock advance for the SRAMs would take the skew over its 80 ps limit.
- Setup slack is +18.1 ps at SS against release 1.0's +40.5 ps. The worst path
  runs in the zone unit, the tail of the wire estimate's error, and the global route
  stage now repairs setup to 20 ps in place of 30 (runs/signoff_8.rst).
- The registers' clock pins see more slew than in release 1.0, since leaves drive
  up to 20 registers. The worst is 55.0 ps at TT against sign-off's 60 ps,
  beside the kernel store, which the ECO stage holds by upsizing its leaf.
- The static IR figure is fed over every top strap, not over the engine's bumps.
  Its worst points sit at rail ends next to SRAM halos, where the M5 straps stop.
- Delay cells were not adopted: `HB4xp67` added cell area. `HB1xp67` alone,
  which is smaller than `BUFx2`, saved 25.6 um2 in a trial of the tree repair
  stage, but was not tried through routing.
- Two power reductions need an RTL change and were not made, since the RTL stays at
  its freeze: clock gates on about 770 rarely enabled registers (about 1.1 to
  1.3 mW) and a clock gate on each SRAM (about 10.8 mW of the sign-off figure, most
  of it the SRAM views' charge on every clock edge). runs/power.rst gives the
  figures.
- Release 1.0's trunk rule doubled the wire width on M6 and M7, which run signoff 7
  showed can break the kit's width rule at a jog. Release 1.0's DRC sample and a
  second sample of its GDS (`--seed 2`, 71 more of the 351 windows) found no
  marker, but the rest of its windows were not checked.
- `scan_en` is timed as a constant in both modes. If it were timed, the shift
  constraints' 1 ns bound between the clocks would cover its paths to the `hclk`
  chain and would need a budget of its own.
- Three mutants survive the bench. runs/mutants_1.rst gives the reasoning by which
  each changes no behaviour at the ports; it is not a proof.
- Only `TAPS = 9` is laid out and verified. `TAPS = 6` and `12` elaborate and
  synthesize only, and at `TAPS = 12` the host cannot reach the second
  kernel-store macro.
- The bench run that reaches the gain-row clamp is a second bench, which the netlist
  simulations and a release do not count.
- No shift-mode timing models are written. The functional models serve for the
  scan ports, and `rst_n` must be held through shift (integration notes).
- The models of `pix_in_valid` and `pix_in_sor` differ most from flat timing,
  by up to 9.7 ps.

Release 1.0 left out one M9 `VDD` strap at each seam between copies, and its clock
report on the tree's database read up to 164.6 ps of clock-path transition. Both are
closed in release 1.1.
