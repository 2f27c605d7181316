Power by class
==============

The sign-off power is the power check's figure at TT in the functional mode.
Release 1.0 gave 45.535 mW (run signoff 6, commit 241a1c7), and release 1.1's flow
gives 42.318 mW (run signoff 8, commit dbc1171) from the same RTL, pins and
outline. Nearly all of the saving is in the clock tree, which now puts up to 20
registers on each leaf buffer and balances its branches with small pads, and in
hold repair, which adds about a quarter of release 1.0's buffers.

How the figure is made
----------------------

The power check runs the bench's ``workload`` test (11,134 cycles, one pixel per
cycle over a frame boundary) on the final netlist, annotates every pin of every
cell with that run's toggle rates, and sums each instance's Liberty power at TT
with the extracted parasitics. It then adds the specification's SRAM estimate to
each macro (``macro_mw`` in the power table of the limits: 3.0 mW for each 256x256
macro and 1.5 mW for each smaller one, 10.5 mW for the five). The sign-off figure
therefore counts the SRAMs twice, once by their Liberty views and once by the
estimate. In release 1.0 the Liberty power of all cells and macros adds up to
35.03 mW, and the check's macro figure of 24.71 mW is the macros' own 14.21 mW plus
the 10.5 mW. Every macro reads about 2.8 mW in Liberty, because the views charge
1.345 pJ on every clock edge whether the macro is accessed or not (13.45 mW of the
14.21 mW).

Note that the check reads its own copies of the SRAM views, in which the read arcs
from ``clk`` are combinational, and defines no clocks. With the kit's views the
SRAM outputs' switching (0.09 mW) reads zero and run signoff 6's total comes out
0.14 mW lower, and with clocks defined the clock's activity would run through those
arcs. The breakdown reads the check's copies for that reason.

``make power-breakdown`` repeats the check's sum by class on a database and its
SPEF (``POWER_ODB``, by default the final database). It reads the activity, port
loads and SRAM views from a sign-off run's folder (``POWER_SIGNOFF``, by default
``build/signoff/czc``) and the estimate from the limits, and ``make signoff`` runs
it after the sign-off run. Clock-tree cells are classed by the names that the tree
stage gives them and counted by master, and the pads ahead of an SRAM branch are
reported apart from the branch-balance pads. The run fails when a cell falls in no
class, when the classes miss the design's Liberty total by more than 1 uW, or when
its total differs from the sign-off run's by more than 0.01 mW.
``make power-breakdown-fault`` renames the first leaf clock buffer, which then falls
in no class, and then leaves the SPEF unread. On run signoff 7's database the
classes came out 9.7 uW short and the total without SPEF was 40.108 mW against
42.233 mW, and both runs failed as they must.

Release 1.0
-----------

Run power 1 read release 1.0's final database and SPEF, copied from the release
build of run signoff 6, with that run's activity, and gave 45.535 mW, equal to the
sign-off figure to 0.4 uW.

.. list-table:: Power by class, run signoff 6's final database at TT
   :header-rows: 1

   * - Class
     - Cells
     - Power (mW)
     - Share
   * - Clock tree (buffers, gates, pads, trunk, SRAM clock buffers, clock nets)
     - 1,622
     - 7.909
     - 17.4%
   * - Registers
     - 10,663
     - 7.801
     - 17.1%
   * - Combinational logic (with repair and port buffers)
     - 40,323
     - 4.663
     - 10.2%
   * - Hold buffers (``hold*``)
     - 5,396
     - 0.451
     - 1.0%
   * - ``scan_en`` tree
     - 1,108
     - 0.004
     - 0.0%
   * - SRAMs, Liberty
     - 5
     - 14.207
     - 31.2%
   * - SRAMs, specification's estimate
     -
     - 10.500
     - 23.1%
   * - Total
     - 59,117
     - 45.535
     - 100%

The 59,117 cells are the 59,112 final cells of run signoff 6 and the five SRAMs.
With the SRAMs at the specification's estimate alone, in place of their Liberty
power plus the estimate, the total would be 31.33 mW. The ``scan_en`` tree is
static in the functional mode, so only its leakage counts.

The clock tree was the largest class that the implementation controls. Two thirds
of it was the buffers' own internal power, and the clock nets' switching was the
rest (2.70 mW, of which 0.90 mW on the wires and 1.80 mW on the pins).

.. list-table:: Clock tree of release 1.0 by part (mW)
   :header-rows: 1

   * - Part
     - Cells
     - Internal
     - Switching
     - Total
   * - CTS leaf buffers (``BUFx8``)
     - 1,193
     - 2.756
     - 1.446
     - 4.244
   * - CTS buffers above the leaves (201 ``BUFx16f``, 114 ``BUFx12f``)
     - 315
     - 1.494
     - 0.934
     - 2.448
   * - Gate drivers (``BUFx16f``)
     - 33
     - 0.376
     - 0.154
     - 0.532
   * - Branch-balance pads (``BUFx16f``)
     - 42
     - 0.399
     - 0.053
     - 0.455
   * - SRAM clock buffers, trunk, roots, clock gates
     - 39
     - 0.115
     - 0.113
     - 0.230

The builder inserted 1,508 buffers for 10,663 sinks under 31 roots (the two
register roots and 29 clock gates). Without a cluster size it clustered by the sink
buffer's capacitance limit, which gave one leaf to 6 to 9 sinks in each tree's log
(``u_command.rdata_clk``: 256 sinks in 30 clusters, the register root: 1,556 in
184). A leaf net carried 5.9 fF on average (1.9 fF of wire and 4.0 fF of register
clock pins), far below what a ``BUFx8`` drives, and a leaf buffer costs about
2.3 fJ a cycle whatever its load. The trunk rule's wires and the gate drivers' wires
held 226 fF of the 4,021 fF of clock wire and 0.11 mW of switching, so they were no
lever on power. The pads stand ahead of the gates and toggle at the full clock
rate, and each ``BUFx16f`` pad cost about 11 fJ a cycle (0.455 mW for 42) for about
17 ps of delay.

Clock gating follows the pixel stream. The gates of the multiplier array, the blend
and the window pass 85 to 86% of the edges (the workload's valid rate), and their
registers cannot be gated further without a finer enable. The 1,685 ungated
registers (1,556 on ``clk``, 129 on ``hclk``) and the 206 buffers of the ungated
``clk`` tree took 4.29 mW. Of the 1,556 on ``clk``, 865 have an enable in the RTL
that synthesis made into a hold multiplexer, and 770 of those change on fewer than
1% of the edges: the frame and command registers (``cfg_*``, ``frame_*``,
``captured_*``), the zone unit's tile and row registers, the pixel input's
counters, the angle divider, the row interpolator's weights and the line buffers'
``tail`` (60 bits, loaded at the end of a row). They took 0.95 mW, plus about as
much of the ungated tree. The other 691 are pipeline registers without an enable,
mostly pixel pipeline stages that load on every valid pixel.

The changes below were estimated from this breakdown and the kit's Liberty, and
release 1.1 made the first three.

.. list-table:: Changes proposed after release 1.0
   :header-rows: 1

   * - Change
     - Where
     - Estimated saving (mW)
     - Release 1.1
   * - Cluster about 20 sinks a leaf (``-sink_clustering_size 20
       -sink_clustering_max_diameter 50``), about 600 leaves in place of 1,193,
       and the levels above shrink with them
     - ``flow/cts.tcl``
     - 1.5 to 2.5
     - made
   * - Leaf buffer ``BUFx4f`` in place of ``BUFx8``, which costs about twice the
       energy a cycle (2.3 against 1.1 fJ)
     - ``flow/cts.tcl``
     - 0.5 to 0.7 on about 600 leaves
     - made, with leaves upsized where the clock-pin slew needs it
   * - Branch-balance pads as ``BUFx4f`` in place of ``BUFx16f``, with the step
       measured again
     - ``flow/cts.tcl``
     - about 0.3
     - made, 15 ps a step at SS
   * - Gate drivers as ``BUFx12f`` where their transition allows
     - ``flow/cts.tcl``
     - about 0.1
     - not made, since the drivers' wires were split every 120 um to hold the
       transition limit on the tree's estimate, and they stay ``BUFx16f``
   * - Clock gates on the 770 rarely enabled registers
     - RTL
     - 1.2 to 1.6
     - not made (see Clock gating in the RTL)
   * - A clock gate on each SRAM's clock, enabled by ``ce_in``
     - RTL (SRAM wrappers)
     - about 10.8
     - not made (see Clock gating in the RTL)

Release 1.1
-----------

Run power 3 read the final database and SPEF of run signoff 8 with that run's
activity and gave 42.320 mW, equal to the sign-off figure to 2.0 uW. Run
power 2 did the same on run signoff 7, the first whole run of the release 1.1
flow, and gave 42.235 mW against the sign-off's 42.233 mW.

.. list-table:: Power by class at TT, run signoff 6 (release 1.0) and run signoff 8 (release 1.1)
   :header-rows: 1

   * - Class
     - Cells, 1.0
     - Power, 1.0 (mW)
     - Cells, 1.1
     - Power, 1.1 (mW)
     - Change (mW)
   * - Clock tree
     - 1,622
     - 7.909
     - 881
     - 4.942
     - -2.967
   * - Registers
     - 10,663
     - 7.801
     - 10,663
     - 7.857
     - +0.056
   * - Combinational logic (with repair and port buffers)
     - 40,323
     - 4.663
     - 40,348
     - 4.669
     - +0.006
   * - Hold buffers (``hold*``)
     - 5,396
     - 0.451
     - 1,426
     - 0.141
     - -0.310
   * - ``scan_en`` tree
     - 1,108
     - 0.004
     - 171
     - 0.001
     - -0.003
   * - SRAMs, Liberty
     - 5
     - 14.207
     - 5
     - 14.210
     - +0.003
   * - SRAMs, specification's estimate
     -
     - 10.500
     -
     - 10.500
     - +0.000
   * - Total
     - 59,117
     - 45.535
     - 53,494
     - 42.320
     - -3.215
   * - Total with the SRAMs at the estimate alone
     -
     - 31.328
     -
     - 28.110
     - -3.218

The cell counts hold the five SRAMs and leave out fill and taps.

The clock tree saves 2.97 mW, and its parts are in the next table. Hold repair adds
1,426 buffers in place of 5,396, which saves 0.31 mW. The global route stage repairs
hold to 10 ps in place of 16 ps, on a wire estimate fitted to extraction, and the
SRAM clocks are built to a target 40 ps ahead of the registers' mean at SS, so their
inputs need less repair (see Wire estimate and repair margins, and Floorplan and
clock tree, in the specification). By the endpoints that they serve (run signoff 8's
``make growth``), the hold cells at SRAM inputs fell from 714 to 174, those at scan
inputs from 2,342 to 264, those at other data pins from 1,521 to 952 and those
serving more than one group from 819 to 36. The ``scan_en`` tree has 171 buffers in
place of 1,108, and only its leakage counts.

The registers take 0.06 mW more. Of that, 0.03 mW is their internal power, which
rises with the slew at their clock pins. The clock pins now see slower edges because
a leaf drives up to 20 of them rather than 6 to 9, and their mean slew at TT is 26.6
ps in place of 12.2 ps. The other 0.03 mW is switching on their outputs after the
new placement. Combinational logic and the SRAMs' Liberty power change by only +6 uW
and +3 uW, since the RTL and the workload are unchanged.

.. list-table:: Clock tree by part at TT, read from the final databases
   :header-rows: 1

   * - Part
     - Release 1.0 cells
     - Power, 1.0 (mW)
     - Release 1.1 cells
     - Power, 1.1 (mW)
   * - CTS leaf buffers
     - 1,193 ``BUFx8``
     - 4.244
     - 366 ``BUFx4f``, 112 ``BUFx6f``, 12 ``BUFx8``, 5 ``BUFx12f``
     - 2.093
   * - CTS buffers above the leaves
     - 114 ``BUFx12f``, 201 ``BUFx16f``
     - 2.448
     - 82 ``BUFx12f``, 155 ``BUFx16f``
     - 1.794
   * - Branch-balance pads
     - 42 ``BUFx16f``
     - 0.455
     - 45 ``BUFx4f``
     - 0.145
   * - Gate drivers and the buffers along their wires
     - 33 ``BUFx16f``
     - 0.532
     - 35 ``BUFx16f``
     - 0.511
   * - SRAM clock buffers and branches
     - 5 ``BUFx12f``
     - 0.103
     - 5 ``BUFx12f``, 6 ``BUFx16f``, 24 ``BUFx4f`` pads
     - 0.270
   * - Trunk, register roots, clock gates
     - 2 ``BUFx24`` trunk, 3 ``BUFx16f`` roots, 29 ``ICGx2`` gates
     - 0.127
     - 2 ``BUFx24`` trunk, 3 ``BUFx16f`` roots, 29 ``ICGx2`` gates
     - 0.129
   * - Clock tree
     - 1,622 cells
     - 7.909
     - 881 cells
     - 4.942
   * - Clock-net switching (part of the rows above)
     - 4,021 fF of wire, 7,536 fF of pins
     - 2.701
     - 3,730 fF of wire, 6,794 fF of pins
     - 2.485

The leaves save the most. The builder's clusters of up to 20 registers within 50 um
give 495 leaves in place of 1,193, and their internal power falls from 2.76 to 0.59
mW, about 1.2 uW a leaf against 2.3 uW. Their nets' switching rises only from 1.45
to 1.49 mW, because they drive the same 4.76 pF of register clock pins, with 124 fF
more wire. The tree stage upsized leaves in 151 steps to hold the registers'
clock-pin slew at TT, which left 366 ``BUFx4f``, 112 ``BUFx6f``, 12 ``BUFx8`` and 5
``BUFx12f`` leaves. Against run signoff 7's leaves, all ``BUFx4f``, that costs 0.08
mW (2.012 against 2.093 mW). With fewer and smaller leaves to drive, the levels
above shrink from 315 to 237 buffers and their load from 2,302 to 1,559 fF of pins,
which saves 0.65 mW.

The branch-balance pads are ``BUFx4f`` at about 3.2 uW each in place of ``BUFx16f``
at 10.8 uW, which saves 0.31 mW for 45 pads in place of 42. The gate drivers stay
``BUFx16f`` and change by -21 uW. The SRAM clocks cost 0.17 mW more. Release 1.0
hung one ``BUFx12f`` for each SRAM on the register tree, and release 1.1 gives each
SRAM a branch of its own from the trunk's end (a driver and buffers along the wire,
a ``BUFx12f`` at the macro and 24 ``BUFx4f`` pads in all), which clocks the SRAMs
ahead of the registers and so removes most of the hold repair at their inputs. The
clock nets' switching falls by 0.22 mW with their load, from 4,021 to 3,730 fF of
wire and from 7,536 to 6,794 fF of pins.

Clock gating in the RTL
-----------------------

Two further changes need the RTL, and neither was made in release 1.1 because the
RTL stays at its freeze. Their savings are estimates from run power 1, and no trial
has measured them.

Clock gates on the 770 rarely enabled registers, grouped by enable, would stop their
clock pins and the part of the ungated ``clk`` tree that feeds them. On release 1.0
this was estimated at 1.2 to 1.6 mW. On release 1.1's tree the ungated ``clk`` tree
takes 1.01 mW in place of 1.96 mW, so the tree's share of the saving is about half,
and we expect about 1.1 to 1.3 mW.

A clock gate on each SRAM's clock, enabled by the wrapper's ``req`` that drives
``ce_in``, would save about 10.8 mW on the sign-off figure. The enables are rarely
on in the workload (0.04% of the cycles at the zone map, 4.4% at the luminance map,
8.2% at the kernel store, 42 to 43% at the line buffers), and nearly all of the
saving is the views' charge of 1.345 pJ on every clock edge. The specification's
estimate already stands for the memories' own power, so the sign-off figure would
fall by much more than a real memory's power would.

Either change would need:

- the RTL change, with this record as its reason (one ``czc_clock_gate`` for each
  group of registers by enable, or one in each SRAM wrapper ahead of the macro's
  ``clk``);
- the bench, coverage, mutants and unit benches passing again on the new RTL;
- an equivalence proof of each changed module against its frozen version, which
  for gated registers must be sequential, since a gated register and a hold
  multiplexer agree only over cycles;
- for the SRAM gates, the clock timing rebuilt around the gate. ``req`` must then
  meet the gate's setup at a clock that arrives ahead of the macro's own, which is
  already 40 ps ahead of the registers' mean at SS, and each SRAM branch must be
  padded again to its target with the gate's delay in it.

What was run and what was not
-----------------------------

``make power-breakdown`` ran with the script of commit 5f24e45 on copies of the
final database, SPEF and sign-off folder of runs signoff 6, 7 and 8. On run signoff
6 it gave run power 1's figures again, with the SRAM branch pads' row (empty there)
and the counts by master added. Run signoff 8's own ``make power-breakdown``, with
the script of commit dbc1171, gave run power 3's figures with all 69 pads in one
row. ``make power-breakdown-fault`` ran on run signoff 7's copy. The register
clock-pin slews at TT were read in a separate session on the same inputs, and run
signoff 8's hold cells were classed with ``make growth`` on copies of its placed and
final databases. Run signoff 8 itself ended in SIGNOFF FAIL on two register clock
pins at 60.354 ps against the 60 ps limit and on the record check, whose misses are
three gains and a setup slack at SS of 12.7 ps against 40.5 ps. Its power check
passed. The enables and toggle rates of the ungated registers and the SRAM enables
come from run power 1 and were not read again on release 1.1. The 0.4 uW between run
power 1's total and the sign-off's was not traced (the check reads the kit's RVT
libraries as well, which no cell uses). The savings of the RTL changes are
estimates.
