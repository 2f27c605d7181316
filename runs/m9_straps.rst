M9 straps across a seam
=======================

The M9 straps come in pairs, ``VSS`` and then ``VDD`` 3.2 um further east, each
1.6 um wide, at a 10.8 um pitch. The die is 270.000 um wide, exactly 25 pitches.
In release 1.0 the first ``VSS`` strap started at ``x = 6.28`` um, so the 25th
``VDD`` strap would have run from 268.68 to 270.28 um, past the core and the die
edge, and the grid generator left it out. Each copy therefore had 24 ``VDD`` straps,
and at every seam two ``VDD`` straps stood 21.6 um apart.

The pairs now start at ``x = 3.00`` um (offset 2.72 um from the core edge to the
first strap's centre in ``flow/pdn.tcl``). The last ``VDD`` strap ends at 267.00
um, 3.0 um inside the east edge, and a twin's first ``VSS`` strap follows 6.0 um
later, the same gap as between pairs inside the die. So each net has 25 straps and
the pattern runs on at exactly 10.8 um from copy to copy. The 6.0 um gap is well
above the 1.0 um that M9 needs between wide straps on long parallel runs. Widths,
layers, the M8 straps, the SRAM grid and the rails are unchanged, and the supply pins
stay on M8 and M9. The M9 pins follow the straps, so ``VDD`` now has 75 pin shapes
on M9 where it had 72.

Trial m9_1
----------

A copy of release 1.0's build folder (run signoff 6, commit 241a1c7) was rebuilt
with ``make THREADS=4 build/czc/3_2_stitch.odb`` at commit 88cbded. The stamps of
synthesis to the tap stage were unchanged, so only the stages from the power grid
to scan stitching ran. The grid stage's log equals release 1.0's but for the thread
count. Global placement's routability pass read slightly more congestion (final
weighted congestion 0.844 against 0.819), but every cell of the stitched database
stands where it stands in release 1.0's, and the slack is the same (WNS +25.4 ps).

``make check-floorplan`` on that database::

    ok   VDD has 25 M9 straps inside the die (25 in all), 25 planned
    ok   VDD M9 straps stand at 10.800 um, exactly 10.800 planned
    ok   VDD M9 runs on across a seam: last strap 265.400 + 10.800 um lands on the twin's first at 6.200 + 270.000
    ok   VSS has 25 M9 straps inside the die (25 in all), 25 planned
    ok   VSS M9 straps stand at 10.800 um, exactly 10.800 planned
    ok   VSS M9 runs on across a seam: last strap 262.200 + 10.800 um lands on the twin's first at 3.000 + 270.000
    ok   M9 straps of a copy and its twins stand at least 1.000 um apart, 6.000 um across the east seam
    check_floorplan: pass

The same check on release 1.0's stitched database fails on the two lines that the
missing strap breaks::

    FAIL VDD has 24 M9 straps inside the die (24 in all), 25 planned
    FAIL VDD M9 runs on across a seam: last strap 257.880 + 10.800 um lands on the twin's first at 9.480 + 270.000

``make check-floorplan-fault`` plants the old fault again in its copy (the
easternmost ``VDD`` strap is removed) and expects the first of those lines. It
passed on trial m9_1's database with ``FAIL VDD has 24 M9 straps inside the die
(24 in all), 25 planned`` among its failures.

Static IR drop
--------------

Release 1.0's figure is set by ``VSS``, which already had all 25 straps. From
``signoff run --only ir`` on a copy of release 1.0's build, which gave run signoff
6's figure again::

    drop/VDD  0.77386 % (at most 2), 5.42 mV at clkbuf_4_14_0_clk_registers_out (209.79, 51.03)
    drop/VSS  0.95586 % (at most 2), 6.69 mV at clkbuf_leaf_26_clk_registers_out (101.196, 36.72)

To measure the new grid without a full run, trial m9_2 took a copy of release 1.0's
final database and generated its power grid again (``pdngen -ripup`` and the grid
commands of ``flow/pdn.tcl``, in a script kept outside the repository). With the
old offset the new grid equalled the original shape for shape. With the new offset
only the M9 straps, their V8 vias and the M9 pins differed. The same IR check on
that copy, at the same 45.5 mW, gave 0.94% on ``VSS`` at the same point::

    drop/VDD  0.76171 % (at most 2), 5.33 mV at clkbuf_4_14_0_clk_registers_out (209.79, 51.03)
    drop/VSS  0.94114 % (at most 2), 6.59 mV at clkbuf_leaf_26_clk_registers_out (101.196, 36.72)

The trial's GDS is release 1.0's, and only the IR check ran on it. Release 1.1's
own figure comes from its full sign-off run and goes in the table below.

Why the drop rose from 0.80% to 0.96%
-------------------------------------

Both worst points sit at the end of a rail that is fed from one side only. The
zone map's halo ends at ``x = 100.06`` um, and the ``VSS`` M5 strap west of that
edge (``x = 98.58``) stops at the halo's south edge. The rails of the rows beside
the macro's south-east corner therefore start at the halo edge and meet their first
``VSS`` M5 strap 3.9 um further east, at ``x = 103.98``. Along the ``VSS`` rail at ``y = 36.72`` the drop rises
from 4.1 mV at that strap to 6.7 mV at the rail's end. The clock-tree builder put a
branch of the register tree exactly there: 14 clock buffers within 6.5 x 5.5 um
(two level-4 BUFx12f and twelve leaf BUFx8, 136 uW, about five times the mean
power density of the cells), six of them (52.8 uW) on the two rows that share that rail.
The ``VDD`` worst point is the same pattern at the west halo edge of line buffer 0
(``x = 210.38``), where two BUFx12f of the register tree (36 uW) sit 3 um from the
last ``VDD`` M5 strap.

Run signoff 4 left no database, and its records give the figure but not the point.
Trial signoff4_tree rebuilt its design from an export of commit 30194e3 into an
empty folder, through the tree stage only (11 minutes at 4 threads). It placed
51,343 cells, as run signoff 4 did, with the same grid shape for shape. At the tree
stage the same corner holds a smaller branch. The powers below are estimates for
both designs: each cell gets the mean power of its master (for clock buffers, of its
master in its tree) from run signoff 6's power report. On release 1.0 the estimate
gives 81.2 uW.um of rail-end load on the ``VSS`` rail, against 81.5 uW.um from the
cells' own power.

.. list-table:: South-east corner of the zone map at the tree stage (x 100.06 to 106.5 um, y 33.5 to 39.0 um)
   :header-rows: 1

   * - Figure
     - Run signoff 4's design (trial signoff4_tree)
     - Release 1.0 (run signoff 6)
   * - Clock buffers
     - 9 (leaf BUFx8 only)
     - 14 (12 leaf BUFx8, 2 BUFx12f)
   * - Cell power, estimate
     - 98 uW (clock buffers 77 uW)
     - 156 uW (clock buffers 136 uW)
   * - ``VSS`` rail end at ``y = 36.72``: power, power x distance to the strap
     - 43.9 uW, 50.8 uW.um
     - 51.8 uW, 82.2 uW.um

The rise therefore comes from where the register tree's buffers landed, not from the
grid or the total power. Power fell by 0.3 mW between the runs, the ``VSS`` straps
were complete in both, and the M9 change moves the figure by 0.1 mV. The buffers
sit where the tree builder clusters its sinks, so they moved with the global
placement. That changed with the netlist of the RTL freeze (commit 1dad0a3), the
one input of global placement that changed between the runs besides a clock-path
transition limit in the constraints. Stitching the chains by clock gate runs after
global placement and moves no register (every flop of release 1.0 stands at the
same place before and after it), and the buffers at this corner stand in the final
database where the tree stage put them (one moved 0.1 um).

What was not run: run signoff 4's design was not routed or signed off again, so its
drop at this corner is inferred from the table above and not measured. The flow
took 84 minutes from synthesis to the final database at 8 threads in run signoff 6,
and with the power and IR checks a rebuild would not fit in an hour at 4 threads.

Fixing the drop itself is left open, since it stays under the 1% that the block's
grid is sized for. An M5 pair at each SRAM halo edge, or keeping clock buffers off
the last few microns of a rail end, are the candidates. Neither was tried.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.0 (run signoff 6)
     - Commit 88cbded
   * - M9 straps inside the die, ``VDD`` / ``VSS``
     - 24 / 25
     - 25 / 25 (trial m9_1)
   * - First ``VSS`` and ``VDD`` strap
     - ``x = 6.28`` and ``9.48`` um
     - ``x = 3.00`` and ``6.20`` um
   * - ``VDD`` pitch across a seam
     - 21.6 um
     - 10.8 um
   * - ``VSS`` pitch across a seam
     - 10.8 um
     - 10.8 um
   * - Smallest gap between straps across a seam
     - 9.2 um
     - 6.0 um
   * - Static IR drop, ``VSS`` / ``VDD``, on release 1.0's final database
     - 0.96% (6.69 mV) / 0.77% (5.42 mV)
     - 0.94% (6.59 mV) / 0.76% (5.33 mV) (trial m9_2)
   * - Static IR drop of release 1.1, ``VSS`` / ``VDD``, from its own sign-off run
     -
     - 0.63% (4.40 mV) / 0.70% (4.93 mV) at 42.3 mW (run signoff 8, commit dbc1171)
