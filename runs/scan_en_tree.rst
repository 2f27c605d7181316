scan_en tree
============

Release 1.0 built the ``scan_en`` tree from groups of at most 20 loads on BUFx4f,
and 8 to a group above them. Its split halved each box until a group fitted, and
10,690 loads halve to 962 groups, so the leaves held about 11 loads each and the
tree took 1,108 buffers. The slowest leaf reached only 88.0 ps at SS. We derived
the leaf group and the level fanouts from the kit's 320 ps slew limit instead (the
specification, Clocks, scan and clock gating, Scan enable tree): leaves of at most
80 loads and 40 um of box half-perimeter on BUFx8, then levels of 12 on BUFx8 and
of 6 on BUFx16f. Each split is now made in proportion to the groups that each side
needs, so the leaves come out nearly full.

Three trials began from release 1.0's detailed placement (``3_3_detail``, a copy of
release 1.0's build folder) at commit 5545558 and reran the tree stage alone.
Trial scan_en_1 grouped by count only (2 + 12 + 134 buffers). Two of its leaves
spread over boxes of 47 x 27 and 39 x 27 um in sparse register areas, and their far
loads saw 245.8 and 243.5 ps against 183.0 and 180.7 ps at the buffers. Trial
scan_en_2 added the 40 um bound (1 + 3 + 13 + 153 buffers, worst leaf 184.6 ps).
Trial scan_en_3 let the port buffer drive up to six branches, which removed the
single buffer at the top. It is the committed script, and its tree stage printed::

  scan_en tree: 231 buffers replaced by 3 + 13 + 153 buffers over 10690 loads

The figures below were read on each tree-stage database (``4_1_cts``) with the
placement estimate, in a session of our own that released ``scan_en`` and
``scan_mode`` from their case analysis, as the tree script does. The buffer counts
are the tree's own. Both trees also carry the port buffer and one repeater that
placement left on the root.

.. list-table:: ``scan_en`` tree, release 1.0 against trial scan_en_3
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Trial scan_en_3
   * - Leaf buffers
     - 962 (BUFx4f)
     - 153 (BUFx8)
   * - All buffers of the tree
     - 1,108
     - 169
   * - Loads per leaf, mean and most
     - 11.1 and 20
     - 69.9 and 80
   * - Worst slew at a leaf's loads, SS and FF
     - 88.0 and 50.6 ps
     - 184.6 and 119.9 ps
   * - Worst slew on the tree, SS and FF
     - 192.1 and 192.8 ps
     - 198.6 and 200.4 ps
   * - Largest net load, leaves and root, SS
     - 26.9 and 31.1 fF
     - 101.7 and 31.2 fF
   * - Insertion delay, port to the latest SE pin, SS and FF
     - 381.2 and 277.2 ps
     - 408.6 and 294.7 ps

The worst slew on either tree is on the root's long wire, at the input of a
level buffer (``scan_en_level2_1/A`` and ``scan_en_level1_2/A``), which the tree
stage's ``repair_design`` leaves below its 256 ps bar. The worst leaf nets load a
BUFx8 with about a third of its 368.6 fF limit. ``report_check_types -max_slew
-max_capacitance -violators`` listed nothing at SS on trial scan_en_3.

The shift constraints read into the same session, with ``scan_en`` released, give
the ``scan_en`` paths to ``clk`` registers and gates a setup slack of +5,379.7 ps at
SS and +5,562.9 ps at FF (10 ns period, 4 ns input budget), and a hold slack of
+118.2 ps at SS and +69.1 ps at FF. That is the room that the change between shift
and capture has, so the tree's 0.4 ns costs nothing there.

The repair stage ran on trial scan_en_3 (``make build/czc/4_2_repair.odb``) and was
compared with release 1.0's ``4_2_repair`` reports and log:

.. list-table:: Clock-tree repair stage (``4_2_repair``)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Trial scan_en_3
   * - Setup WNS, TNS at SS
     - +11.9 ps, 0
     - +11.9 ps, 0
   * - Hold at SS, FF
     - +25.3 ps, +8.0 ps
     - +26.9 ps, +8.0 ps
   * - Endpoints with hold violations before repair
     - 814
     - 819
   * - Hold buffers inserted
     - 1,327
     - 1,333
   * - Cells
     - 55,000
     - 54,067
   * - Buffers
     - 5,650
     - 4,717
   * - Cell area
     - 8,408.3 um2
     - 8,287.1 um2
   * - SLVT share
     - 2.95%
     - 3.00%

The repair stage has 933 fewer cells and 121.2 um2 less area. The six more hold
buffers and the 0.05 point higher SLVT share follow from the placement moving
around the new buffers, not from the tree's nets, which no mode times.

Routed wire. On release 1.0's leaves the extracted wire of the final database
(``6_final`` with its SPEF) was at or below the tree stage's estimate on 95% of
the 962 nets (median 0.76 times), and no net had more than 11% more total load.
The leaves of trial scan_en_3 at 184.6 ps would then stay near 205 ps, about 50 ps
below the repair's 256 ps and the ECO stage's 272 ps bar.

Not checked. No trial was routed, so the slew of the new tree on extracted wires
and what the ECO stage's ``repair_design`` and ``eco_slew`` buffers do with it are
estimates from release 1.0's correlation. With ``scan_en`` released, the shift constraints also put
its paths to the ``hclk`` chain's SE pins under the 1.0 ns bound between the
clocks, which its 4 ns input budget alone exceeds (-3,681.8 ps at SS on trial
scan_en_3, not read on release 1.0). No signed-off mode sees it, because both
modes hold ``scan_en`` constant. The functional constraints' 400 ps budget on ``scan_en`` at 1 GHz would
leave the gates' SE pins -14.7 ps at SS (release 1.0: +14.6 ps), which only matters
if ``scan_en`` is ever changed at speed, and no mode does.
