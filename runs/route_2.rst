Route 2: second routed run and whole sign-off run
=================================================

The fixes that run route 1 called for, in one run from the clock tree on (commit
ce69b75): tree nets named ``NAME_out`` so that no net shares a cell's name (the
final stage now fails on one that does), a three-level ``scan_en`` tree in place of
a 227-buffer chain, hold margin 8 ps with the kit's HB delay cells allowed, and
repair at global route with 30 ps of setup and 16 ps of hold margin, since route 1
lost 24 ps of setup and 13 ps of hold from the estimate to extraction. Sign-off ran
on a copy of the build (``-D build=build/snap2``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Other
   * - global route, after repair
     - 62,943
     - +31.3
     - 0
     - +21.7 SS, +12.2 FF
     - overflow 0
   * - detailed route
     - 62,943
     -
     -
     -
     - 0 violations, 0 antenna violations
   * - final, extracted
     - 62,943
     - -7.7
     - -9.5
     - 0.0 SS, -1.2 FF
     - SLVT 2.6%

The clock report on the final database (extracted, arrival as the mean of early and
late) passed at every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion (ps)
     - clk skew (ps)
     - hclk insertion (ps)
     - hclk skew (ps)
   * - SS
     - 228.1
     - 78.4
     - 98.5
     - 7.9
   * - TT
     - 176.6
     - 61.1
     - 75.3
     - 5.4
   * - FF
     - 149.9
     - 52.3
     - 63.0
     - 3.9

Skew at SS sits 1.6 ps under the limit. The estimated clock wires were much slower
than extraction (mean arrival 292 ps estimated, 189 ps extracted), and branches
that are mostly wire drifted from those that are mostly buffers.

Correction from run route 3: the clock report extracted the routed wires but never
read them into the timer, so the table above times the routed tree with pin loads
only. Read through a SPEF, this database gives 291.8 ps of insertion and 44.0 ps of
skew at SS, and the estimate was 23.5 ps slow at the mean, not 103 ps.

Sign-off verdict
----------------

::

   SIGNOFF FAIL czc (not signed off): 18 passed; failed: gatesim, equiv, rtl,
   structure, crossings, power, ir, parasitics; open: slack, electrical, record

Every check in the failed list passed its own items and failed only because its
row from run route 1 was still in ``signoff/pending``; those rows are removed. A
repeat on the same build with ``--record`` then gave::

   SIGNOFF FAIL czc (not signed off): 26 passed; failed: record; open: slack, electrical

where record failed only on its own pending row, since the run wrote
``runs/signoff.csv``. With that row removed, every check passes except the two open
ones. The
figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, hold slack
     - -7.7 ps, -18.5 ps (shift mode, ``rst_n`` into the reset synchronizer)
   * - clock latency, skew, slew (sign-off's measure)
     - 269 ps, 44 ps, 49 ps
   * - port-register skew
     - 22 ps
   * - power on the workload
     - 45.9 mW (24.7 mW of it in the SRAMs)
   * - static IR drop
     - 0.80% (5.6 mV)
   * - placed cells, cell area, utilization
     - 62,943, 8,920 um2, 59.1%

Gate-level simulation passed every run on both netlists from every start, equiv
and rtl passed, DRC found nothing and LVS matched. What remains open:

- slack: setup -7.7 ps on three endpoints into ``u_zone_unit.next_right`` (a deep
  path through a BUFx3 on a long wire), hold -1.9 ps at FF on one chain input, and
  hold -18.5 ps in shift mode from ``rst_n`` into the reset synchronizer.
- electrical: the ``scan_en`` branch buffers still see up to 1.18 ns of slew.
These need the post-route ECO stage, which is not written yet. The clock trunk was
routed on M4 at single width, not on M7 (or M6, since M7 runs north to south) at
double width as planned, because the non-default rule did not take.
