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
       reset, and commands during a core reset get ERROR. ``hresetn`` is used
       directly, without a synchronizer, so the slave leaves reset on the bus
       master's edge. Its assertion may come at any time, asynchronously to
       ``hclk``, since ``hresetn`` is in neither the data nor the clock gate's
       enable of the command holding registers. Only its release is timed with the
       AHB-Lite inputs.
     - bench runs ``core_reset``, ``fabric_reset``, ``both_resets``; ECO 3's
       structural check that ``hresetn`` reaches no holding register nor their
       gate's enable (``make tests-eco3``)
   * - L2
     - A register bank behind a clock gate that closes during reset never sees its
       reset, so the frame height keeps its power-up value.
     - medium
     - Every gate's enable includes the reset where its group has registers with a
       reset. The command holding registers have no reset, and their gate's enable
       is the command's load alone, without ``hresetn``.
     - four-state simulation, gate-level simulation from random starts; ECO 3's
       structural check that ``hresetn`` reaches no holding register nor their
       gate's enable (``make tests-eco3``)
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
       registers without reset when the command starts. They load on the
       command's start alone, and ``hresetn`` is in neither their data nor their
       gate's enable, so a fabric reset asserted at any time, even on the edge
       that raises the request, leaves that request with its own values loaded.
       The core performs at most the command whose request it took.
     - bench run ``fabric_reset``; ECO 3's structural check that ``hresetn``
       reaches no holding register nor their gate's enable (``make tests-eco3``)

ECO 1: angle range flag
-----------------------

The change of ECO 1 (the specification's Angle range flag and the interface's
Angle range) was reviewed against the requirements, the specification and the base RTL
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

ECO 2: late-sync flag in metal
------------------------------

The plan of ECO 2 (the specification's ECO 2 section) was worked through before
the ECO stage's script landed, against release 1.3's final netlist and database
of run signoff 14, with no part in the plan. Every tapped net was traced in the netlist and is what the plan says.
``net1294`` is ``chain_in_sync`` behind ``wire1294``. ``_22841_`` is ``in_frame``
from the inverter ``_59897_`` on the flag's ``QN``. ``_44452_`` is
``~(take & hold_command == 3)``. ``net2696`` is the reset synchronizer's output
(``~rst_n`` in test mode). ``_24188_`` and ``_24185_`` decode ``HADDR[6:2]`` = 1 and
0 exactly. Each read-data register loads ``(A1 | A2) & B`` through its ``OAI21``
and an inverter, with ``A2 = term | ~read_load`` and ``B = (read_load | Q) & hresetn``,
so a term ORed into ``A1`` reaches the register only on a read and never during
``hresetn``. With the polarity of the ``QN``-only flops and the inverters, the
mapping gives the intended next states: a sticky bit with synchronous reset in
which a set wins over a clear, two plain stages on ``hclk``, and the two read
terms.

We then made the ECO's connections in memory in a scratch timing session and
timed them at SS and FF with 5% OCV (figures below). Every new path meets setup
and hold with margin. The block's worst setup at SS (44.8 ps) and worst hold at FF
(1.3 ps in the functional mode, 8.2 ps in shift) do not change, so no hold repair
is needed. The margin at ``spare_12_flop0`` comes from the wire of ``net1294``.
With no wire on the touched nets it would be -4.7 ps, and ``spare_12_buf`` (1 um
from the ``AO22``) in series adds 11.2 ps should the routed tap come out short.
Re-pointing ``_62531_/A1`` and ``_62650_/A1`` changes a connection, not a cell,
because master, place and orientation stay. The frozen table's ``placement`` and
``base_layers`` keys therefore allow it. Its ``netlist`` and ``logic`` keys would
reject it, so the ECO's table must leave them out, as the release 1.4 targets do.
The scan positions in the plan are those of the netlist. ``spare_13``'s stages
are built like release 1.3's ``u_fabric.u_status_sync``: the first stage's ``QN``
drives an inverter into the second stage's ``D`` and drives its ``SI`` directly.

The window passes both rules in the three-copy row. With the start of frame
accepted on edge ``A``, a sync at copy 0 on ``A-1`` is captured by the copies on
``A-1``, ``A`` and ``A+1``. ``in_frame`` is low on the first two and high on
``A+1``, so copy 2 alone sets the bit. A sync on a frame's accepting edge, on the
edge that accepts its last pixel, and during a cut on ``E0+1`` or ``E0+2`` gave
the rules' outcomes as well. Six faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - On the ECO's layout the crossings check finds a new crossing from ``clk``
       to ``hclk``, from ``spare_12_flop0`` through ``spare_12_inv0`` into
       ``spare_13_flop0``. Release 1.3's entries name the six status nets and
       ``u_fabric.u_status_sync.first_stage``, which match neither end. The plan
       gives the ECO's sign-off configuration no entry, so the check fails on
       an unlisted crossing.
     - medium
     - The ECO's configuration adds ``spare_12_flop0`` and ``spare_13_flop0`` to
       the status synchroniser entry, with its reason. The new nets keep names
       of the ECO's own (``eco2_late_sync`` and so on), not the RTL's, and the
       equivalence check matched the registers by function.
     - the crossings and equivalence checks of the ECO's sign-off (run signoff
       15: both passed)
   * - R2
     - The plan says that the frozen table lists M1 to M7 and V1 to V6 as the
       layers the change may use. In the sign-off's own description the key
       ``layers`` sits beside ``keep`` and names layers whose wires, vias and
       fill are held (``layers = ["met1", "via"]``). Written as planned, the
       table holds exactly the layers the change routes on, and every new wire
       fails the frozen check. Written the other way, the specification
       misstates its own table.
     - medium
     - The specification's Layers paragraph now puts the held layers in
       ``layers``: M7 to M9 and V6 to V8, since the routed change used M1 to M6
       and V1 to V5 alone (runs eco2 1). ``base_layers`` holds cells, taps and
       fill.
     - the frozen check of the ECO's sign-off and ``make eco2-masks`` (run
       signoff 15: M1 to M6 and V1 to V5 differ, every other layer is equal)
   * - R3
     - The mapping table uses thirteen spare cells: three flops, nine gates
       (``spare_41_buf``, ``spare_12_inv0``, ``spare_12_ao22``, ``spare_12_inv1``,
       ``spare_12_nor0``, ``spare_13_inv0``, ``spare_13_inv1``, ``spare_13_ao21``,
       ``spare_13_ao22``) and one tie. The text says twelve with eight gates. A
       used-spares list built to that count leaves one used cell off, and the
       floorplan check then fails that cell on its tie rule.
     - low
     - The used-spares list is written by the stage from the mapping table.
       The mapping was later changed to need no tie (the frozen check counted a
       newly connected tie as an added cell, runs eco2 1), and the specification
       now says twelve cells with nine gates.
     - the floorplan check on the ECO's layout with the twelve names (run
       signoff 15)
   * - R4
     - Spare cells says that the stitching puts a module's ``flop0`` just ahead
       of its ``flop1``. In release 1.3's netlist that holds for 16 of the 48
       modules. In 9 of them ``flop1`` shifts into ``flop0`` (``spare_14``
       among them). In the other 23 the two flops are far apart in the chain
       (``spare_12_flop0`` sits between ``u_zone_unit.zm_dest[0]`` and
       ``u_zone_unit.dest_sampled[0]``). A later change that uses ``flop0`` and
       then ``flop1`` as a synchronizer in such a module has its first stage's
       ``QN`` feed another register's ``SI``. ECO 2's own claims hold, since
       ``spare_13_flop0`` shifts into ``spare_13_flop1``.
     - low
     - Spare cells now says that the chains follow placement, lists the modules
       stitched in order (01, 07, 09, 10, 13, 19, 21, 23, 25, 29, 31, 33, 34,
       37, 38, 47) and in reverse (02, 04, 06, 14, 17, 27, 35, 43, 44), and has a
       synchronizer take its stage order from the chain.
     - the scan chain report of the final layout
   * - R5
     - Spare cells says that run spares 1 gave 48 modules, 8 of them on
       ``hclk``. Its own table gives two modules to each of the two ``hclk``
       groups, and release 1.3's spare report has four on ``hclk``
       (``spare_09``, ``spare_10``, ``spare_13``, ``spare_14``), which is 8 flops.
     - low
     - Corrected to 4 modules (8 flops) on ``hclk``.
     - the floorplan check's module count per group
   * - R6
     - Frame A (``W`` = 1024, ``H`` = 2400) is sent with rows 0 to 99 only and
       the source then idles. A sync reaches copy 0 1,000 cycles after A's last
       pixel, and B's start of frame comes 1,000 cycles after that. ``in_frame``
       stays high, so every copy sets ``LATE_SYNC``, although all three capture
       the sync long before B's start and switch on B together. A reader who
       takes "after a frame's last input pixel" in the blanking rule as the last
       pixel sent sees a sync in blanking that sets the bit. The plan rests the
       rule on reading a cut frame's end as its counted last pixel, and the
       interface does not yet say so.
     - low
     - The interface (Late sync) defines blanking as running from the edge
       after the counted last pixel ``(W-1, H-1)`` to the next accepted start of
       frame, and states that a sync after a cut frame's last pixel sets
       ``LATE_SYNC`` in every copy and that ``EARLY_SOF`` is set by the same
       frame.
     - the patched bench's ``late_sync`` run: a frame cut after 60 pixels with a
       sync in the idle gap before the cutting start of frame, and a whole frame
       with a sync on the edge after its last pixel

The figures below come from a scratch OpenROAD session on run signoff 14's final
database. It used the flow's SS and FF Liberty and the functional constraints
with their 5% derates, and made the ECO's connections in memory. Untouched nets
keep run signoff 14's extracted parasitics. The tapped nets, the used spares'
``QN`` and tie nets and the new nets take the flow's placement estimate, on both
sides of each comparison. These are estimates, not sign-off. With every net
extracted the same session gives run signoff 14's own figures (44.8 ps setup at
SS, 1.3 ps hold at FF). Where ``net1294`` is marked extracted, it keeps its
extracted network, and the new pin hangs on a 9 um stub (300 ohm, 1.5 fF) from
the node of its nearest load ``_85254_``.

.. list-table:: New paths (slack, ps)
   :header-rows: 1

   * - Path
     - Check
     - Corner
     - ECO 2
   * - ``chain_in_sync`` to ``spare_12_flop0``
     - setup
     - SS
     - 395.4 (411.5 with ``net1294`` extracted)
   * - ``chain_in_sync`` to ``spare_12_flop0``
     - hold
     - FF
     - 50.4 (37.7 with ``net1294`` extracted)
   * - ``in_frame`` through ``spare_41_buf`` to ``spare_12_flop0``
     - setup
     - SS
     - 675.9
   * - clear (``u_command.request``) to ``spare_12_flop0``
     - setup
     - SS
     - 603.3
   * - clear (``hold_command[0]``, maximum delay 1,000 ps)
     - setup
     - SS
     - 721.4
   * - core reset (``u_reset_sync.second_stage``) to ``spare_12_flop0``
     - setup
     - SS
     - 391.0
   * - ``spare_12_flop0`` to ``spare_13_flop0`` (maximum delay 1,000 ps)
     - setup
     - SS
     - 855.4 (113.4 ps arrival)
   * - ``spare_13_flop0`` to ``spare_13_flop1``
     - hold
     - FF / SS
     - 23.7 / 56.1
   * - ``spare_13_flop1`` to ``ahb_hrdata[6]``
     - setup / hold
     - SS / FF
     - 2,256.4 / 63.4
   * - ``ahb_haddr`` through ``spare_13_ao21`` to ``ahb_hrdata[6]``
     - setup / hold
     - SS / FF
     - 564.0 / 72.7 (register's worst hold 53.0, unchanged)
   * - ``ahb_haddr`` through ``spare_13_ao22`` to ``ahb_hrdata[0]``
     - setup / hold
     - SS / FF
     - 613.6 / 70.4 (register's worst hold 45.6, unchanged)
   * - ``spare_12_buf`` in series on the sync tap (every net estimated)
     - hold / setup
     - FF / SS
     - 66.3 to 77.5 / 378.9 to 354.5

``spare_13_flop0`` has no hold check, since the paths between the clocks carry a
false path for hold.

.. list-table:: Tapped nets (load in fF, worst slack of the existing paths through the net in ps)
   :header-rows: 1

   * - Net
     - Load, release 1.3 to ECO 2
     - Setup at SS
     - Hold at FF
   * - ``_22841_`` (``in_frame``, ``INVx1``)
     - 1.84 to 4.58
     - 493.5 to 470.8
     - 50.7 to 60.1
   * - ``net1294`` (extracted)
     - 41.02 to 42.85
     - 213.4 to 210.6
     - 11.5 to 12.8
   * - ``_44452_``
     - 8.00 to 8.96
     - 660.9 to 655.3
     - 93.2 to 95.1
   * - ``net2696``
     - 50.21 to 51.64
     - 253.9 to 251.2
     - 232.2 to 234.6
   * - ``_24188_``
     - 6.83 to 8.71
     - 285.1 to 275.5
     - 92.6 (unchanged)
   * - ``_24185_``
     - 1.64 to 3.33
     - 312.9 to 303.8
     - 96.4 (unchanged)
   * - ``_24774_`` (an ``AO21`` stage added)
     - 2.36 to 2.59
     - 599.1 to 564.0
     - 66.4 to 79.2
   * - ``_24885_`` (an ``AO22`` stage added)
     - 1.39 to 1.56
     - 656.9 to 613.6
     - 76.4 to 92.2

The ``chain_in_sync`` port keeps its input load (``wire1294``), and its worst paths
are still those to the captured registers, shown on the ``net1294`` row.

ECO 3: slots in use and the holding registers' load
---------------------------------------------------

The change of ECO 3 (the specification's ECO 3 section, the RTL, constraints and
test patches, the connection table and the stage) was worked through after its
first stage run (run eco3 1) and before its release run, against release 1.4's
final netlist, with no part in the change. Every pin of the connection table was
traced. ``_00478_``, ``_00475_``, ``_00472_`` and ``_00469_`` are the ``QN``
outputs of ``frame_active[0]`` to ``[3]``, each register storing the true value.
``_18565_``, ``_18559_``, ``_18553_`` and ``_38356_`` decode ``frame_start &
frame_id == 0``, 1, 2 and 3 exactly, so each ``NOR2`` gives ``frame_active[id] &
~(frame_start & frame_id == id)`` for its own id. The twelve moved pins were on the
inverters of the matching flags, whose other loads keep the plain flag. A miter of
the fan-in cones of the four endpoints that the moved gates reach (115 to 127
cells), release 1.4's netlist with each flag replaced by the mended term against
the patched netlist, was proved equal by Yosys's ``sat -prove``, and it failed with
the id 0 and id 1 decodes swapped. ``_85360_`` is ``NOR2(~hresetn, ~hold_load)`` and
drives only the gate's enable, so with its reset input on ``spare_13_tie`` it gives
``hold_load``. ``make hold-load`` on release 1.4's final netlist failed on the path
from ``hresetn`` to that enable, and passed on a copy with only that pin moved.
The ``start_edge`` run failed on release 1.4's RTL on the work order's cases
(slot 1, slot 2 and the first frame after a core reset) and passed on ECO 3's,
with the kernel-store write to the old frame's bank performed on both. The
earliest gain request of a new frame comes one edge after ``frame_start``, and the
row interpolator reads the weight, its valid bit and the slot pair a further edge
later, so those records already hold the new frame's values. A fabric reset on
the edge that raises the request leaves the holding registers loaded, since
``hold_load`` comes from ``hclk`` registers alone and their inputs come from
registers and ``ahb_hwdata``. Two faults were found, both in the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The specification's ECO 3 section says that no port constraint changes,
       while ECO 3's constraints take the hold check off the assertion of
       ``hresetn`` and give the port its own group. The integration notes state
       the change, so the two documents disagree.
     - low
     - The section now says that the port delays stay and that the assertion
       loses its hold check, with the reason in Fabric reset.
     - the text
   * - E2
     - The mapping text says that the moved gates reach only the ``refused`` flag
       and the luminance RAM's request and write pins. Traced forward in the
       netlist, they also reach the RAM's ``read_pending`` register.
     - low
     - The text names all four endpoints.
     - the text; sign-off's equivalence check of the ECO
   * - E3
     - A bus master that drives ``HWDATA`` from registers reset on the same
       ``hresetn`` could change ``HWDATA`` on the edge that raises the request,
       so ``hold_command`` could take the changed value.
     - low
     - None: AHB-Lite leaves ``HWDATA`` undefined in reset, so a slave cannot
       guard against it.
     - not covered
