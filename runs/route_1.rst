Route 1: first clock tree, routing, GDS and whole sign-off run
==============================================================

The placed design of run place 1, with the scan-stitch fix of commit 756a78e, taken through our own clock tree, hold repair, global and detailed
routing, extraction and GDS, and then judged by one whole
``signoff run signoff/czc.toml`` on a copy of that build (``-D build=build/snap1``).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Other
   * - clock tree and repair
     - 57,954
     - +18.1
     - 0
     - +12.4 SS, +7.8 FF
     - clk insertion 310.8 ps, skew 43.4 ps at SS; SLVT 2.8%
   * - global route
     - 59,068
     - +9.2
     - 0
     - +19.2 SS, +9.6 FF
     - overflow 0, 434,566 um of wire
   * - detailed route
     - 59,068
     -
     -
     -
     - 0 violations, 0 antenna violations
   * - final, extracted
     - 59,068
     - -15.3
     - -31.3
     - -15.5 SS, -33.9 FF
     -

The clock report (``make clock-report``) was run on the repaired clock-tree
database with estimated wires, not on the routed one, and passed at every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion (ps)
     - clk skew (ps)
     - hclk insertion (ps)
     - hclk skew (ps)
   * - SS
     - 310.8
     - 43.4
     - 144.4
     - 17.3
   * - TT
     - 250.6
     - 35.1
     - 119.6
     - 19.3
   * - FF
     - 223.6
     - 35.3
     - 107.7
     - 21.2

Clock slew at register clock pins is at most 51 ps. Sign-off's own clocks check,
on the routed and extracted layout, passed.

Sign-off verdict
----------------

::

   SIGNOFF FAIL czc (not signed off): 18 passed; failed: gatesim, equiv, rtl,
   structure, crossings, power, ir, parasitics, slack, electrical, record

Passed: lock, design, bench, coverage, mutants, size, placement, macros, grid,
routing, drc, lvs, corners, clocks, sdc, constrained, exceptions, goals. DRC took
920 s and found nothing; LVS matched every pin.

Causes of the failures, from the report:

- gatesim (final netlist), equiv, rtl, structure, crossings, power and ir could not
  read the final netlist::

     ERROR: Cannot add cell `\clk_gates_0' because a signal with the same name
     was already created

  The tree script named each buffer and its output net alike. It now appends
  ``_out`` to net names. The synthesized netlist passed all twelve gate-level runs.
- parasitics: 249 of 60,202 loaded nets, all ``scan_en_leaf_*``, have no or partial
  parasitics.
- electrical: the ``scan_en`` branch buffers see up to 1.11 ns of slew (limit
  0.32 ns), 4,917 pins over at SS.
- slack: setup -15.3 ps at SS on 4 endpoints (zone unit to kernel prefetch), hold
  -33.9 ps at FF on 303 endpoints (line-buffer SRAM write data and scan inputs).
- record: no ``runs/signoff.csv`` yet.

Every miss stands in ``signoff/pending``. The next run rebuilds the tree with the
net names fixed, the ``scan_en`` tree driven harder, and hold repaired at FF with
margin after routing.

The routed picture in this folder is of run route 2, which replaced this one.
