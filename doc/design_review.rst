Design review
=============

The plan was reviewed against the requirements before any design work, by working
concrete cases through it. A second pass on the plan added three more cases (R1 to
R3). Each row gives the failing case, its severity, the fix (or the reason for none)
and the test or run that covers it. Bench runs are the ``+test=`` runs of the
self-checking testbench; own tests are listed in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Anchors loaded at start of frame, but the angle weight is computed at the
       chain sync, which comes first. Anchor 0 reloaded from 30 to 120 degrees and a
       sync with angle 100 and select (2, 0) give a weight of -0.17 in place of 0.33
       for the whole next frame, in every copy.
     - high
     - The committed anchors are captured at the chain sync with the angle and
       select, and a frame uses the values captured last before its start.
     - bench run ``anchors``
   * - O2
     - The kit's SRAM models OR a write into the old word and return X after an
       idle cycle. A line-buffer word holding R = 0x0F0 overwritten with 0x10F reads
       0x1FF.
     - high
     - Own whole-word models for the three macro types, named in the sign-off
       configuration, and every wrapper registers read data in the cycle after a
       read.
     - every bench run, and gate-level simulation of both netlists
   * - O3
     - The last row cannot meet the window latency: output (1, H-1) follows
       (1022, H-2), which needs input (1023, H-1).
     - high
     - The last row is drained from the line buffers starting 4 cycles after the
       frame's last input pixel, and its latency is counted from that pixel
       (specification, The last row).
     - bench run ``workload`` checks every pixel's latency, the last row by its own
       rule
   * - O4
     - Where three or four zones meet at a tile corner, one zone pair and one weight
       cannot ramp in both directions.
     - medium
     - None in hardware, since the requirements describe a two-kernel blend. The
       horizontal seam wins inside the corner square, and the specification lists
       the step that remains.
     - bench run ``seams`` (four zones at one corner, against the model)
   * - O5
     - A drain with ``pix_in_ready`` low and a first-row gain build at start of
       frame give 0.980 pixels per cycle on a 64 x 256 frame.
     - medium
     - The drain overlaps the next frame's row 0, and the first row's gains are
       built during input row 0.
     - bench run ``workload`` (``pixels_per_cycle`` over a frame boundary)
   * - L1
     - Ports accept transfers at reset edges: a registered ready accepts pixels
       after ``rst_n`` falls, a synchronized fabric reset lets the master's first
       transfer pass, and a table command during a core reset gets OKAY.
     - high
     - ``pix_in_ready`` and ``pix_out_valid`` are gated by the core's registered
       reset, ``hresetn`` is used directly as AHB-Lite intends, and commands during a
       core reset get ERROR.
     - bench runs ``core_reset``, ``fabric_reset``, ``both_resets``
   * - L2
     - A register bank behind a clock gate that closes during reset never sees its
       reset, so the frame height keeps its power-up value.
     - medium
     - Every gate's enable includes the reset where its group has registers with a
       reset.
     - four-state simulation, gate-level simulation from random starts
   * - L3
     - Credits counted on input: during a drain with ``pix_out_ready`` low for 200
       cycles about 184 pixels are lost, and a frame of the wrong height corrupts the
       next.
     - high
     - One credit per output token where it enters the datapath, the drain waits for
       credit, and short and long frames have defined outcomes and status bits.
     - bench runs ``backpressure`` and ``frame_errors``
   * - L4
     - A sync presented in the last blanking cycle reaches copy 0 in S+1 and copy 2
       in S+3, while all three accept the start of frame in S+1.
     - high
     - A start-of-frame pixel is accepted only on the fourth edge at which it is
       presented.
     - own three-copy chain test, sync 0 to 4 cycles ahead
   * - L5
     - A fabric reset clears the staging data after the core has sampled the request
       but before the kernel store is free, so a zero kernel is written.
     - medium
     - Staging and holding registers have no reset, the core completes every command
       it has taken, and configuration crosses only by a commit.
     - bench run ``fabric_reset`` (a fabric reset in each cycle of a command)
   * - B1
     - ``clk`` and ``rst_n`` on the west edge, which the west neighbour covers, so
       copies 1 and 2 get no clock.
     - high
     - Both on the south edge at the southwest corner. West and east carry only the
       chain bits.
     - floorplan check in CI; abutment check (run signoff 3)
   * - B2
     - A stock tree measured 300 ps in LVT, and the 148 um trunk adds about 95 ps,
       395 ps against the 350 ps limit.
     - high
     - Trunk on M7 with a double-width rule, SLVT clock cells counted in the SLVT
       share, and an insertion target of 330 ps. The rule is now double spacing on
       M5 to M7 at single width, since double-width jogs broke the kit's width rule.
     - clock report on the tree's and the final database (run signoff 8: 280.3 ps
       at SS); the trunk and the other clock nets that drive no register run on M5
       to M7, at double spacing
   * - B3
     - With an own trunk and ``-clk_nets`` the gated branches are not balanced: 72
       gates gave 84 ps of skew.
     - high
     - About 20 coarse gates, one level deep, port registers ungated, and the tree
       script balancing gated and ungated branches.
     - clock report (run signoff 8: 62.5 ps of skew at SS, set by the SRAM clocks'
       target ahead of the registers) and sign-off's port-register skew (21.4 ps)
   * - B4
     - M6 and M8 are both horizontal and never cross, so the M8 and M9 pins are open
       from the rails.
     - high
     - Sparse M7 straps, cut pitches that the kit's rules allow, and layer
       resistance on M8 and M9.
     - unconnected-supply check in the CI flow, sign-off grid and ir checks (0.80% in
       run signoff 3)
   * - B5
     - Taps, endcaps and hold buffers move a synthesized 52,000 to about 56,000
       placed and 63,000 routed.
     - medium
     - The count is standard cells after placement and repair, without
       physical-only cells, and TAPS is chosen on it.
     - cell counts in the run records at synthesis and placement
   * - R1
     - ``rst_n`` asserted asynchronously into synchronously reset flops: near an
       edge the write-enable flop still samples 1 while the upper address flops
       already take 0, so a kernel-store write lands on an active bank's word. Clock
       gate enables can give runt pulses and ``pix_in_ready`` changes mid-cycle.
     - high
     - Both edges of ``rst_n`` are synchronized by plain flops, and only the
       registered result resets the core, gates the clock-gate enables and gates the
       ports. The minimum reset length covers the synchronizer.
     - sign-off crossings (the raw reset reaches only the synchronizer), bench run
       ``core_reset``
   * - R2
     - A bank committed during frame f takes effect at the start of frame f+1, which
       comes about five cycles after f's last input pixel, while f's last row is
       still being drained; the drained row is filtered with f+1's kernels.
     - high
     - Each frame keeps its bank for all its tokens, the drained row included, and
       a bank stays in use (table writes refused) until its frame's last pixel has
       left.
     - bench run ``seams`` (switch committed during a frame, frames back to back)
   * - R3
     - A fabric reset during a commit clears the configuration registers while the
       core samples them, so the core commits zero or a mix of bits. A gated staging
       bank whose enable includes the reset loads HWDATA during reset.
     - medium
     - Every value the core reads through the handshake is copied into holding
       registers without reset when the command starts. They load only on a command,
       never during ``hresetn``, and their gate's enable does not include the reset.
     - bench run ``fabric_reset``

ECO 1: angle range flag
-----------------------

The change of ECO 1 (the specification's ECO 1 section and the interface's ECO 1
block) was reviewed against the requirements, the specification and the base RTL
before its RTL patch was written, by working concrete cases through it edge by
edge. The cases that passed were a core reset and a fabric reset each alone, a
clear one edge before, on and after a setting edge, a sync on the accepting edge
and after it, ``den`` negative with the angle below, above and on each anchor,
select 3, equal anchors, the extreme angles and anchors in 13-bit arithmetic, and
the read latency. Three faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The specification said that starts of frame are at least four edges apart,
       so that every frame is classified. An early start of frame can be accepted
       on the edge after the previous one (``pix_in_ready`` rises again at once).
       Frame A with angle 50 against anchors 100 and 200 (select 0), cut on
       ``E0+1`` or ``E0+2`` by frame B with a sync to angle 150, never reaches the
       divider's classify state, so the text promised a flag that the planned
       logic does not raise.
     - high
     - The flag is defined by a computed weight, as the change asks. The claim is
       removed, and the specification and interface state that a frame cut on the
       first or second edge after its start has no weight, holds at most two
       pixels, produces no output row and never sets the bit.
     - second bench run ``angle_range``: frames cut one, two and three or more
       edges after their start
   * - E2
     - The interface said that a frame whose classify edge falls in a core reset
       does not set the bit. With ``rst_n`` falling between ``E2`` and ``E3`` the
       synchronizer's output rises on ``E4``, the bit is set on ``E4`` and cleared
       on ``E5``, so a read can show ``ANGLE_RANGE`` and ``CORE_READY`` together
       after ``rst_n`` has fallen.
     - low
     - The interface gives the boundary in edges of the reset synchronizer: a
       setting edge on or before the edge on which its output rises sets the bit
       for one cycle, and a read may show it.
     - run ``angle_range``: a core reset in mid-frame with the bit set, one
       started in the cycle after an outside frame's start, and one whose
       ``rst_n`` falls before each ``clk`` edge from ``E0-1`` to ``E0+10`` of an
       outside frame, with ``STATUS`` read on every ``hclk`` edge through each
       reset and the first frame after it checked; ``tests/registers/run.sh``
       checks ``sticky_angle_range`` on every ``clk`` edge of every run on the RTL
   * - E3
     - The clear-status outcomes could not be set up from the interface, since
       nothing tied the ``clk`` edge on which a clear is taken to a port event,
       and a clear taken between ``E0`` and the setting edge had no outcome.
     - low
     - The interface gives the take edge (the third or fourth ``clk`` edge after
       the ``hclk`` edge that ends the ``COMMAND`` write's data phase) and one
       rule: after a clear the bit is set exactly when a setting edge is on or
       after the clear's edge.
     - run ``angle_range``: a sweep of 16 clears around an outside frame's
       setting edge. At the ports the bench accepts either value only where the
       setting edge is the third ``clk`` edge after the request's ``hclk`` edge.
       ``tests/registers/run.sh`` observes the edge that takes each clear on the
       RTL and judges the same reads exactly; one clear meets a setting edge on
       its own edge and leaves the bit set. The netlist simulations run neither.

Spare cells
-----------

The spare-cell plan (the specification's Spare cells section) was reviewed before
the spare stage was written, by making the angle range flag once more from the
planned spares on release 1.1's databases. The review placed the modules by the
plan's rule on release 1.1's global placement, took the flag's logic from the RTL
difference and found the divider's comparator terms already in the netlist (num
at least den, den zero, and the group terms of the compare), so the flag needs
22 gates, one re-tie of an ``ID`` bit and four flops. Two gain-builder modules lie
10 and 18 um from the divider's registers, a command module 1 um from the sticky
bits, and a fabric module 18 um from the status synchronizer. The scan order
(``flop0`` just ahead of ``flop1``), the tie scheme against the flow's tie repair,
and the distance of every module from the SRAMs were found sound. Five faults
were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The reach bars counted modules of either clock, and only the fabric's two
       modules were on ``hclk``, since the top-level group near the fabric went to
       ``clk`` by a majority of 192 registers to 180. 297 of the 714 ``hclk``
       registers had no second ``hclk`` module within 55 um, so the flag and one
       more register bit (three ``hclk`` flops) could not be made in reach.
     - medium
     - Groups are a unit's registers on one clock, and each register is measured
       against modules of its own clock. The top level now has two ``hclk``
       modules, and eight modules are on ``hclk``.
     - floorplan check (per-clock bars) in CI and at sign-off; its fault copy
       moves every module away and must fail
   * - S2
     - The plan said that the tree builder puts each live spare flop on a near
       leaf. 17 of the 47 modules lay more than 25 um from any ungated register of
       their clock (a kernel-unit module 80.5 um), beyond the tree's 50 um cluster
       diameter for eight of them, so they need leaves of their own.
     - medium
     - The flops stay on the ungated root. Run spares 1 fed six spare flops in
       the table channel over a leaf 120 um from its driver (120.6 ps of clock
       slew and 90.7 ps of skew at SS, over the limits). The clock tree stage now
       gives every tree wire longer than 100 um a repeater. Run spares 2 put far
       modules on their nearest register's gated net instead, and the equivalence
       check left 28 spare flops undecided.
     - the clock report of runs spares 1 (failed) and of the release run;
       the equivalence check of run spares 2 (failed)
   * - S3
     - The check held every spare input on its tie net on the final layout, so it
       would fail on any layout that had used a spare (``spare_NN_xor/A`` on
       ``numerator[0]`` after the flag's change).
     - low
     - A change lists the spares that it uses, and the check holds those to their
       names and cells only. ``flop0`` is the first stage of a synchronizer.
     - floorplan check with ``CZC_SPARES_USED``: ``make check-floorplan-fault``
       runs it on the fault copy, whose ``spare_01_nand0/A`` is moved to
       ``scan_en``, with that gate listed: its tie rule passes and the other
       spare faults still fail. Not yet run on a routed metal change.
   * - S4
     - The pipeline-flop row counted one buffer, but 2,004 of 2,008 multiply-array
       and 279 of 281 window registers are behind clock gates, and a spare flop on
       the ungated root would advance during a stall.
     - low
     - The row gives a hold mux (``AO22`` and ``INV``) from the stage's enable.
     - the equivalence check of a later change
   * - S5
     - The module's area was summed as 1.788 um2; the cells give 1.793. The
       untestable faults of the tied gate inputs were not counted.
     - low
     - Figures corrected (86.1 um2 for 48 modules); the cost names every spare's
       tied inputs.
     - specification, Spare cells
