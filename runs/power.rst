Power by class
==============

The sign-off power of release 1.0 is 45.53 mW at TT in the functional mode (run
signoff 6, commit 241a1c7). The power check runs the bench's ``workload`` test
(11,134 cycles, one pixel per cycle over a frame boundary) on the final netlist,
annotates every pin of every cell with that run's toggle rate (201,465 pins), and
sums each instance's Liberty power at TT with the extracted parasitics. It then
adds the specification's SRAM estimate to each macro (``macro_mw`` in the power
table of the limits: 3.0 mW for each 256x256 macro and 1.5 mW for each smaller
one, 10.5 mW for the five). The check's figures give it away: internal, switching
and leakage power add up to 35.03 mW, and its macro figure of 24.71 mW is the
macros' own 14.21 mW plus the 10.5 mW.

``make power-breakdown`` repeats that sum by class on a database and its SPEF
(``POWER_ODB``, default the final database). It reads the sign-off run's activity,
port loads and SRAM views from that run's folder (``POWER_SIGNOFF``, default
``build/signoff/czc``) and the estimate from the limits. It fails when a cell falls
in no class, when the classes miss the design's Liberty total by more than
1 uW, or when its total differs from the sign-off run's by more than 0.01 mW.
``make power-breakdown-fault`` renames a leaf clock buffer (in no class, classes
short by 7.6 uW) and then leaves the SPEF unread (43.36 mW against 45.535 mW), and
both runs fail as they must.

Note that the check reads its own copies of the SRAM views, in which the read arcs
from ``clk`` are combinational, and no clocks. With the kit's views the SRAM
outputs' switching reads zero and the total comes out 0.14 mW lower, and with
clocks defined the clock's activity would run through those arcs. The breakdown
reads the check's copies for that reason.

Breakdown
---------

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
power plus the estimate, the total would be 31.33 mW. Every macro reads about
2.8 mW in Liberty, since the views charge 1.345 pJ on every clock edge whether
the macro is accessed or not (13.45 mW of the 14.21 mW), so the sign-off figure
holds two stand-ins for the same memories. The ``scan_en`` tree is static in the
functional mode, and only its leakage counts.

Clock tree
----------

The clock tree is the largest class that the implementation controls. Two thirds
of it is the buffers' own internal power, and the clock nets' switching is the
rest (2.70 mW, of which 0.90 mW on the wires and 1.80 mW on the pins).

.. list-table:: Clock tree by part (mW)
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
register roots and 29 clock gates, ``4_1_tree.txt``). Without a cluster size it
clusters by the sink buffer's capacitance limit, and each tree's log reads about
one leaf to 6 to 9 sinks (``u_command.rdata_clk``: 256 sinks in 30 clusters; the
register root: 1,556 in 184). A leaf net carries 5.9 fF on average (1.9 fF of
wire and 4.0 fF of register clock pins), far below what a ``BUFx8`` drives, and the
leaf buffer costs about 2.3 fJ a cycle whatever its load. The rule on the trunk and
the gate drivers' wires covers 226 fF of the 4,021 fF of clock wire and 0.11 mW
of switching, so it is no lever on power. The pads stand ahead of the gates and
toggle at the full clock rate, each ``BUFx16f`` at about 4.3 fJ a cycle for about
17 ps of delay.

Clock gating follows the pixel stream: the gates of the multiplier array, the
blend and the window pass 85 to 86% of the edges (the workload's valid rate), and
their registers cannot be gated further without a finer enable. The 1,685 ungated
registers (1,556 on ``clk``, 129 on ``hclk``) and the 206 buffers of the ungated
``clk`` tree take 4.29 mW. Of the 1,556 on ``clk``, 865 have an enable in the RTL
that synthesis made into a hold multiplexer, and 770 of those change on fewer
than 1% of the edges: the frame and command registers (``cfg_*``, ``frame_*``,
``captured_*``), the zone unit's tile and row registers, the pixel input's
counters, the angle divider, the row interpolator's weights and the line
buffers' ``tail`` (60 bits, loaded at the end of a row). They take 0.95 mW, plus
about as much of the ungated tree. The other 691 are pipeline registers without
an enable, mostly pixel pipeline stages that load on every valid pixel.

Proposals
---------

The savings below are estimated from this breakdown and the kit's Liberty, and no
trial has measured them yet. Each tree change must be judged by the clock report
(skew, insertion, the 100 ps transition) and the hold repair count at the tree
and global route stages.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Estimated saving (mW)
   * - Cluster about 20 sinks a leaf (``-sink_clustering_size 20
       -sink_clustering_max_diameter 50`` or 60), about 600 leaves in place of 1,193,
       and the levels above shrink with them
     - ``flow/cts.tcl``
     - 1.5 to 2.5
   * - Leaf buffer ``BUFx4f`` or ``BUFx6f`` (``-sink_clustering_buffer``) in place
       of the chosen ``BUFx8``, which costs about twice the energy a cycle (2.3
       against 1.1 fJ); on about 600 leaves
     - ``flow/cts.tcl``
     - 0.5 to 0.7 (1.4 on 1,193 leaves)
   * - Branch-balance pads as ``BUFx4f`` in place of ``BUFx16f``, with the step
       measured again (a smaller pad gives more delay a stage, so fewer are needed)
     - ``flow/cts.tcl``
     - about 0.3
   * - Gate drivers as ``BUFx12f`` where their transition allows
     - ``flow/cts.tcl``
     - about 0.1
   * - Clock gates on the 770 rarely enabled registers, grouped by enable; this
       changes the frozen RTL and needs this record as its reason
     - RTL
     - 1.2 to 1.6
   * - A clock gate on each SRAM's clock, enabled by ``ce_in`` (duty 0.04% at the
       zone map, 4.4% at the luminance map, 8.2% at the kernel store, 42 to 43% at
       the line buffers); this lowers the views' per-edge charge, which the
       specification's estimate already stands for, and changes the RTL
     - RTL (SRAM wrappers)
     - about 10.8

The first four together are estimated at 2.4 to 3.6 mW, about 30 to 45% of the
clock tree and 5 to 8% of the sign-off figure.

What was run and what was not
-----------------------------

``make power-breakdown`` and ``make power-breakdown-fault`` ran on the copy of
release 1.0's final database, SPEF and sign-off folder. The enables and toggle
rates of the ungated registers were read from the same session with the per-pin
activity, and the SRAM enables from the activity file. The 0.4 uW between the
breakdown's total and the sign-off's was not traced (the check reads the kit's
RVT libraries as well, which no cell uses). No tree was rebuilt, so the savings
above are estimates.
