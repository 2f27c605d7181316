Run signoff 15: release 1.4
===========================

Run signoff 15 is the release run of release 1.4. It was made from a fresh clone
of commit 59b0987 with an empty build folder, at 8 threads, from 00:01 to
02:38 UTC on 2026-12-27:

1. ``make signoff SIGNOFF_ARGS=--record``, 00:01 to 02:21, exit 0. It built
   release 1.3 from synthesis to GDS and its views, signed it off with
   ``signoff/czc.toml`` and ran its own checks, then made ECO 2 on release 1.3's
   final database and signed it off with ``signoff/czc_eco2.toml`` and the own
   checks of a metal change;
2. ``make handoff`` (the ECO block's set in ``build/eco2/handoff``) and ``make
   handoff HANDOFF_BLOCK=base`` (release 1.3's in ``build/czc/handoff``), both
   exit 0;
3. ``signoff run --release`` on both configurations, which gave::

       SIGNOFF PASS czc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
       SIGNOFF PASS czc_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   each with the record check comparing the run's figures with the record that
   step 1 wrote (17 of 17 items passed). To save time the ECO's ``--release`` run
   was started by hand at 02:21, beside release 1.3's, with an output folder of
   its own; the run script's later repeat of it was stopped unfinished.

``signoff run`` in step 1 gave::

    SIGNOFF PASS czc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS czc_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

and wrote both configurations' figures to ``runs/signoff.csv``. Release 1.3's
rows did not change, and the ECO's rows are new. The lock check was not
applicable in the fresh clone, which has no lock folder beside it. In the
project's checkout, with the release's sources, ``signoff run --only lock``
passed on both configurations (3 of 3 items on ``czc.toml``, the locked testbench
among them, and 2 of 2 on ``czc_eco2.toml``).

Release 1.3's databases of every stage from the tree on, its final netlist and the
head of its SPEF are equal byte for byte to run signoff 14's, so its figures are
those of run signoff 14. The ECO's final database and netlist are equal byte for
byte to run eco2 2's (``eco2_1.rst``).

Every own check passed on both blocks: the scan shift simulation through all
eight chains (1,433 or 1,434 flops on ``clk``, 724 on ``hclk``), the clock report at
SS, TT and FF in both modes, the floorplan check (on the ECO with its twelve used
spares listed), abutment, the model check, the SLVT share, utilization and
outline, the power breakdown, the cell growth record (release 1.3), the
four-state, three-copy chain and register-level tests (the ECO's from the patched
copy), the ECO's mask comparison and the LEF's equality, and the fault targets of
the mask comparison and of the ECO stage.

The ECO stage::

    eco2: 23 pins connected, 9 new nets, 12 spares used, 2 pins re-pointed
    eco2: cells added 0, removed 0, moved 0, resized 0, fill 437372
    eco2: 23 nets routed again on M2 M3 M4 M5 M6 V1 V2 V3 V4 V5, detailed route 562 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run signoff 14)
     - Release 1.4 (run signoff 15)
     - Cause of the change
   * - Setup slack at SS / TT / FF, functional
     - +45.8 / +188.7 / +256.4 ps
     - +45.8 / +188.3 / +256.2 ps
     - the extracted coupling of the wires that were routed again
   * - Setup slack at SS / TT / FF, shift
     - +370.2 / +539.7 / +627.2 ps
     - +371.3 / +539.6 / +627.1 ps
     - as above
   * - Hold slack at FF / TT / SS, both modes
     - +1.2 / +13.6 / +22.2 ps
     - +1.2 / +13.5 / +22.1 ps
     - as above
   * - Sign-off power at TT
     - 42.746 mW
     - 42.758 mW
     - the used spares now switch
   * - Static IR drop, worst rail
     - 0.679%
     - 0.679%
     -
   * - ``clk`` insertion and skew at SS (own report)
     - 295.7 and 77.2 ps
     - 295.8 and 77.2 ps
     - no clock net changed; coupling of wires beside the tree
   * - Worst clock-path transition at SS; register clock-pin slew at TT
     - 75.9 ps; 51.4 ps
     - 75.9 ps; 51.4 ps
     -
   * - Cells, cell area
     - 54,391, 8,236.2 um2
     - equal
     - no cell changed
   * - Nets rerouted (sign-off), spares used
     -
     - 32, 12 cells of modules 12, 13 and 41
     -
   * - Wire length
     - 353,469 um
     - 353,628 um
     - the new wires and the nets routed again
   * - Abutment chain timing, models against flat timing
     - within 3.1 ps, within 8.4 ps
     - within 3.5 ps, within 8.4 ps
     - new views of the same ports

The mask comparison with release 1.3's GDS (``reports/gds_xor.txt``)::

    layer      name                    base shapes  change shapes  XOR polygons  XOR area um2
     19/0      M1 drawing                     1148           1156           138        0.0546
     20/0      M2 drawing                   244600         244694           339        2.7489
     21/0      V1 drawing                       65             73           138        0.0447
     25/0      V2 drawing                      248            303           551        0.1785
     30/0      M3 drawing                   218312         218521           334        3.7708
     35/0      V3 drawing                       42            129           171        0.0739
     40/0      M4 drawing                    33012          33180            95        5.5530
     45/0      V4 drawing                        4             26            30        0.0173
     50/0      M5 drawing                     5953           5991            15        2.5174
     55/0      V5 drawing                        0              2             2        0.0015
     60/0      M6 drawing                     1970           1973             1        0.1167
    layers that differ: M1 drawing, M2 drawing, M3 drawing, M4 drawing, M5 drawing, M6 drawing, V1 drawing, V2 drawing, V3 drawing, V4 drawing, V5 drawing

Every other layer, the base layers and M7 to M9 among them, is equal. The change
costs the masks of M1 to M6 and V1 to V5. The LEF abstract is release 1.3's byte
for byte. ``eco2_routed.png`` shows the used spares and every differing shape.
