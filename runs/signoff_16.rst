Run signoff 16: release 1.5
===========================

Run signoff 16 is the release run of release 1.5. It was made in a fresh clone of
the project with an empty build folder, at 8 threads, on 2026-12-27:

1. ``make gds views`` and then ``make gds views OUT=build/eco2`` at commit
   69381a2, 10:48 to 12:43 UTC, both exit 0: release 1.3 from synthesis to GDS
   and its views, then ECO 2 on its final database (release 1.4). No input of
   these stages changed between that commit and the release commit.
2. The clone was moved forward to the release commit 9b65988, and ``make signoff
   SIGNOFF_ARGS=--record`` ran from 12:43 to 13:53, exit 0. Its stamps found every
   stage of release 1.3 and ECO 2 up to date (only their views, a target that
   always runs, were written again). It made ECO 3's copy, synthesis and stage on
   release 1.4's final database, the ECO's GDS and views, and ran ``signoff run
   signoff/czc_eco3.toml`` and the own checks of ``make signoff-eco3``.
3. ``make handoff`` (the ECO 3 block's set, 12 files in ``build/eco3/handoff``),
   exit 0. Its manifest marks the commit dirty, since step 2 had written
   ``runs/signoff.csv``.
4. ``signoff run signoff/czc_eco3.toml --release``, 13:53 to 14:06, which gave::

       SIGNOFF PASS czc_eco3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   with the record check comparing the run's figures with the record that step
   2 wrote (17 of 17 items passed).

``signoff run`` in step 2 gave::

    SIGNOFF PASS czc_eco3: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

and wrote the ECO 3 block's 15 figures to ``runs/signoff.csv`` (commit 0601bb3).
The earlier blocks' rows did not change. The lock check was not applicable in the
fresh clone, which has no lock folder beside it. In the project's checkout,
``signoff run --only lock`` passed on ``czc_eco3.toml`` (2 of 2 items) and on
``czc.toml`` (3 of 3, the locked testbench among them), and ``signoff lock``
passed.

Release 1.3's final database, DEF and netlist and the tree's database are equal
byte for byte to those that the project's checkout built at 8 threads earlier
the same day. ECO 3's final database and netlist are equal byte for byte to run
eco3 1's (``eco3_1.rst``).

The ECO stage::

    eco3: 21 pins connected, 4 new nets, 5 spares used, 13 pins re-pointed
    eco3: cells added 0, removed 0, moved 0, resized 0, fill 437372
    eco3: 20 nets routed again on M2 M3 M4 M5 M6 V1 V2 V3 V4 V5, detailed route 792 s

Every own check passed: the scan shift simulation through all eight chains of
the ECO's netlist (1,433 or 1,434 flops on ``clk``, 724 on ``hclk``, with resets
at 0 and at 1), the clock report at SS, TT and FF in both modes with ECO 3's
constraints, the floorplan check with the spares of both ECOs listed as used,
abutment (every pin meets its twin, chain timing within 3.5 ps), the model check
(within 8.35 ps, at ``pix_in_valid``), the SLVT share, utilization and outline,
the power breakdown, the mask comparison with release 1.4 and the LEF's
equality, the fault targets of the mask comparison and of the ECO stage (a moved
spare and a tie net without its TIELO), the patched copy's four-state, three-copy
chain and register-level tests (the ``start_edge`` run among the 16 runs), and the
hold-load check on the ECO's final netlist::

    hold load check of build/eco3/6_final.v: gate u_fabric.u_hold_gate.u_icg, 329 holding registers (329 bits), 988 inputs checked, 0 reached by hresetn

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run signoff 15)
     - Release 1.5 (run signoff 16)
     - Cause of the change
   * - Setup slack at SS / TT / FF, functional
     - +45.8 / +188.3 / +256.2 ps
     - +45.8 / +188.3 / +256.2 ps
     -
   * - Setup slack at SS / TT / FF, shift
     - +371.3 / +539.6 / +627.1 ps
     - +371.3 / +539.6 / +627.1 ps
     -
   * - Hold slack at FF / TT / SS, both modes
     - +1.2 / +13.5 / +22.1 ps
     - +1.2 / +13.5 / +22.2 ps
     - rounding (+22.195 ps)
   * - Sign-off power at TT
     - 42.758 mW
     - 42.758 mW
     -
   * - Static IR drop, worst rail
     - 0.679%
     - 0.679%
     -
   * - ``clk`` insertion and skew at SS (own report)
     - 295.8 and 77.2 ps
     - 295.8 and 77.2 ps
     - no clock net changed
   * - Worst clock-path transition at SS; register clock-pin slew at TT
     - 75.9 ps; 51.4 ps
     - 75.9 ps; 51.4 ps
     -
   * - Cells, cell area
     - 54,391, 8,236.2 um2
     - equal
     - no cell changed
   * - Nets rerouted (sign-off), spares used
     - 32, 12 cells of modules 12, 13 and 41
     - 23 (against release 1.4), 17 cells of modules 12, 13, 20 and 41
     - ECO 3's four gates and the tie cell ``spare_13_low``
   * - Wire length
     - 353,628 um
     - 353,760 um
     - the new wires and the nets routed again
   * - Abutment chain timing, models against flat timing
     - within 3.5 ps, within 8.4 ps
     - within 3.5 ps, within 8.35 ps
     - new views of the same ports
   * - Exceptions (sign-off's count)
     - 14
     - 15
     - the hold check taken off the assertion of ``hresetn``

The mask comparison with release 1.4's GDS (``reports/gds_xor.txt``)::

    layer      name                    base shapes  change shapes  XOR polygons  XOR area um2
     19/0      M1 drawing                     1158           1163           155        0.0614
     20/0      M2 drawing                   244636         244700           338        2.2429
     21/0      V1 drawing                       75             80           155        0.0502
     25/0      V2 drawing                      243            284           527        0.1707
     30/0      M3 drawing                   218403         218494           313        2.8540
     35/0      V3 drawing                       71             92           163        0.0704
     40/0      M4 drawing                    33096          33144            79        2.7675
     45/0      V4 drawing                        0             10            10        0.0058
     50/0      M5 drawing                     5963           5981             6        0.0805
     55/0      V5 drawing                        0              2             2        0.0015
     60/0      M6 drawing                     1971           1974             1        0.5452

Every other layer, the base layers and M7 to M9 among them, is equal, and the
LEF abstract is release 1.4's byte for byte. ``eco3_routed.png`` (run eco3 1,
whose database this run reproduced) shows the used spares and every differing
shape.

What was not run or not checked
-------------------------------

- Release 1.3's and release 1.4's own sign-offs (``make signoff-base``, ``make
  signoff-eco2``) were not run again. Their databases were rebuilt here, and
  release 1.3's equal the checkout's build byte for byte, but their earlier
  figures stand from runs signoff 14 and 15, whose databases this machine no
  longer holds for a byte comparison.
- The clone's base and ECO 2 stages were built at commit 69381a2 and reused at
  the release commit by their stamps, as described in step 1, not built again
  after the move.
- CI (``.ci/run`` on a clean clone with an empty ``HOME``) passed on 3ed6523 and
  on a1f9e38, which holds the release commit and later documents; it was not run
  on 9b65988 itself.
