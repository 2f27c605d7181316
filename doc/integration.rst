Integration notes
=================

The CZC is placed as a row of identical copies, one per panel section, abutted west
to east: three on a tri-fold panel, two on a book fold. The copies share the
engine's clock spine and pass the frame chain from each copy's east edge into its
neighbour's west edge without routing. Each copy has separate pixel streams, an
AHB-Lite slave and resets. These notes are for the engineer who places the
copies in the image engine and connects them.

The notes were written for the layout of release 1.1, and their figures come
from run signoff 8 (``make signoff`` at commit dbc1171) unless another run is
named. Release 1.3 is a new layout of the RTL with the angle range flag (``ID``
0x435A4302, ``STATUS`` bit 5), with the same pins, outline and LEF abstract and 48
modules of spare cells. Release 1.4 is release 1.3 with the late-sync flag
(``ID`` 0x435A4303, ``STATUS`` bit 6) made in metal from twelve of those spare
cells (ECO 2): every cell, the fill, the pins, the LEF and the clock tree are
release 1.3's, and only wires on M1 to M6 changed. Release 1.5 is release 1.4
with two faults mended in metal (ECO 3) from four more spare gates and one tie
net, again with only wires on M1 to M6 changed, and it allows ``hresetn`` to be
asserted at any time (Resets and bring-up). The section Release 1.3 against
release 1.1 gives the figures that moved, and Spare cells where the spares are. Release 1.1 keeps
release 1.0's RTL, pins and outline and changes the implementation, so release
1.0's hand-off set (commit 241a1c7, run signoff 6) differs from release 1.1's in
the M9 straps, the Liberty figures and the power, as the section Release 1.0's
hand-off set lists.

Placing the copies
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 270.000 x 122.040 um
   * - Core
     - 267.84 x 119.88 um, 1.08 um inside the die on every side
   * - Orientation
     - R0 for all copies
   * - Pitch
     - 270.000 um, so copy ``m+1`` is placed at ``x + 270.000 um`` of copy ``m``
       at the same ``y``
   * - Signal layers
     - M1 to M7 inside the block, pins on M4 (west and east) and M5 (north and south)
   * - Supply pins
     - ``VDD`` and ``VSS`` straps on M8 (east-west) and M9 (north-south)
   * - Obstructions
     - M1 to M9 and the Vt layers over the whole die

The die width is 5,000 placement sites and 25 periods of the 10.8 um strap pitch, so
the site grid and the straps of one copy continue in phase in the next. The two
1.08 um margins leave a 2.16 um strip without rows at each seam. The M8 straps run
from the west edge to the east edge at the same heights in all copies (11 of each,
1.6 um wide, the lowest ``VSS`` strap at ``y = 2.28`` um and the lowest ``VDD``
strap at ``y = 5.48`` um), so they join the neighbour's straps at the seam. The M9
straps run from the south edge to the north edge, where the engine's grid lands on
them: 25 of each net, 1.6 um wide at a 10.8 um pitch, the first ``VSS`` strap at
``x = 3.00`` um and the first ``VDD`` strap at ``x = 6.20`` um. The last ``VDD``
strap ends at ``x = 267.00`` um, 3.0 um inside the east edge, so across a seam the
next copy's first ``VSS`` strap follows 6.0 um later, the same gap as between the
pairs inside a copy, and the pattern runs on at exactly 10.8 um from copy to copy.
The floorplan check holds the 25 straps, the pitch and the continuation on both
nets, and run signoff 8's abstract has 25 ``VDD`` and 25 ``VSS`` straps on M9 at
these positions. Release 1.0's abstract has another pattern (section Release 1.0's
hand-off set), so a top built on it must move its M9 landing points. The abstract
obstructs all metal layers over the whole die, so the top routes nothing across a
copy. Nothing of the block reaches beyond its die.

Pins
~~~~

The west and east edges carry the 15 frame-chain bits and the M8 straps, and nothing
else. Each ``chain_in_*`` pin has its ``chain_out_*`` twin on the east edge at the
same height on M4, at a 0.96 um pitch in the south strip, so abutted copies connect
without routing. Positions are along the edge from the die's southwest corner, from
run signoff 8's abstract. Every signal pin stands where it stands in release 1.0's.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Position (um)
   * - West, M4
     - ``chain_in_angle[11:0]``, ``chain_in_slot[1:0]``, ``chain_in_sync``
     - ``y`` 12.30 to 25.74
   * - East, M4
     - ``chain_out_angle[11:0]``, ``chain_out_slot[1:0]``, ``chain_out_sync``
     - ``y`` 12.30 to 25.74, as on the west edge
   * - South, M5
     - ``clk``, then ``rst_n``
     - ``x`` 1.500 and 2.508
   * - South, M5
     - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``
     - ``x`` 17.87 to 20.46
   * - South, M5
     - ``pix_out_valid``, ``pix_out_data[29:0]``, ``pix_out_sor``, ``pix_out_sof``,
       ``pix_out_ready``
     - ``x`` 167.15 to 176.65
   * - South, M5
     - ``scan_out[7:0]``
     - ``x`` 231.28 to 233.29
   * - North, M5
     - ``hclk``, ``hresetn``, ``ahb_*``, over the table channel
     - ``x`` 36.44 to 62.65
   * - North, M5
     - ``pix_in_valid``, ``pix_in_data[29:0]``, ``pix_in_sor``, ``pix_in_sof``,
       ``pix_in_ready``, over the line-buffer channel
     - ``x`` 235.88 to 245.39

Copy 0's ``chain_in_*`` is driven by the engine. The last copy's ``chain_out_*`` can
stay unconnected.

Clock
-----

``clk`` enters at the southwest corner, on M5 at ``x = 1.500`` um of the south edge,
where the engine's spine taps each copy. Inside the block a trunk of two SLVT
buffers (BUFx24) runs east along the south strip to the middle of the core. From
its end each clock gate, the ungated registers and each of the five SRAMs get a
branch of their own. Leaf buffers (BUFx4f, a size larger where the edge at their
registers would be slow) drive clusters of at most 20 registers, and BUFx4f pads
balance the branches. The trunk and the other clock nets that drive no register
are routed on M5 to M7, and the trunk and the clock-gate and SRAM drivers' wires
have double spacing there at single width. The drivers' wires get a buffer at
least every 120 um. The specification, section Floorplan and clock tree, limits
insertion to 350 ps, skew to 80 ps and the clock-path transition to 100 ps in both
modes. ``hclk`` enters on the north edge at ``x = 36.444`` um and
has a separate tree.

The clock report (``make clock-report``) reads all register and SRAM clock pins
on the final database with extracted wires. A pin's arrival is taken midway between
its early and late arrival, so that the derates cancel. Insertion is the latest such
arrival, skew the latest minus the earliest, and the mean is the arrival that the
port budgets count from.

.. list-table:: Clock tree of run signoff 8, final database (ps)
   :header-rows: 1

   * - Corner
     - ``clk`` insertion
     - ``clk`` skew
     - ``clk`` mean
     - ``hclk`` insertion
     - ``hclk`` skew
     - ``hclk`` mean
   * - SS
     - 280.3
     - 62.5
     - 257.8
     - 140.1
     - 14.9
     - 133.5
   * - TT
     - 224.1
     - 51.6
     - 204.6
     - 113.3
     - 15.1
     - 105.9
   * - FF
     - 195.1
     - 46.7
     - 176.8
     - 102.1
     - 18.1
     - 91.7

Release 1.0 (run signoff 6) had 281.8 ps of insertion, 59.7 ps of skew and a mean
of 255.4 ps on ``clk`` at SS. The skew is now 2.8 ps larger at SS (5.7 ps at TT and
7.2 ps at FF), because the skew spans the SRAM clock pins as well and these are now
built to arrive well ahead of the registers (see below). The registers themselves
spread less than before (31.5 ps at the tree stage, against 62.7 ps in release
1.0). ``hclk`` has 5.6 ps more insertion and 4.2 ps more skew at SS than release
1.0's 134.5 and 10.7 ps, since its trees are built with the same leaves of up to 20
registers on BUFx4f (13 leaves in place of 30 on ``u_command.rdata_clk``, 17 in place
of 41 on ``u_fabric.hold_clk``). ``hclk`` runs at 2.5 ns, and its port registers stay
within 8.3 ps of its mean at SS.

The SRAM clock pins are built to arrive 40 ps ahead of the registers' mean at SS,
which the specification derives from the SRAMs' 50 ps input hold time. On the
final database they arrive as follows (ps ahead of the ``clk`` mean):

.. list-table:: SRAM clock arrivals of run signoff 8 (ps)
   :header-rows: 1

   * - SRAM
     - Arrival at SS
     - Ahead at SS
     - Ahead at TT
     - Ahead at FF
   * - Line buffer 0 (``u_line_buffers.u_line_ram0``)
     - 223.2
     - 34.6
     - 27.6
     - 24.5
   * - Line buffer 1 (``u_line_buffers.second.u_line_ram1``)
     - 228.6
     - 29.2
     - 22.1
     - 18.8
   * - Zone map (``u_zone_unit.u_zone_ram``)
     - 223.9
     - 33.9
     - 26.5
     - 23.1
   * - Kernel store (``u_kernel_unit.u_kernel_ram``)
     - 217.8
     - 40.0
     - 32.0
     - 28.5
   * - Luminance map (``u_gain_builder.u_lum_ram``)
     - 232.3
     - 25.5
     - 18.6
     - 15.4

In release 1.0 the SRAM clocks arrived 2.1 to 9.6 ps ahead of the mean at SS. The
kernel store's clock, the earliest at 217.8 ps, now sets the early end of the
``clk`` skew at SS, against the latest register at 280.3 ps.

Sign-off holds the clock pins of the ``clk`` port registers within 50 ps of the
mean, and run signoff 8 had them within 21.4 ps at SS. The worst clock-path
transition was 64.9 ps at SS, against the 100 ps limit, at the clock pin of a
register beside the kernel store (``u_kernel_unit.row_next[229]``), whose leaf wire
detours around the macro. Release 1.0's worst was 85.5 ps, at a clock-gate driver's
far buffer. On the tree stage's database, with estimated wires, the worst was
51.2 ps at SS, so the tree meets the limit before routing as well. Sign-off also
limits the register clock pins to 60 ps at TT. Run signoff 8 read 60.35 ps at that
register and one more, so the ECO stage now upsizes a leaf that is near the limit
on extracted wires, and run signoff 9, which took run signoff 8's routed database
through that stage, read 55.0 ps at TT at worst.

The engine's spine must deliver two things:

- The same arrival at the ``clk`` pins of all copies, within a tolerance that the
  chain paths set. The arrival at copy ``m+1`` may trail that of copy ``m`` by less
  than the chain's hold slack (72.00 ps at FF, the smallest of the three corners,
  see Frame chain) and may come earlier by less than the chain's setup slack
  (414.28 ps at SS). Any variation on the spine itself counts against these
  margins.
- An edge at each ``clk`` and ``hclk`` pin comparable to a ``BUFx4_ASAP7_75t_L``
  driving the pin (4.1 fF at ``clk``), about 21 ps at SS by the kit's table. The
  block was signed off with that driver on all inputs, the clock pins included,
  and the models are written at its slew.

Frame chain
-----------

Each copy registers ``chain_in_*`` once and drives ``chain_out_*`` from that
register, so copy ``m`` sees a sync ``m`` cycles after copy 0. The engine must
present a fold-angle change (``chain_in_sync`` with angle and slot select) at copy
0 no later than the first edge on which it presents the next frame's start-of-frame
pixel to every copy. The start-of-frame pixel is accepted only on the fourth edge
at which it is presented, so copies 0, 1 and 2 have all captured the new angle by
then and switch on the same frame.

The east outputs leave the latest-clocked corner of one copy and land next to the
clock entry of the next. ``make abutment`` places two copies side by side, both R0,
and checks that every west and east pin of the abstract meets its twin on the same
layer and touches no pin of another name. It then times the 15 chain paths from the
west copy's registers into the east copy's at SS, TT and FF, flat (both final
netlists, a SPEF for each copy) and on the models, with the same ideal arrival at
both ``clk`` pins, and fails where the two differ by more than 10 ps in setup or
hold. The pin check found 34 edge pins (30 chain, 4 supply), and all 17 pairs meet.

.. list-table:: Worst chain-path slack into the east copy (ps)
   :header-rows: 1

   * - Corner
     - Setup, flat
     - Setup, models
     - Hold, flat
     - Hold, models
     - Largest difference
   * - SS
     - 414.28
     - 413.49
     - 147.72
     - 148.29
     - 1.91
   * - TT
     - 574.06
     - 573.53
     - 99.89
     - 100.68
     - 1.67
   * - FF
     - 655.39
     - 654.17
     - 72.00
     - 72.54
     - 1.53

Port budgets
------------

Each port has an outside delay in and out, counted from the mean clock arrival at
the block's registers, not from the ``clk`` or ``hclk`` pin. The block meets them
with the requirements' drivers and loads: ``BUFx4_ASAP7_75t_L`` on the inputs, 4 fF
on the outputs and 2 fF on ``chain_out_*`` (a twin's input).

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, max (min 0)
   * - ``chain_in_*``, ``chain_out_*``
     - ``clk``
     - 350 ps
   * - ``pix_in_valid``, ``pix_in_data``, ``pix_in_sor``, ``pix_in_sof``,
       ``pix_in_ready``
     - ``clk``
     - 400 ps
   * - ``pix_out_valid``, ``pix_out_data``, ``pix_out_sor``, ``pix_out_sof``,
       ``pix_out_ready``
     - ``clk``
     - 450 ps
   * - ``ahb_*``, and the rising edge (release) of ``hresetn``
     - ``hclk``
     - 1.25 ns
   * - the falling edge (assertion) of ``hresetn``
     - asynchronous
     - 1.25 ns as a bound on its wire, no hold check
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 400 ps
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 1.0 ns
   * - ``scan_en``, ``scan_mode``
     -
     - held at 0
   * - ``rst_n``
     - asynchronous
     - wire to the synchronizer at most 1.0 ns, no hold check

For example, the mean ``clk`` arrival at SS was 257.8 ps in run signoff 8 (2.4 ps
later than release 1.0's 255.4 ps). The 400 ps budget of ``pix_in_*`` then means
that the data must reach its pins within 658 ps after the clock edge reaches the
``clk`` pin, and must not change before 258 ps after that edge.

In scan shift both clocks run at 100 MHz, ``scan_en`` and ``scan_mode`` are held
at 1, and all other ports, ``rst_n`` included, have 4 ns max and 0 min from the mean
arrival of its clock.

The top sees these budgets in ``tests/handoff/czc_top.sdc``, which the model check
uses. It holds the same values written against the ideal clock edge at the block's
pins, because a top has no mean of the block's registers to count from. It drives
the clock pins with the engine's ``BUFx4_ASAP7_75t_L`` and ``chain_in_*`` with a
twin's chain output buffer (``BUFx2_ASAP7_75t_L``). Under it each slack moves by
about the block's mean insertion, since the block's clock latency is now inside
the path. Inputs gain it in setup and lose it in hold, and outputs the reverse. At
SS in run signoff 8, ``pix_out_valid`` shows a flat setup slack of -180.86 ps and
``pix_in_data`` a hold slack of -186.40 ps, although the block meets both budgets.
In the engine these budgets are replaced by the launching and capturing registers
on the other side, with the spine's arrival at both.

Resets and bring-up
-------------------

The two clock domains reset separately.

.. list-table::
   :header-rows: 1

   * - Reset
     - Rule
   * - ``rst_n``
     - asynchronous, synchronized to ``clk`` inside the block, asserted and released
       at any time, low for at least 16 cycles of ``clk`` and 5 cycles of ``hclk``
   * - ``hresetn``
     - asserted at any time, asynchronously to ``hclk``, released on an ``hclk``
       edge with the timing of the AHB-Lite inputs, low for at least 2 ``hclk``
       edges
   * - ``rst_n`` with ``scan_mode`` = 1
     - bypasses the synchronizer and resets the core directly (test mode)

``rst_n`` needs both lengths because a command that is pending when the core
enters reset keeps its request raised until the core's reset has crossed to the
fabric side, and a reset that ends sooner lets the core take that request again
and perform a command that was answered with ERROR. The 16 ``clk`` cycles are the
longer at the rated clocks, and the 5 ``hclk`` cycles once ``clk`` runs more than
3.2 times as fast as ``hclk``. A fabric reset may come at any time, from a
watchdog or a reset of the host subsystem alone. The block uses ``hresetn``
without a synchronizer, so that its slave leaves reset with the bus master, and
keeps it out of the registers that hold a command for the core. The
specification, section Resets, gives both rules in full and the range of clock
frequencies for which they hold.

While the core is in reset, ``pix_in_ready`` and ``pix_out_valid`` are low,
``chain_out_*`` are low, and the fabric side answers every command with ERROR.

To bring a copy up:

1. Start ``clk`` and ``hclk`` with ``scan_mode`` and ``scan_en`` low.
2. Assert ``rst_n`` and ``hresetn`` for their minimum lengths and release them. The
   order does not matter.
3. Wait for ``CORE_READY`` (bit 0 of ``STATUS``). Until it has crossed to the
   fabric side, about one ``clk`` and three ``hclk`` cycles after the core reset
   ends, commands are answered with ERROR.
4. Load the tables one 256-bit word at a time. Write ``STAGING0`` to ``STAGING7``,
   then ``TABLE_ADDR`` (word address in bits 7:0, table in bits 9:8) and then
   ``COMMAND`` = 1. The bus holds the ``COMMAND`` write with wait states until the
   core has written the word. A full load is 256 zone-map words, 64 kernel words
   (address ``16*bank + zone``) and 240 luminance-map words (address ``80*slot +
   2*k`` and the one after it for grid row ``k``).
5. Write ``FRAME_WIDTH``, ``FRAME_HEIGHT``, ``KERNEL_BANK`` and ``ANCHOR0`` to
   ``ANCHOR2`` and commit them with ``COMMAND`` = 0. A width outside 128 to 1024 or a
   height outside 2 to 4095 is refused with ERROR.
6. Send a chain sync with the fold angle and slot select into copy 0. The sync
   captures the committed anchors in each copy.
7. Start the first frame. The first pixel may be presented in the first cycle
   after the core reset ends, and a start of frame is taken on its fourth edge.

``ID`` reads 0x435A4303 (0x435A4302 in releases 1.2 and 1.3, 0x435A4301 in
release 1.1 and earlier). A frame whose fold angle lies outside the two anchors
that its select names takes its gains from one anchor alone and sets
``ANGLE_RANGE`` (bit 5 of ``STATUS``), so the host can check that the engine's
angles and selects fit the anchors that it committed. A copy that captures a
chain sync after a frame's start of frame and up to its last input pixel sets
``LATE_SYNC`` (bit 6 of ``STATUS``): it takes the new angle only from the next
frame, while the copies before it in the row may already use it, so the panel
can show a gain step at a crease for one frame. Send the sync in vertical
blanking, as Frame chain says, and read bit 6 of every copy to find a sync that
came too late. The clear-status command (``COMMAND`` = 3) clears both bits.

The register map, the commands and their ERROR cases are in the interface
description. The specification, sections Resets and Configuration and tables,
gives the full behaviour. Later table writes are refused while a frame uses the
part written (the zone map during any frame, a kernel bank or luminance slot while
a frame uses it), so the host loads a bank or slot that no running frame uses and
switches with a commit at a frame boundary.

A core reset alone clears the committed configuration (back to ``W`` = 1024, ``H``
= 2400, bank 0, anchors 0) and the captured chain values, so the host commits again
and the engine sends a new chain sync. A command that was pending when the core
entered reset is answered with ERROR and may or may not have been performed, so the
host repeats it. A fabric reset alone clears the fabric's configuration registers
and ``TABLE_ADDR`` but nothing in the core. A command that the core had already
taken is completed there and its answer is lost. Table contents survive either
reset.

Power and IR drop
-----------------

Sign-off measured the power on the testbench's sustained workload (one pixel per
cycle) on the final netlist, in the functional mode at TT. The activity comes from a
run without cell delays, so glitch power is left out. ``make power-breakdown``
repeats the same sum by class. The SRAM figure holds two stand-ins for the same
memories: the macros' own Liberty power, whose views charge every clock edge
whether the macro is accessed or not, and the requirements' estimate (3 mW per
256 x 256 macro, 1.5 mW per smaller one) added to it. The SRAM share and the total
are therefore estimates.

.. list-table:: Power at TT (mW)
   :header-rows: 1

   * - Class
     - Release 1.0 (run signoff 6)
     - Release 1.1 (run signoff 8)
   * - Clock tree
     - 7.909
     - 4.942
   * - Registers
     - 7.801
     - 7.857
   * - Combinational logic, with repair and port buffers
     - 4.663
     - 4.669
   * - Hold buffers
     - 0.451
     - 0.141
   * - ``scan_en`` tree (leakage only, static in functional mode)
     - 0.004
     - 0.001
   * - SRAMs, Liberty
     - 14.207
     - 14.210
   * - SRAMs, the requirements' estimate
     - 10.500
     - 10.500
   * - Total (sign-off figure)
     - 45.535
     - 42.320
   * - Total with the SRAMs at the estimate alone
     - 31.328
     - 28.110

Release 1.1 takes 3.22 mW less than release 1.0 at TT. The clock tree gives
2.97 mW of it, since a leaf buffer now drives up to 20 registers (495 leaves in
place of 1,193), and the hold buffers 0.31 mW.

The requirements allow 2% static IR drop per rail. The block's drop and the
engine's grid drop add, so the two share the 2%, and the block's grid was sized to
take at most 1% of it. Run signoff 8 measured 0.70% (4.93 mV of 0.70 V) on ``VDD``
and 0.63% (4.40 mV) on ``VSS`` at 42.3 mW. The analysis feeds each rail at ideal
supplies over all of the block's M9 straps, since the engine's bump positions are
not known here. The engine's grid must therefore keep its drop to the straps
within the remaining 1.3% on ``VDD`` and 1.4% on ``VSS``, and a feed through fewer
or distant points will raise the block's share. Both worst points lie under the
clock-gate drivers at the trunk's end (``clk_gates_12`` and ``clk_gates_1``, near
``x = 135`` um at the south edge). Release 1.0's drop was 0.96%, at the end of a rail
beside the zone map's halo, under a cluster of the register tree's buffers. The M9
pattern itself moved that figure by only 0.1 mV on the same database (run record M9
straps across a seam).

Hand-off set
------------

``make handoff``, run after ``make signoff``, gathers the hand-off set of the
current block (release 1.5, the ECO 3 block) into ``build/eco3/handoff``, and
``HANDOFF_BLOCK=eco2`` or ``base`` gathers release 1.4's or release 1.3's in
``build/eco2/handoff`` or ``build/czc/handoff``. It fails on a file that is missing,
empty or older than the final database, and writes ``MANIFEST.txt`` with the commit
of the checkout (marked ``dirty`` where it had local changes), the time the final
database was written, and each file's sha256 and writer.

.. list-table::
   :header-rows: 1

   * - File
     - Step of the top's flow
   * - ``czc.lef``
     - placing the copies
   * - ``czc_ss_late.lib``, ``czc_tt_late.lib``, ``czc_ff_late.lib``,
       ``czc_ss_early.lib``, ``czc_tt_early.lib``, ``czc_ff_early.lib``
     - top synthesis, placement, clock tree and sign-off on models
   * - ``czc.v``, ``czc.spef``
     - flat top timing, with ``read_spef -path`` for each instance
   * - ``czc_func.sdc``, ``czc_shift.sdc``
     - the block's constraints in each mode, for flat top timing
   * - ``czc.gds``
     - layout merge
   * - ``MANIFEST.txt``
     - checking the files

The two SDC files are ``write_sdc`` output of the block's constraints at SS. The
port budgets in them are delays from one reference register's clock pin per clock,
whose arrival stands for the mean, so they read without any outside Tcl. Each file
names its own reference pins in the ``-reference_pin`` option of its port delays,
and the two modes may use different registers.

Reading the views
-----------------

Each corner has a late and an early model, and both already contain the block's
own 5% on-chip variation (10% on the SRAMs). Load one corner per scene, with the
late model as the max library and the early model as the min library, and set the
derate on the CZC instances to 1.0 so that the block's variation is not counted
twice. In OpenSTA, with the engine's libraries in the lists:

::

    define_scene ss -liberty_min {... czc_ss_early.lib} -liberty_max {... czc_ss_late.lib}
    set_timing_derate -early 1.0 -cell_delay [get_cells u_czc*]
    set_timing_derate -late 1.0 -cell_delay [get_cells u_czc*]

A tool that takes one library per analysis can time setup on the late model and
hold on the early one. The clock-to-output arcs come from the late analysis in the
late model and from the early analysis in the early model. The input setup and hold
values are the same in both, and each compares a late data path against an early
clock or the reverse.

In the models the port timing counts from the clock at the block's pin, and the
block's clock latency is inside the arcs (the models carry the tree's insertion at
``clk`` and ``hclk``).
A top with propagated clocks therefore adds no latency for the block.

The setup and hold values are scalars that keep the input slew they were written
with:

- At ``chain_in_*``, the slew of a twin's ``chain_out_*`` into both pins.
- At every other input and at ``clk`` and ``hclk``, the slew of
  ``BUFx4_ASAP7_75t_L`` into the pin.

The top should drive with a comparable cell. The outputs' arcs are tables over the
load, so the loads at the top apply.

``rst_n`` has a setup arc only. Its value is the path delay plus setup time, as the
block's ``set_max_delay 1000 -ignore_clock_latency`` bound reads it, so it matches
that bound at the top (153.35 ps rising and 176.97 ps falling at SS). Under an
ordinary setup check against ``clk`` it is pessimistic by the insertion delay.
``scan_en``, ``scan_mode`` and ``ahb_htrans[0]`` have no arcs at all, the first two
because each mode holds them by case analysis and the last because only
``HTRANS[1]`` is decoded.

``make model-check`` compares the models with flat timing at each port bit, in
setup and hold, under ``tests/handoff/czc_top.sdc`` at SS, TT and FF, and fails
above 10 ps. It passed at all three corners.

.. list-table:: Model against flat timing (ps)
   :header-rows: 1

   * - Corner
     - Largest difference
     - Largest on any other port
     - Largest on the scan ports
   * - SS
     - 9.66 (``pix_in_valid`` setup)
     - 3.32 (``chain_in_angle[6]`` setup)
     - 1.41
   * - TT
     - 8.09 (``pix_in_valid`` setup)
     - 2.64 (``ahb_hwdata[10]`` setup)
     - 1.64
   * - FF
     - 7.46 (``pix_in_valid`` setup)
     - 2.26 (``ahb_hwdata[10]`` setup)
     - 2.17

``pix_in_valid`` and ``pix_in_sor`` each reach their first buffer over a long wire
inside the block (15.6 and 13.9 fF in the SPEF, against 11.8 and 12.4 fF in release
1.0). The top counts its driver into the whole net as well, so the models are
pessimistic for setup there (up to 9.66 ps, at SS) and optimistic for hold by up to
7.15 ps. That is the largest difference at every corner, within 0.34 ps of the
check's 10 ps at SS, and larger than release 1.0's 7.33 ps because the
``pix_in_valid`` net came out 3.8 fF longer in this layout. A top with little hold
margin on these two inputs should time them flat.

Scan shift
----------

The block has eight scan chains, stitched by the flow. In run signoff 8 they were:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0 to 6
     - ``clk``
     - 1,421 each
     - inverted
   * - 7
     - ``hclk``
     - 714
     - not inverted

No shift-mode models are written. With ``scan_en`` = 1, OpenSTA leaves the
registers behind the clock gates unclocked, so a shift model would have the same
holes. The functional models serve for shift as well, because the scan ports' arcs
are the same in both modes. The kit's setup and hold at ``SI`` come out the same
for either value of ``SE``, ``scan_out`` comes from the last flop's ``QN``, and the
delay of the clock path through a gate does not depend on ``SE``. The functional
models matched flat timing within 2.2 ps on the scan ports (see Reading the views).
The top times shift with the functional models and its own shift constraints (both
clocks at 100 MHz, ``scan_en`` and ``scan_mode`` held at 1).

With ``scan_mode`` = 1, ``rst_n`` bypasses the synchronizer and reaches the
registers and ``pix_in_ready`` and ``pix_out_valid`` combinationally. The models
have none of these arcs, so the top must hold ``rst_n`` static through shift, or
keep it within the block's shift budgets (4 ns max and 0 min from the mean clock
arrival). Because no mode times ``scan_en`` or ``scan_mode`` themselves, they should
change only while the clocks are stopped, or the top times the change flat.

Release 1.3 against release 1.1
-------------------------------

Release 1.3 (run signoff 14) keeps release 1.1's pins, outline and LEF abstract
byte for byte, so the placement of the copies, the pins and the supply
connections below hold unchanged. The figures that a top's flow reads from the
views moved with the new layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - ``clk`` insertion and skew at SS
     - 279.7 and 62.2 ps
     - 295.7 and 77.2 ps
   * - Hold slack at FF inside the block
     - +5.9 ps
     - +1.2 ps
   * - Chain timing, models against flat timing of a pair
     - within 1.9 ps
     - within 3.1 ps
   * - Every port, models against flat timing
     - within 9.7 ps
     - within 8.4 ps
   * - Sign-off power at TT
     - 42.318 mW
     - 42.746 mW
   * - Static IR drop of the block, worst rail
     - 0.70%
     - 0.68%

With only 1.2 ps of hold slack at FF inside the block, a top must time hold
across the boundary on the final views, since flat timing has read it 4 to 6 ps
worse than the block alone.

Spare cells
-----------

The block holds 48 spare modules for a later change in the metal layers
(specification, Spare cells). Each module is named ``spare_NN`` and holds two scan
flops (``spare_NN_flop0``, ``spare_NN_flop1``, ``SDFHx1``), two ``INVx2``, two
``NAND2x1``, two ``NOR2x1``, an ``AO21x1``, an ``AO22x1``, an ``XOR2x1``, a ``BUFx4f``
and a ``TIELOx1`` and ``TIEHIx1`` (``spare_NN_low``, ``spare_NN_high``), all LVT.
Every gate input and both flops' ``D`` are on the module's tie net
``spare_NN_tie``, and the gate outputs are open. Gates, ties and tie nets are
``dont_touch``. The flops are clocked and in the scan chains like any other
register, in the order that placement gave the chains, so a module's two flops
are neighbours in a chain only in some modules (the specification's Spare cells
lists them). Their ``QN`` feeds only the next scan input, so a flop that is put
to use keeps its chain. The tie cells, the open
outputs and the tied inputs are what the netlist and LVS show of them, and none
of them reaches a port.

A module serves the registers of one unit on one clock, and its flops are sinks of
that clock's ungated root. The table gives each module's centre on the final
layout of run signoff 14, the release run, in um from the die's southwest corner
(run signoff 12's final layout had the same centres).
The spare stage writes the same list with the modules' first places to
``reports/spares.txt``.

.. list-table::
   :header-rows: 1

   * - Module
     - Unit
     - Clock
     - Centre x (um)
     - Centre y (um)
   * - ``spare_00``
     - top level
     - ``clk``
     - 60.9
     - 51.2
   * - ``spare_01``
     - top level
     - ``clk``
     - 41.4
     - 81.6
   * - ``spare_02``
     - top level
     - ``clk``
     - 49.6
     - 111.1
   * - ``spare_03``
     - top level
     - ``clk``
     - 127.7
     - 15.5
   * - ``spare_04``
     - top level
     - ``clk``
     - 135.9
     - 70.1
   * - ``spare_05``
     - top level
     - ``clk``
     - 137.3
     - 38.9
   * - ``spare_06``
     - top level
     - ``clk``
     - 151.6
     - 12.0
   * - ``spare_07``
     - top level
     - ``clk``
     - 138.2
     - 108.1
   * - ``spare_08``
     - top level
     - ``clk``
     - 202.4
     - 30.0
   * - ``spare_09``
     - top level
     - ``hclk``
     - 53.3
     - 46.9
   * - ``spare_10``
     - top level
     - ``hclk``
     - 49.6
     - 95.3
   * - ``spare_11``
     - ``u_command``
     - ``clk``
     - 54.7
     - 38.3
   * - ``spare_12``
     - ``u_command``
     - ``clk``
     - 77.5
     - 33.7
   * - ``spare_13``
     - ``u_fabric``
     - ``hclk``
     - 51.2
     - 45.9
   * - ``spare_14``
     - ``u_fabric``
     - ``hclk``
     - 49.0
     - 92.8
   * - ``spare_15``
     - ``u_gain_apply``
     - ``clk``
     - 181.3
     - 16.4
   * - ``spare_16``
     - ``u_gain_apply``
     - ``clk``
     - 203.7
     - 37.3
   * - ``spare_17``
     - ``u_gain_builder``
     - ``clk``
     - 52.5
     - 24.8
   * - ``spare_18``
     - ``u_gain_builder``
     - ``clk``
     - 56.8
     - 5.2
   * - ``spare_19``
     - ``u_gain_builder``
     - ``clk``
     - 83.3
     - 11.8
   * - ``spare_20``
     - ``u_gain_builder``
     - ``clk``
     - 101.2
     - 26.5
   * - ``spare_21``
     - ``u_gain_interp``
     - ``clk``
     - 165.4
     - 9.3
   * - ``spare_22``
     - ``u_gain_interp``
     - ``clk``
     - 156.9
     - 21.6
   * - ``spare_23``
     - ``u_kernel_unit``
     - ``clk``
     - 118.4
     - 61.4
   * - ``spare_24``
     - ``u_kernel_unit``
     - ``clk``
     - 154.9
     - 69.1
   * - ``spare_25``
     - ``u_kernel_unit``
     - ``clk``
     - 137.5
     - 58.9
   * - ``spare_26``
     - ``u_kernel_unit``
     - ``clk``
     - 149.4
     - 87.2
   * - ``spare_27``
     - ``u_kernel_unit``
     - ``clk``
     - 147.5
     - 101.2
   * - ``spare_28``
     - ``u_kernel_unit``
     - ``clk``
     - 155.0
     - 111.4
   * - ``spare_29``
     - ``u_line_buffers``
     - ``clk``
     - 236.2
     - 60.7
   * - ``spare_30``
     - ``u_line_buffers``
     - ``clk``
     - 240.9
     - 89.5
   * - ``spare_31``
     - ``u_line_buffers``
     - ``clk``
     - 246.4
     - 106.1
   * - ``spare_32``
     - ``u_mult_array``
     - ``clk``
     - 152.6
     - 40.5
   * - ``spare_33``
     - ``u_mult_array``
     - ``clk``
     - 183.1
     - 54.8
   * - ``spare_34``
     - ``u_mult_array``
     - ``clk``
     - 201.8
     - 65.4
   * - ``spare_35``
     - ``u_mult_array``
     - ``clk``
     - 177.9
     - 81.9
   * - ``spare_36``
     - ``u_mult_array``
     - ``clk``
     - 203.8
     - 91.4
   * - ``spare_37``
     - ``u_mult_array``
     - ``clk``
     - 169.9
     - 101.0
   * - ``spare_38``
     - ``u_mult_array``
     - ``clk``
     - 189.1
     - 116.0
   * - ``spare_39``
     - ``u_output_fifo``
     - ``clk``
     - 200.4
     - 7.8
   * - ``spare_40``
     - ``u_output_fifo``
     - ``clk``
     - 206.0
     - 20.3
   * - ``spare_41``
     - ``u_pixel_input``
     - ``clk``
     - 116.7
     - 31.5
   * - ``spare_42``
     - ``u_pixel_input``
     - ``clk``
     - 131.9
     - 37.4
   * - ``spare_43``
     - ``u_window``
     - ``clk``
     - 190.3
     - 55.3
   * - ``spare_44``
     - ``u_window``
     - ``clk``
     - 208.9
     - 91.1
   * - ``spare_45``
     - ``u_zone_unit``
     - ``clk``
     - 107.8
     - 52.8
   * - ``spare_46``
     - ``u_zone_unit``
     - ``clk``
     - 55.5
     - 71.5
   * - ``spare_47``
     - ``u_zone_unit``
     - ``clk``
     - 55.9
     - 107.3

ECO 2 (release 1.4) uses twelve cells of three modules: ``spare_12_flop0``,
``spare_12_inv0``, ``spare_12_inv1``, ``spare_12_ao22`` and ``spare_12_nor0`` hold
the sticky bit on ``clk``; ``spare_13_flop0``, ``spare_13_flop1``, ``spare_13_inv0``
and ``spare_13_inv1`` its synchronizer on ``hclk``, and ``spare_13_ao21`` and
``spare_13_ao22`` the read-data bits; ``spare_41_buf`` drives the pixel input's
frame flag to ``spare_12``. The specification's ECO 2 section gives every
connection. Every other module is whole, so 45 modules are left, and the three
that ECO 2 took from keep these cells:

.. list-table::
   :header-rows: 1

   * - Module
     - Unit and clock
     - Cells left
   * - ``spare_12``
     - ``u_command``, ``clk``
     - ``flop1``, ``nand0``, ``nand1``, ``nor1``, ``ao21``, ``xor``, ``buf``, both ties
   * - ``spare_13``
     - ``u_fabric``, ``hclk``
     - ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``xor``, ``buf``, both ties
   * - ``spare_41``
     - ``u_pixel_input``, ``clk``
     - every cell but ``buf``

ECO 3 (release 1.5) uses ``spare_20_nor0`` and ``spare_20_nor1`` (``u_gain_builder``,
``clk``), ``spare_41_nor0`` and ``spare_41_nor1``, and moves one gate input onto
``spare_13_tie``, so ``spare_13_low`` drives a functional pin. The specification's
ECO 3 section gives every connection. After both ECOs 44 modules are whole, and
``spare_20`` keeps every cell but ``nor0`` and ``nor1``, ``spare_41`` every cell but
``buf``, ``nor0`` and ``nor1``.

The command unit keeps a whole module (``spare_11``) and the fabric on ``hclk``
keeps ``spare_14`` and the top level's ``spare_09`` and ``spare_10``, so a change of
the flag's size can still be made there.


Earlier releases
----------------

Each release's hand-off set is written from its own layout, and sets of different
releases must not be mixed.

Release 1.0's hand-off set
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 (commit 241a1c7, run signoff 6) has the same RTL, pins, outline and
port budgets, but every view was written from another layout, so its set must not
be mixed with release 1.1's. The differences that a top sees:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (run signoff 6)
     - Release 1.1 (run signoff 8)
   * - M9 ``VDD`` straps (LEF pins)
     - 24, first at ``x = 9.48`` um
     - 25, first at ``x = 6.20`` um
   * - M9 ``VSS`` straps (LEF pins)
     - 25, first at ``x = 6.28`` um
     - 25, first at ``x = 3.00`` um
   * - ``VDD`` M9 pitch across a seam
     - 21.6 um
     - 10.8 um
   * - ``clk`` insertion in the models at SS, late, rise / fall (``max_clock_tree_path``)
     - 297.1 / 319.9 ps
     - 296.2 / 316.5 ps
   * - ``clk`` insertion in the models at SS, early (``min_clock_tree_path``)
     - 198.7 / 213.3 ps
     - 197.1 / 212.3 ps
   * - ``hclk`` insertion in the models at SS, late
     - 142.2 / 152.0 ps
     - 148.6 / 158.8 ps
   * - ``rst_n`` setup at SS, rise / fall
     - 163.35 / 182.61 ps
     - 153.35 / 176.97 ps
   * - Port arcs, late models
     - 322 a model
     - the same 322 arcs with new values: setup and hold up to 67 ps apart at SS
       (40 ps at FF), clock-to-output tables up to 122 ps (53 ps)
   * - Mean ``clk`` arrival at SS, which the port budgets count from
     - 255.4 ps
     - 257.8 ps
   * - Sign-off power at TT
     - 45.53 mW
     - 42.32 mW
   * - Static IR drop, worst rail
     - 0.96% (``VSS``)
     - 0.70% (``VDD``)

The GDS, the netlist and the SPEF differ as well, since the layout was built
again from the power grid on.

Release 1.2's hand-off set
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 (commit a4a1b38) is release 1.1's layout with the angle range flag
added on its routed database as ECO 1. Its registers are those of the interface
description, and its hand-off set is built from its own commit, as the release
notes describe. Against release 1.1's set (run eco1 1):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 against release 1.1
   * - Ports, pins, pin order, outline, abstract LEF
     - unchanged, held by release 1.2's frozen check, the LEF byte for byte
   * - Port budgets and constraints
     - unchanged
   * - Liberty models
     - written again from release 1.2's database. At SS the setup of
       ``ahb_hwdata[0]``, ``[1]`` and ``[5]`` grew by up to 179 ps and of
       ``ahb_haddr`` by up to 74 ps, and ``ahb_hrdata[1]`` and ``[5]`` leave up to
       52 ps later. The run record gives the rest. Every port still meets its
       budget.
   * - Scan chains
     - chains 1 and 2 hold 1,422 flops, chain 7 holds 716
   * - GDS, netlist, SPEF
     - 191 cells added, 50 removed, 501 nets routed again, no release 1.1 cell
       moved

Known limitations
-----------------

- Setup slack at SS is +18.1 ps in run signoff 9, against +40.5 ps in release
  1.0, on a ``u_zone_unit`` path. The fitted wire estimate no longer over-repairs
  setup before routing, so the ECO stage repairs the last paths on extracted wires
  to its 10 ps margin (-6.4 ps before it, against +30.8 ps in release 1.0).
- SRAM timing rests on the SRAMs' typical-only timing views, so each path through
  an SRAM is an estimate at SS and FF, with a 10% derate.
- The IR-drop figure is for a feed over all of the block's M9 straps, not from the
  engine's bumps.
- ``TAPS`` = 6 and 12 only elaborate and synthesize. Neither is laid out or run in
  the testbench. At ``TAPS`` = 12 a kernel is 324 bits and spans two kernel-store
  macros, but the command unit accepts kernel-store addresses 0 to 63 only and
  passes six address bits, so every host write and read reaches the lower macro.
  The upper macro holds kernel bits 323:256 (the top five bits of blue tap 4 and
  blue taps 5 to 11), which the host can neither load nor read back.
- The models are up to 9.66 ps pessimistic for setup and 7.15 ps optimistic for
  hold at ``pix_in_valid`` and ``pix_in_sor``.
- The views are characterized at the input slews given above. A much slower or
  faster driver moves the setup and hold values.
- ``czc.gds`` holds the five SRAM macros as empty cells, since the kit has no layout
  for them.
- No shift-mode models are written, and ``scan_en`` and ``scan_mode`` are not timed
  as signals in either mode.
- ``MANIFEST.txt`` records the checkout at hand-off time, which need not be the
  commit that the database was built from.
