Run signoff 12: release 1.3
===========================

Run signoff 12 is the release run of release 1.3. It was made from a fresh clone
of commit 041c8d4 with an empty build folder, at 8 threads, from 15:17 to 17:10
UTC on 2026-12-26:

1. ``make signoff SIGNOFF_ARGS=--record`` (synthesis to GDS, the views,
   ``signoff run`` and every own check), 15:17 to 16:57, exit 2;
2. ``make handoff``, exit 0;
3. ``signoff run signoff/czc.toml --release``, which gave::

       SIGNOFF FAIL czc (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   with the record check comparing the run's figures with the new record (17 of
   17 items passed).

``signoff run`` in step 1 gave::

    SIGNOFF FAIL czc (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and wrote the run's figures to ``runs/signoff.csv``. The one failure is the clock
pins' slew at TT::

    fail slew/func/TT: 61.265 ps (at most 60), spare_46_flop1/CLK; 2 of 10763 pins over
    fail slew/shift/TT: 61.265 ps (at most 60), spare_46_flop1/CLK; 2 of 10763 pins over

The worst pin belongs to spare module 46, which serves the zone unit in the table
channel. The module's flops hang on ``clkbuf_leaf_14_clk_registers_out``, a leaf of the
ungated ``clk`` tree at (93.7, 34.6) um whose other eight registers stand east of
the zone map at x = 101 to 106 um. The builder clustered them across the SRAM,
so the wire to the spare flops runs under the zone map's south end and up the
channel, about 75 um. The tree stage had already sized the leaf to BUFx16f, and
the ECO stage's leaf upsizing has no larger step. The long-wire repeaters of the
tree stage judge only wires between tree buffers. The miss is listed in
``signoff/pending``. Release 1.3 is not signed off. In the project's checkout,
with that row, ``signoff run --only clocks`` on the release run's build folder
(``-D build=...``) reads the check as open::

    OPEN  clocks       14 of 16 items passed, 396 s


Every own check passed: the scan shift simulation through all eight chains
(1,433 or 1,434 flops on ``clk``, 724 on ``hclk``), the clock report on the tree's
and the final database at SS, TT and FF in both modes, the floorplan check with the
48 spare modules, the abutment check (chain timing of the models within 3.2 ps of
flat timing), the model check (every port within 8.2 ps), the SLVT share,
utilization and outline, the power breakdown, the cell growth record, and the
four-state, three-copy chain and register-level tests.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run signoff 10)
     - Release 1.3 (run signoff 12)
     - Cause where it moved by more than 2% (5 ps for slack)
   * - Setup slack at SS / TT / FF, functional
     - +18.1 / +184.0 / +238.9 ps
     - +29.3 / +185.5 / +258.6 ps
     - a new placement from the RTL with the flag; the worst SS path runs in
       the zone unit, from ``gen_tile[0]`` to ``next_vertical[0]`` (sign-off's
       ``setup/func/SS`` item). This row first named the crossing from the
       fabric's ``hold_table`` into the answer data, which is only the first
       path of the flow's final report (its path delay group, 359.6 ps of
       slack)
   * - Setup slack at SS / TT / FF, shift
     - +370.1 / +549.1 / +646.3 ps
     - +360.3 / +522.4 / +610.7 ps
     - the worst shift paths cross from the fabric's holding registers on
       ``hclk`` into the answer data on ``clk`` under the shift constraints' 1 ns
       bound, and their wires follow the new placement
   * - Hold slack at FF / TT / SS (both modes)
     - +5.9 / +15.3 / +18.6 ps
     - +1.2 / +13.5 / +21.7 ps
     - within 5 ps
   * - Final cells (no fill, taps or SRAMs)
     - 53,489
     - 54,586, 53,914 without the 672 spares
     - +0.8% without the spares
   * - Hold cells (SRAM inputs / SI / other data / several groups)
     - 1,426 (174 / 264 / 952 / 36)
     - 1,748 (154 / 273 / 1,278 / 43)
     - the wider skew (below) between early and late leaves; the ECO stage added
       234 of them on extracted wires
   * - Cell area
     - 8,137.4 um2
     - 8,254.1 um2, 8,168.0 um2 without the spares
     - +1.4%, +0.4% without the spares
   * - Sign-off power at TT
     - 42.318 mW
     - 42.790 mW (spare flops 0.116 mW)
     - +1.1%
   * - Static IR drop, worst rail
     - 0.70%
     - 0.68%
     -
   * - ``clk`` insertion and skew at SS (own report)
     - 279.7 and 62.2 ps
     - 295.7 and 77.3 ps
     - leaves that serve spare modules alone on the ungated tree, and the four
       long-wire repeaters, came later than the other leaves; the skew limit is
       80 ps
   * - Worst clock-path transition at SS, routed (limit 100 ps)
     - 60.4 ps
     - 75.3 ps
     - at the input of ``clkbuf_leaf_84_clk_registers_out``, the farthest of 18
       leaves that one BUFx16f of the ungated tree drives across 50 um of the
       south strip; release 1.1's tree was not compared net by net
   * - Register clock-pin slew at TT (sign-off, limit 60 ps)
     - within the limit
     - 61.3 ps at ``spare_46_flop1``, two pins over, **over the limit**
     - the leaf described above
   * - Wire length
     - 348,710 um
     - 353,639 um
     - +1.4%

The hand-off set has the same files as release 1.1's. The LEF abstract is
release 1.1's byte for byte (pins, outline and obstructions). The functional
constraints name a different register as the reference pin of the port budgets,
and the Liberty models give the new layout's arcs.
