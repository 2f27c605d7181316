# CZC: fold-crease and zone compensator

The CZC is the fold-crease and zone compensator of a foldable display driver's image
engine, hardened as one arrayable ASAP7 macro at 1.0 GHz. The engine places three
copies in a row, one per section of a tri-fold panel (two on a book fold). Each copy
filters a 10:10:10 RGB stream with a 3x3 kernel per color chosen by the pixel's
zone, blends two zones' kernels across a seam, and applies a per-color gain that
follows the fold angle, at one pixel per cycle and a fixed latency of 12 cycles. It
holds five SRAM macros: two line buffers, the zone map, the kernel store and the
luminance map, and 48 modules of spare cells for later changes in metal.

![Routed layout of release 1.5, cells colored by unit, the spare cells in black, the spares and wires of ECO 3 in red](runs/eco3_routed.png)

The picture is the routed design of release 1.5 (run eco3 1), with the 672 spare
cells drawn in black, and in red the five that ECO 3 uses and every wire that
differs from release 1.4's (runs/README.rst has the colors).

Release 1.5 is the current block, commit 9b65988 (doc/release.rst). It is
release 1.4 with two faults of its RTL mended in metal alone (specification,
ECO 3):

- A luminance-map write taken on the edge that accepts a frame's start-of-frame
  pixel was refused with ERROR for a slot that only the last frame of the same
  frame id had used. The slots-in-use logic now leaves the starting id's record
  out in that cycle, so only the pair that the starting frame takes counts.
- A fabric reset asserted close to the `hclk` edge that raises the command
  request could block the holding registers' load, or pass it to only some of
  them, while the request still rose, so the core could perform an old or mixed
  command. The holding registers' clock gate now loads on `hold_load` alone, and
  `hresetn` may be asserted at any time (specification, Fabric reset).

ECO 3 connects four spare `NOR2` gates of modules 20 and 41 and moves one gate
input onto module 13's tie net, in release 1.4's routed database
(`flow/eco3.tcl`, from `eco/eco3/connections.tsv`), and routes only the nets
whose pins changed. No cell is added, removed, moved or resized, the fill and the
clock tree stay, the LEF abstract is release 1.4's byte for byte, and only M1 to
M6 and V1 to V5 differ in the GDS. `ID` stays 0x435A4303. The RTL, testbench,
case and constraint patches are in `eco/eco3`, which `make eco3-src` applies
after ECO 2's to a copy in `build/eco3/src`; `rtl/`, `tb/`, `constraints/`, the
model and `tests/` stay release 1.3's. `signoff/czc_eco3.toml` signs the ECO off
with the same limits and a `[frozen]` table on release 1.4's database, with goals
of no cell change and every slack within 5 ps of release 1.4's (run signoff 15).

Its release run is run signoff 16 (runs/signoff_16.rst): in a fresh clone with
an empty build folder, `make signoff SIGNOFF_ARGS=--record` (release 1.3 and
release 1.4 built, then the ECO 3 block signed off), `make handoff` and `signoff
run --release`. **Release 1.5 is signed off.** `make signoff` gave SIGNOFF PASS
on the ECO 3 block (28 checks passed) and every own check passed; `signoff run
--release` gave SIGNOFF PASS (29 passed, the record check 17 of 17), and
`signoff/pending` is empty. The lock check was not applicable in the fresh clone,
which has no lock folder beside it; in the project's checkout `signoff run --only
lock` passed. ECO 3's final database came out equal byte for byte to its first
run's (run eco3 1).

Earlier releases are built from their own commits, in a fresh clone with an empty
build folder:

| Release | Commit | Build | Release run |
| --- | --- | --- | --- |
| 1.4, the ECO 2 block | 59b0987 | `git checkout 59b0987`, then `make signoff` (release 1.3, then the ECO) and `make handoff` (set in `build/eco2/handoff`). In release 1.5's checkout `make gds views OUT=build/eco2` builds it after release 1.3, `make signoff-eco2` signs it off, and `make handoff HANDOFF_BLOCK=eco2` gathers its set | run signoff 15 |
| 1.3 | 9d43606, or 59b0987 | `git checkout 9d43606`, then `make signoff` and `make handoff`. In release 1.5's checkout `make gds views` builds release 1.3 alone in `build/czc`, `make signoff-base` signs it off, and `make handoff HANDOFF_BLOCK=base` gathers its set in `build/czc/handoff` | run signoff 14 |
| 1.2, the ECO 1 block | a4a1b38 | `git checkout a4a1b38`, then `make signoff` (release 1.1, then the ECO) and `make handoff` (set in `build/eco1/handoff`) | run signoff 11 |
| 1.1 | a4a1b38 or 03af090 | as 1.2; `make handoff HANDOFF_BLOCK=base` gathers its set in `build/czc/handoff` | run signoff 10 |
| 1.0 | 241a1c7 | `git checkout 241a1c7`, then `make signoff` and `make handoff` | run signoff 6 |

Their records and notes are in doc/release.rst.

## Targets and results

Release 1.5's figures are from run signoff 16, its release run, release 1.4's
from run signoff 15 and release 1.3's from run signoff 14 (release 1.1's and
1.2's are in doc/release.rst). Paths through the SRAMs rest on their typical-only
timing views, so those timing figures are estimates at SS and FF.

| Target | Specification | Release 1.3 | Release 1.4 | Release 1.5 | Where |
| --- | --- | --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C | 1.0 ns | WNS +45.8 ps, TNS 0 | WNS +45.8 ps, TNS 0 | WNS +45.8 ps, TNS 0 | sign-off, both modes |
| Hold, SS and FF | no violation | +1.2 ps at FF, +22.2 ps at SS | +1.2 ps at FF, +22.1 ps at SS | +1.2 ps at FF, +22.2 ps at SS | sign-off, both modes |
| Fabric clock | 2.5 ns, asynchronous | met | met | met | sign-off |
| Scan shift | 100 MHz on both clocks | +370.2 ps at SS; all eight chains flush on the final netlist | +371.3 ps at SS; all eight chains flush on the ECO's netlist | +371.3 ps at SS; all eight chains flush on the ECO's netlist | sign-off, `tests/scan/run.sh` |
| Latency | at most 14 cycles | 12 cycles | 12 cycles | 12 cycles | bench, every run |
| Throughput | one pixel per cycle (0.99) | 0.9994 | 0.9994 | 0.9994 | bench `workload` |
| Cells | about 52,000 as placed | 54,391 final, 672 of them spares (53,719 without) | 54,391 final (equal), 12 spares used | 54,391 final (equal), 17 spares used (4 gates and a tie more) | sign-off, `make growth` |
| Spare modules (release 1.3) | count and reach as derived | 48 modules; every register within 32.8 um of a module of its clock, and within 46.0 um of a second | 45 modules whole, 12 cells of modules 12, 13 and 41 used | 44 modules whole; cells of modules 12, 13, 20 and 41 used | floorplan check |
| Hold buffers | at most 2,698 (release 1.1) | 1,564 (154 on SRAM inputs) | 1,564 (the ECO added none) | 1,564 (the ECO added none) | `make growth` |
| Cell area |  | 8,236 um2 (8,150 um2 without the spares) | 8,236 um2 (equal) | 8,236 um2 (equal) | sign-off |
| Power at TT |  | 42.75 mW | 42.76 mW | 42.76 mW | sign-off, `make power-breakdown` |
| SLVT share | at most 28% | 1.7% | 1.7% | 1.7% | own check |
| Outline | about 2.2:1 at 53% | die 270.000 x 122.040 um, core 267.84 x 119.88 um, LEF equal to release 1.1's byte for byte | same, LEF equal to release 1.3's byte for byte | same, LEF equal to release 1.4's byte for byte | floorplan check |
| Clock insertion | 350 ps | 295.7 ps at SS | 295.8 ps at SS | 295.8 ps at SS | own clock report |
| Clock skew | 80 ps | 77.2 ps at SS | 77.2 ps at SS | 77.2 ps at SS | own clock report |
| Clock-path transition | 100 ps | 75.9 ps at SS; register clock pins within sign-off's 60 ps at TT (51.4 ps) | 75.9 ps at SS; register clock pins 51.4 ps at TT | 75.9 ps at SS; register clock pins 51.4 ps at TT | own clock report, sign-off |
| Static IR drop | 2% per rail | 0.68% worst rail | 0.68% worst rail | 0.68% worst rail | sign-off |
| DRC, LVS | clean | clean, LVS matched | clean, LVS matched | clean, LVS matched | sign-off |
| Layers | signals M1 to M7, power M8 and M9 | met | met; the ECO changed M1 to M6 and V1 to V5 only | met; the ECO changed M1 to M6 and V1 to V5 only | sign-off, floorplan check |
| Abutment with a twin | pins connect, chain timing within 10 ps | every pin meets its twin; within 3.1 ps | every pin meets its twin; within 3.5 ps | every pin meets its twin; within 3.5 ps | `make abutment` |
| Timing models | hand-off views at SS, TT and FF | every port within 8.4 ps | every port within 8.4 ps | every port within 8.4 ps | `make model-check` |

## RTL

The RTL in `rtl/` is release 1.3's: release 1.1's frozen RTL (commit 1dad0a3)
with the angle range flag of release 1.2 folded in (commit bbbfc90), the
divider's `out_of_range` pulse, the sticky bit in the command unit, a sixth bit
of the status synchronizer and the new `ID`. Synthesis gives 10,667 flops and
51,630 cells (10,663 and 51,503 before the flag). The spare cells are no part of
the RTL: the flow places them after global placement.

Release 1.4's RTL is that RTL with `eco/eco2/rtl.patch`: the pixel input's
`in_frame` flag as a port, the sticky `LATE_SYNC` register in the command unit
with the synchronous reset and hold term of a spare flop, a seventh bit of the
status synchronizer and `ID` 0x435A4303. Release 1.5's RTL adds
`eco/eco3/rtl.patch`: the gain builder's slots in use leave out the record of the
frame id that starts in the cycle, and the fabric's holding registers load on
`hold_load` alone. The synthesis of each ECO's RTL (`build/eco2/1_synth.v`,
`build/eco3/1_synth.v`) serves only sign-off's equivalence check, since the
changes are made from the spares.

Commit 1dad0a3 had removed, at the source, registers that synthesis had found
constant or unread, with the synthesis log as the reason and no change of
function. The log still names registers that the RTL keeps: duplicates that
synthesis merges, and `cfg_width[10]`, `frame_width[10]` and two `stage_valid`
bits, whose removal would change unit ports that the unit benches drive.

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
- the three-copy chain test, the four-state Icarus simulation and the register-level
  checks of `ANGLE_RANGE` on every bench run (`make chain`, `make fourstate`, `make registers`);
- the flow through global placement, the spare stage and scan stitching, with the
  gate that fails on an unconstrained endpoint, a constraint that matches nothing,
  an illegal SRAM or a loose supply pin, and the floorplan, spare and scan check
  (`make ci-place`);
- `signoff run --early` on the placed database (`make early`);
- ECO 3's patched copy in `build/eco3/src` (release 1.3's sources with ECO 2's
  and then ECO 3's patches, `make eco3-src`): its model tests and `signoff run
  signoff/czc_eco3.toml --only lock,design,bench,coverage,mutants` (`make
  bench-eco3`), and its chain, four-state and register-level tests, the check that
  a fabric reset cannot reach the command holding registers' load
  (`flow/check_hold_load.py`), and the fault runs of that check and of the
  `start_edge` run on release 1.4's RTL (`make tests-eco3`);
- ECO 3's configuration's `--early` on the same placed database, with the ECO's
  constraints (`make early-eco3`).

It takes about 15 minutes. `make place` continues to detailed placement, `make
unit` runs the units' own benches, and `python3 tests/mutants/prove.py` the
equivalence proofs of two surviving mutants.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `eco/eco2/` | ECO 2: the RTL, testbench, model and case patches, and the spare connections that `flow/eco2.tcl` makes |
| `eco/eco3/` | ECO 3: the RTL, constraint, testbench and case patches, applied after ECO 2's, and the spare connections that `flow/eco3.tcl` makes |
| `rtl/` | SystemVerilog, one module per file, top `czc` |
| `model/` | bit-exact reference model and its tests |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated cases (`tests/gen_cases.py`), SRAM and clock-gate models, unit benches, chain, four-state and register-level tests, mutant proofs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage (the spare stage is `spares.tcl`), and the own checks |
| `signoff/` | sign-off configurations (`czc.toml` for release 1.3's layout, `czc_eco2.toml` and `czc_eco3.toml` for the ECOs'); `czc.limits.toml` holds the specification's limits |
| `runs/` | run records and pictures |

## Hand-off

`make signoff` builds the whole block from the committed files and signs off
release 1.5: release 1.3's flow to GDS and its views, ECO 2's stage on that
database with its GDS and views (release 1.4), and then `make signoff-eco3`. That
makes ECO 3's copy and synthesis, its stage on release 1.4's final database and
its GDS and views, and runs `signoff run signoff/czc_eco3.toml` and the own
checks that the command does not make: the scan shift simulation through every
chain of the ECO's netlist (`tests/scan/run.sh`), the clock report at SS, TT and
FF in both modes (`make clock-report`: insertion, skew and the transition at
every pin of the clock tree), the floorplan check with the spares of both ECOs
listed as used, the abutment check of two copies (`make abutment`), the
comparison of the timing models with flat timing at every port (`make
model-check`), the SLVT share, utilization and outline (`make targets`), the
power breakdown, the mask comparison with release 1.4 and the LEF's equality
(`make eco3-masks`, with its fault target), the stage's moved-spare fault, the
patched copy's four-state, chain and register-level tests, and the hold-load
check on the ECO's final netlist. From a clean checkout it takes about two hours
on 8 threads. Release 1.3's and release 1.4's own sign-offs are `make
signoff-base` and `make signoff-eco2`; the first adds the checks that only a
placed and clocked database has (the clock report on the tree's database, the cell
growth record and the floorplan fault targets). `make handoff` then gathers the
ECO 3 block's GDS, abstract LEF, final netlist, SPEF, late and early Liberty at
SS, TT and FF and both modes' constraints (ECO 3's) in `build/eco3/handoff`, with
a manifest; `HANDOFF_BLOCK=eco2` or `base` gathers release 1.4's or release 1.3's.
The integration notes say which file serves which step of the top's flow and
where the spare cells are. `make growth` classes the cells added after
placement.

## Open items

Release 1.5 is signed off (run signoff 16), and `signoff/pending` is empty.

These limitations stand, with their figures:

- The hold-load check of ECO 3 is structural: it shows that `hresetn` reaches
  neither the command holding registers nor their gate's enable through logic,
  but no simulation or proof lets each register resolve the reset on its own
  edge. A bus master that resets `HWDATA` on the same `hresetn` could change it on
  the edge that raises a request (design review, E3).
- At the ports the `start_edge` run can only see that a take may have landed on
  a frame's start edge; the register-level bench requires the exact edge.
- Sign-off counts 23 nets rerouted by ECO 3 and 32 by ECO 2, the stages 20 and
  23; the differences were not traced.
- Hold slack at FF is +1.2 ps (release 1.1: +5.9 ps), and hold cells rose to
  1,564 from 1,426, with the wider skew. Flat timing at a top has read hold 4 to
  6 ps worse than the block alone, so the top must check hold across the boundary.
- Clock skew is 77.2 ps at SS against the 80 ps limit (release 1.1: 62.2 ps). The
  leaves that serve spare modules alone, and the long-wire repeaters, come later
  than the other leaves.
- The clock tree stage judges the far leaf loads by place and by the SRAMs'
  outlines, not by the routed wire; six spare flops stay on leaves that the rule
  counts 45 to 184 um away (their clock pins read at most 46.9 ps at TT on run
  signoff 13's final database, timed with the clock report's extracted wires).
- Twelve mutant survivors of the four draws stay argued, not proved: five
  proofs were undecided and the others need memory contents held equal or a
  check of exact stall latency that the bench does not make (runs/mutants_2.rst).
- Two rows of the interface's Late sync table, a clear on a setting edge and no
  set while the core reset is high, are held only by the register-level test on
  the patched RTL (`make tests-eco2`): the ports cannot see the edge, so
  sign-off's mutant draws and the netlist simulations do not hold them. A sync on
  `S+1` is judged at the ports with the read latency's tolerance, and exactly only
  at the register level (runs/mutants_3.rst).
- Release 1.3's three-copy chain test has a fault switch (`+chain_extra_stage`)
  that never failed on release 1.3's bench, because a sync one edge late at copy 2
  is still in time there. The patched test adds a frame in which it is not, and
  fails on the fault.
- The hand mutations of ECO 2's lines (16 single changes, runs/mutants_3.rst) are
  recorded by their outcome, not kept as a script.
- The register-level check of a status clear against a set runs on the RTL only
  (`make registers`). The netlist simulations judge those reads at the ports,
  which accept either value where the setting edge is the third `clk` edge after
  the request.
- The interface gives the reset synchronizer's extra edge "if the fall lands
  close to an edge" without a figure, so the reset sweep accepts either of two
  lengths of the bit at each offset.
- Timing through the SRAMs rests on their typical-only views with a 10% derate, an
  estimate at SS and FF. The SRAMs have no layout in the GDS.
- 154 hold cells remain on SRAM inputs, on the line buffers' write data.
- The static IR figure is fed over every top strap, not over the engine's bumps.
- Delay cells were not adopted (runs/delay_cells.rst).
- Two power reductions need an RTL change and were not made: clock gates on about
  770 rarely enabled registers (about 1.1 to 1.3 mW) and a clock gate on each SRAM
  (about 10.8 mW of the sign-off figure). runs/power.rst gives the figures.
- Release 1.0's trunk rule doubled the wire width on M6 and M7, which run signoff 7
  showed can break the kit's width rule at a jog. Release 1.0's DRC sample and a
  second sample of its GDS found no marker, but the rest of its windows were not
  checked.
- `scan_en` is timed as a constant in both modes. If it were timed, the shift
  constraints' 1 ns bound between the clocks would cover its paths to the `hclk`
  chain and would need a budget of its own.
- Only `TAPS = 9` is laid out and verified. `TAPS = 6` and `12` elaborate and
  synthesize only, and at `TAPS = 12` the host cannot reach the second
  kernel-store macro.
- The bench runs that reach the gain-row clamp and sweep the flag's resets and
  clears are a second bench, which the netlist simulations and a release do not
  count.
- No shift-mode timing models are written. The functional models serve for the
  scan ports, and `rst_n` must be held through shift (integration notes).
- The models of `pix_in_sor` and `pix_in_valid` differ most from flat timing,
  by up to 8.2 ps.
