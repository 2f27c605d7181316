Cell growth after placement
===========================

Run signoff 4 (commit 30194e3) placed 51,343 cells and signed off with 63,965, not
counting fill, taps and SRAMs. That is 12,622 cells or 24.6% more, and 1,128 um2 of
the final 9,059 um2 of cell area. We read its placed database (``3_3_detail``) and
its final one (``6_final``) with ``make growth``. The script classes every cell of
the final database that the placed one does not have by the step that named it,
and checks that its connections agree: a clock buffer must come from ``clk`` or
``hclk`` and drive only clock pins, a hold buffer must sit on a data path, and so
on. Hold buffers are sorted by the endpoints that their output reaches through
logic. The run fails when a cell falls in no class, or when the classes do not add
up to the change in cells and in instances (``make growth-fault`` renames one hold
buffer and sees it fail).

.. list-table::
   :header-rows: 1

   * - Class
     - Kind
     - Cells
   * - clock tree
     - trunk, roots, CTS buffers, gate drivers, branch pads, SRAM clock buffers
     - 2 + 3 + 1,512 + 31 + 44 + 5 = 1,597
   * - ``scan_en`` tree
     - tree buffers
     - 1,114
   * - hold repair
     - SRAM inputs
     - 390
   * -
     - scan inputs (SI)
     - 7,287
   * -
     - other data pins
     - 1,024
   * -
     - more than one group (1,204 of them data and SI)
     - 1,403
   * - setup repair
     - new buffers, gate clones
     - 6 + 1 = 7
   * - slew and capacitance repair
     - ``repair_design`` buffers, ECO slew buffer
     - 26 + 1 = 27
   * - removed
     - the placement's ``scan_en`` buffer chain, replaced by the tree
     - -227
   * - net change
     -
     - +12,622

No port buffers, tie cells or taps were added after placement. The final stage adds
409,927 fill cells, which the table leaves out. 61 cells kept their names with
another master (53 Vt swaps, 29 of them in the tree stage where the clock gates move
to SLVT, and 8 size changes), so resizing added no cells.

Hold buffers
------------

Hold repair made 10,104 of the 12,849 new cells, all of them ``BUFx2_ASAP7_75t_L``,
so it is the class to reduce. Three stages repair hold:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wires
     - Margin (ps)
     - Hold WNS before (ps)
     - Endpoints under margin
     - Cells added
   * - clock tree repair
     - placement estimate
     - 8
     - -26.2
     - 4,214
     - 5,079
   * - global route
     - global route estimate
     - 16
     - +3.0
     - 5,357
     - 4,775
   * - ECO
     - extracted
     - 8
     - -1.0
     - 257
     - 250

The ECO log reports 221 inserted hold buffers, but the database gains 250 cells
named ``hold*`` in that stage. The resizer's count starts again from zero each time
it backs a buffer out, so the log leaves out the buffers kept before the last
back-out, here 29. Run signoff 6 shows it on its own ECO stage (5 reported, 6
added), which ``delay_cells.rst`` traces.

Scan links make most of the count. 8,610 hold cells (7,287 on SI pins alone and
1,323 shared with other endpoints) sit on the links between scan flops. The chains
are stitched by location after global placement, before the clock tree exists, so
39% of the links join two flops behind different clock gates. On such a link the
two clock paths part near the trunk, and after CRPR the capture clock still arrives
15.6 ps later than the launch clock on average at FF. Two flops on one leaf buffer
see 0.1 ps. A link's data path is only the flop's clock-to-output and a wire, about
31 ps at FF, against 4.8 ps of SI hold time, 8 ps of uncertainty and the repair
margin. Before hold repair, 3,532 of the 3,575 SI pins under the 8 ps margin were on
links across clock gates. The 5% derate on the unshared clock path makes most of
that gap, since only 471 of those pins are under the margin when timed without
derates. On the final database:

.. list-table::
   :header-rows: 1

   * - SI link
     - Links
     - Links with hold cells
     - Hold cells
   * - across clock gates
     - 4,171
     - 4,064
     - 7,141
   * - one clock gate, two leaf buffers
     - 2,113
     - 1,123
     - 1,135
   * - one leaf buffer
     - 4,375
     - 321
     - 322
   * - from a ``scan_in`` port
     - 8
     - 4
     - 12

The margin at global route adds the rest. That stage began with no hold violation
(+3.0 ps at FF) and added 4,775 cells to reach 16 ps, since the extracted routing
had come out about 13 ps worse than the estimate in earlier runs. It did so again
here (+13.0 ps after the stage, -1.0 ps extracted after detailed routing). The cells
overshoot, though. At the SI pins that hold chains drive, the final FF hold slack
averages 21.8 ps. Taking 18 ps for a ``BUFx2`` at FF and 33 ps at SS, 1,234 chain
cells could go while every pin that the chains drive keeps 8 ps at both corners.

The kit's delay cells are not used, although the repair stages free them for hold
repair. The kit copy marks the smallest cells ``dont_use`` in the Liberty itself,
and ``unset_dont_use`` does not override that attribute, so the resizer never sees
the ``HB*xp67`` cells. A session on this run's tree database lists none of them
among the buffers after ``unset_dont_use`` and prints::

   BUFx2_ASAP7_75t_L is the buffer chosen for hold fixing

In a trial of the clock tree repair stage on this run's tree database, with the
``HB*xp67`` cells left unmarked in a copy of the kit's Liberty and barred by
``set_dont_use`` instead, the resizer chose ``HB4xp67_ASAP7_75t_L`` (about 40 ps at
FF against 20 ps for a ``BUFx2``). Hold repair then added 3,978 cells in place of
5,079 and reached the same hold slack (+12.4 ps at SS, +7.7 ps at FF), but cell
area grew to 8,723.2 um2 from 8,687.5 um2, since each delay cell is 40% larger.

SRAM inputs take 390 cells, 4% of the hold cells. Their hold time is 50 ps in the
typical SRAM view, but the SRAM clocks run 16 to 27 ps ahead of the registers' mean
at SS (the tree stage's branch report), and only 34 SRAM pins have a hold chain of
their own.

Options
-------

These estimates rest on the analysis above. Only the delay-cell change was tried,
and only in the clock tree repair stage. The savings do not add up: each one
shrinks the base of the others.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells saved (estimate)
     - Cost
   * - Stitch the chains by clock gate, then by location, so that a chain crosses
       between gates a few dozen times in place of 4,171
     - about 6,200 (the 4,171 links would carry about 950 cells at the rate of the
       links within one gate)
     - ``scan_stitch.tcl``, chain lengths and link wire to check again
   * - Global route hold margin 8 ps in place of 16, leaving the rest to the ECO on
       extracted wires
     - up to about 1,200
     - more hold cells left to the ECO stage, where only new cells move, and a
       larger reroute
   * - Delay cells that hold repair can use (the kit copy leaves ``HB*xp67``
       unmarked and the stages bar them by command)
     - about 22% of the hold cells that remain (1,101 in the trial stage)
     - more cell area, +35.7 um2 (0.4%) in the trial stage

No full run was made with any of these changes. The link and slack figures come
from one-off timing sessions on this run's tree and final databases (placement
estimate for the tree stage, the final SPEF for the final one), one corner a
session.

Reduction made
--------------

Of the three options, stitching by clock gate was made, since it removes the cause
of the largest class and touches only the stitching stage. Within each chain's
stripe the registers of one clock gate (or of the ungated root) are now linked
before the next gate's, and each group is walked as before. On run signoff 4's
placement this left 75 links between clock gates in place of 4,171, for 27.0 mm of
link wire in place of 16.8 mm. All eight chains still flush in the scan shift
simulation. Run signoff 5 (commit 5688627) made it in a whole run. ``make growth``
read its placed and final databases:

.. list-table::
   :header-rows: 1

   * - Class
     - Run signoff 4
     - Run signoff 5
   * - cells as placed
     - 51,343
     - 51,191
   * - clock tree
     - 1,597
     - 1,593
   * - ``scan_en`` tree
     - 1,114
     - 1,108
   * - hold repair, SRAM inputs
     - 390
     - 714
   * - hold repair, scan inputs (SI)
     - 7,287
     - 2,342
   * - hold repair, other data pins
     - 1,024
     - 1,521
   * - hold repair, more than one group
     - 1,403
     - 819
   * - setup, slew and capacitance repair
     - 34
     - 55
   * - removed (the placement's ``scan_en`` chain)
     - -227
     - -231
   * - final cells
     - 63,965
     - 59,112
   * - growth after placement
     - +12,622 (24.6%)
     - +7,921 (15.5%)

Hold cells fell from 10,104 to 5,396. The SRAM inputs and other data pins took
more than before. Run signoff 5's tree has more skew at its detailed route (60.3 ps
at SS, against 47.3 ps at the tree stage's estimate in run signoff 4), and the new
placement moved some SRAM-side logic, so more data paths needed hold cells.

The other two options stay open, with the figures above: the global route's 16 ps
hold margin (up to about 1,200 cells, with more hold work left to the ECO on
extracted wires) and delay cells that hold repair can use (about a fifth of the
remaining hold cells, for about 0.4% more cell area). The repair stages no longer
free the delay cells by command, since the kit copy's Liberty overrode that. A
routed trial on run signoff 6's tree database (``delay_cells.rst``) then found that
the delay cells route clean and save power but add cell area, so the flow keeps
``BUFx2``. Hold cells are now 9% of the final cells, and the clock and ``scan_en``
trees another 4.6%.

Release 1.1
-----------

Release 1.1 keeps the netlist, the pins and the outline, and changes how the trees
and hold repair are built. Run signoff 8 (``make signoff`` at commit dbc1171) built
it from the floorplan on, on the synthesized netlist of the frozen RTL, and its
``make growth`` read the placed and final databases. Run signoff 7 (commit 1c51a2f)
had the same flow before the leaf upsizing and the trunk rule's single width. Every
added cell again fell in a class, and every hold cell is still a ``BUFx2``. The
release run of release 1.1 (run signoff 10, commit 03af090) gave run signoff 8's
classes exactly: the ECO stage's one upsized clock leaf adds no cell.

.. list-table::
   :header-rows: 1

   * - Class
     - Run signoff 6 (release 1.0)
     - Run signoff 7
     - Run signoff 8
   * - cells as placed
     - 51,191
     - 51,193
     - 51,193
   * - clock tree
     - 1,593
     - 851
     - 852
   * - ``scan_en`` tree
     - 1,108
     - 171
     - 171
   * - hold repair, SRAM inputs
     - 714
     - 158
     - 174
   * - hold repair, scan inputs (SI)
     - 2,342
     - 265
     - 264
   * - hold repair, other data pins
     - 1,521
     - 931
     - 952
   * - hold repair, more than one group
     - 819
     - 54
     - 36
   * - hold repair, all
     - 5,396
     - 1,408
     - 1,426
   * - setup, slew and capacitance repair
     - 55
     - 70
     - 76
   * - removed (the placement's ``scan_en`` chain)
     - -231
     - -229
     - -229
   * - final cells
     - 59,112
     - 53,464
     - 53,489
   * - growth after placement
     - +7,921 (15.5%)
     - +2,271 (4.4%)
     - +2,296 (4.5%)

Hold cells fell from 5,396 to 1,426 (2.7% of the final cells, against 9.1%), below
half of release 1.0's, and the final cells from 59,112 to 53,489. The growth after
placement fell from 15.5% to 4.5%. By stage:

.. list-table:: Hold repair by stage
   :header-rows: 1

   * - Stage
     - Hold margin (ps), 1.0 / 1.1
     - Endpoints under the margin, run signoff 6 / 8
     - Hold cells added, run signoff 6 / 8
   * - clock tree repair
     - 8 / 8
     - 814 / 601
     - 1,327 / 647
   * - global route
     - 16 / 10
     - 3,948 / 673
     - 4,063 / 677
   * - ECO
     - 8 / 8
     - 7 / 111
     - 6 / 102

The ECO log reports 26 inserted hold buffers and the database gains 102, the
resizer's count having restarted on its back-outs (the ECO stage now prints the
database's count).

Hold margin. The global route stage repaired hold to 16 ps in release 1.0, since
extraction had come out about 13 ps worse than its estimate. With each layer's and
via's values set to what the routed wires extract with (run record Wire estimate
against extraction), it repairs to 10 ps. It found 673 endpoints under that margin
in place of 3,948 and added 677 cells in place of 4,063. Part of that work now
falls to the ECO stage on extracted wires, which added 102 cells in place of 6
(hold at FF +0.4 ps before it, against +4.5 ps), as the options above expected.
The margin is the largest single cause: the two routing stages together added 779
cells in place of 4,069.

SRAM target. The SRAM clocks now arrive 25.5 to 40.0 ps ahead of the registers'
mean at SS on the final database (15.4 to 28.5 ps at FF), where release 1.0's
arrived 2.1 to 9.6 ps ahead. Hold cells on paths that reach only SRAM inputs fell
from 714 to 174, cells shared between SRAM and other inputs from 429 to 13, and
SRAM pins driven by a hold cell of their own from 156 to 12. We take the 174 that
remain to come from FF, where the SRAM clocks are only 15.4 to 28.5 ps ahead while
the typical-only views keep the 50 ps input hold time at every corner. Their paths
were not read one by one, so that reason is not checked.

Skew. The leaf clusters and the BUFx4f pads in 15 ps steps narrowed the registers'
spread at the tree stage from 62.7 ps to 31.5 ps (branch report of the tree stage,
SS, estimated wires). Hold cells on scan inputs fell from 2,342 to 264 and those on
more than one group from 819 to 36. The cells on other data pins fell less, from
1,521 to 952. The clock report's skew on the final database (62.5 ps at SS, against
59.7 ps) spans the SRAM clock pins as well, which the target now places ahead of the
registers, so it no longer shows the registers' spread.

``scan_en`` tree. The tree is built from leaves of up to 80 loads on BUFx8 and
levels of 12 and 6 (specification, Scan enable tree). On this placement the tree
stage built 3 + 13 + 155 buffers, 171 in place of 1,108, and slew repair added 5
cells on it in place of 1.

Clock tree. The clock trees took 852 cells in place of 1,593: 732 CTS buffers in
place of 1,508, with 495 leaves of up to 20 registers, 69 branch pads in place of
42, 35 gate drivers and buffers along their wires in place of 33, and 11 SRAM clock
buffers on branches of their own in place of 5. The leaf upsizing of the tree stage
(151 steps on this placement) changes masters, not the count, so runs signoff 7 and
8 differ by one pad.

Setup, slew and capacitance repair rose from 55 to 76 cells. The delay cells stay
unused (run record Delay cells and the ECO stage's hold count).
