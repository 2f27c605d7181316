Run signoff 14: release 1.3
===========================

Run signoff 14 is the release run of release 1.3. It was made from a fresh clone
of commit 9d43606 with an empty build folder, at 8 threads, from 19:04 to
21:00 UTC on 2026-12-26:

1. ``make signoff SIGNOFF_ARGS=--record`` (synthesis to GDS, the views,
   ``signoff run`` and every own check), 19:04 to 20:47, exit 0;
2. ``make handoff``, exit 0;
3. ``signoff run signoff/czc.toml --release``, which gave::

       SIGNOFF PASS czc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   with the record check comparing the run's figures with the record that step 1
   wrote (17 of 17 items passed).

``signoff run`` in step 1 gave::

    SIGNOFF PASS czc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and wrote the run's figures to ``runs/signoff.csv``.

Commit 9d43606 differs from run signoff 13's commit (bf200fa) only in
``signoff/pending`` and in files that no stage reads. The two
runs' databases of every stage from the tree on (``4_1_cts.odb`` to
``6_final.odb``), the final netlist and the SPEF (but for its date line) are
equal byte for byte, sign-off's figures are equal but for the RTL simulation's
run time, and so are the own checks' reports. The lock check was not applicable
in the fresh clone, which has no lock folder beside it. In the project's
checkout, ``signoff run signoff/czc.toml --only lock`` passed (2 of 2 items).

The clock pins' slew at TT, which failed in run signoff 12, passed::

    slew/func/TT: 51.387 ps (at most 60), host_ks_rdata[252]$_DFF_P_/CLK; 0 of 10763 pins over

Every own check passed: the scan shift simulation through all eight chains
(1,433 or 1,434 flops on ``clk``, 724 on ``hclk``), the clock report on the tree's
and the final database at SS, TT and FF in both modes, the floorplan check with the
48 spare modules, the abutment check (chain timing of the models within 3.1 ps of
flat timing), the model check (every port within 8.4 ps), the SLVT share,
utilization and outline, the power breakdown, the cell growth record, and the
four-state, three-copy chain and register-level tests.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run signoff 10)
     - Release 1.3, first run (run signoff 12)
     - Release 1.3 (run signoff 14)
     - Cause where it moved by more than 2% (5 ps for slack) against release 1.1
   * - Setup slack at SS / TT / FF, functional
     - +18.1 / +184.0 / +238.9 ps
     - +29.3 / +185.5 / +258.6 ps
     - +45.8 / +188.7 / +256.4 ps
     - a new placement from the RTL with the flag. The worst SS path is the same
       in runs 12 and 14, in the zone unit from ``gen_tile[0]`` to
       ``next_vertical[0]``, on the same two leaves of the same sizes; it gained
       16.5 ps with the re-routed design, which was not traced further
   * - Setup slack at SS / TT / FF, shift
     - +370.1 / +549.1 / +646.3 ps
     - +360.3 / +522.4 / +610.7 ps
     - +370.2 / +539.7 / +627.2 ps
     - the worst shift paths cross from the fabric's holding registers on
       ``hclk`` into the answer data on ``clk`` under the shift constraints' 1 ns
       bound, and their wires follow the new placement
   * - Hold slack at FF / TT / SS (both modes)
     - +5.9 / +15.3 / +18.6 ps
     - +1.2 / +13.5 / +21.7 ps
     - +1.2 / +13.6 / +22.2 ps
     - within 5 ps; the worst FF path ends at the second line buffer's write
       data (``wd_in[28]``)
   * - Final cells (no fill, taps or SRAMs)
     - 53,489
     - 54,586, 53,914 without the 672 spares
     - 54,391, 53,719 without the 672 spares
     - +0.4% without the spares
   * - Hold cells (SRAM inputs / SI / other data / several groups)
     - 1,426 (174 / 264 / 952 / 36)
     - 1,748 (154 / 273 / 1,278 / 43)
     - 1,564 (154 / 268 / 1,101 / 41)
     - the wider skew (below) between early and late leaves
   * - Cell area
     - 8,137.4 um2
     - 8,254.1 um2, 8,168.0 um2 without the spares
     - 8,236.2 um2, 8,150.1 um2 without the spares
     - +1.2%, +0.2% without the spares
   * - Sign-off power at TT
     - 42.318 mW
     - 42.790 mW (spare flops 0.116 mW)
     - 42.746 mW (spare flops 0.116 mW)
     - +1.0%
   * - Static IR drop, worst rail
     - 0.70%
     - 0.68%
     - 0.68%
     -
   * - ``clk`` insertion and skew at SS (own report)
     - 279.7 and 62.2 ps
     - 295.7 and 77.3 ps
     - 295.7 and 77.2 ps
     - leaves that serve spare modules alone on the ungated tree, and the four
       long-wire repeaters, came later than the other leaves; the skew limit is
       80 ps
   * - Worst clock-path transition at SS, routed (limit 100 ps)
     - 60.4 ps
     - 75.3 ps
     - 75.9 ps
     - at the input of ``clkbuf_leaf_84_clk_registers_out``, the farthest of 18
       leaves that one BUFx16f of the ungated tree drives across 50 um of the
       south strip; release 1.1's tree was not compared net by net
   * - Register clock-pin slew at TT (sign-off, limit 60 ps)
     - within the limit
     - 61.3 ps at ``spare_46_flop1``, over the limit
     - 51.4 ps at ``host_ks_rdata[252]``
     - the tree stage's far-leaf rule (``signoff_13.rst``)
   * - Wire length
     - 348,710 um
     - 353,639 um
     - 353,469 um
     - +1.4%

The tree stage moved eight spare flops to nearer leaves of the ungated ``clk``
tree, as in run signoff 13, and took 162 leaf upsizing steps (168 in run signoff
12). The spare modules' centres are those of run signoff 12, and every register
is within 32.8 um of a spare module of its clock and within 46.0 um of a second.

``make handoff`` gathered the hand-off set in ``build/czc/handoff``, with the
same files as release 1.1's. The LEF abstract is equal byte for byte to run
signoff 12's, which was release 1.1's (``signoff_12.rst``). The GDS, netlist,
SPEF and Liberty models are the new layout's.
