Runs
====

One row for each flow run that decided something. Figures are read from the run's
own reports under ``build/czc/reports`` and ``build/czc/logs``. Setup slack is at SS
(0.63 V, 100 C), hold at FF, both with 5% derates and the specification's
uncertainty. Before the clock tree the clocks are ideal, so the hold column only
shows what the tree and hold repair will have to fix. Overflow and DRC count stay
empty until global and detailed routing have run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - radix trial
     - ecdb18c
     - synthesis of one color tree
     - 3,476 / 4,112
     - +419 / +390
     -
     -
     -
     -
     - 431 / 479
     - ``radix_trial.rst``
   * - place 1
     - 1493fb2
     - detailed placement
     - 51,343
     - +25.0
     - 0
     - -13.6
     -
     -
     - 7,931
     - ``place_1.rst``
   * - route 1
     - 756a78e
     - GDS, whole sign-off (FAIL)
     - 59,068
     - -15.3
     - -31.3
     - -33.9
     - 0
     - 0
     - 8,637
     - ``route_1.rst``
   * - route 2
     - ce69b75
     - GDS, whole sign-off (open: slack, electrical)
     - 62,943
     - -7.7
     - -9.5
     - -1.2
     - 0
     - 0
     - 8,920
     - ``route_2.rst``
   * - route 3
     - b0cadbf
     - GDS (trial from route 2's placement)
     - 63,964
     - +5.2
     - 0
     - +3.9
     - 0
     - 0
     - 9,059
     - ``route_3.rst``
   * - signoff 1
     - b0cadbf
     - GDS, whole ``make signoff`` from a clean checkout
     - 63,964
     - +5.2
     - 0
     - +3.9
     - 0
     - 0
     - 9,059
     - ``signoff_1.rst``
   * - signoff 2
     - 7a507f2
     - GDS, ``make signoff`` from the ECO stage (FAIL: a net with two drivers)
     - 63,965
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``signoff_1.rst``
   * - signoff 3
     - cd53ced
     - GDS, ``make signoff`` from the ECO stage (SIGNOFF PASS)
     - 63,965
     - +6.2
     - 0
     - +6.7
     - 0
     - 0
     - 9,059
     - ``signoff_1.rst``
   * - signoff 4
     - 30194e3
     - GDS, whole ``make signoff`` from a clean checkout (SIGNOFF PASS)
     - 63,965
     - +6.2
     - 0
     - +6.7
     - 0
     - 0
     - 9,059
     - ``signoff_1.rst``
   * - trunk trial
     - cbaa52a
     - detailed route, clock nets on M4 to M7 as in run signoff 4, on run signoff
       5's placement
     - 
     - 
     - 
     - 
     - 0
     - 0
     - 
     - ``trunk_layer.rst``
   * - signoff 5
     - 5688627
     - GDS, ``make final`` and ``make signoff`` (all passed but the record
       comparison with run signoff 4)
     - 59,112
     - +40.5
     - 0
     - +6.0
     - 0
     - 0
     - 8,714
     - ``signoff_5.rst``
   * - signoff 6
     - 241a1c7
     - GDS, release run from a fresh clone: ``make signoff`` with ``--record``,
       ``make handoff``, ``signoff run --release`` (all passed)
     - 59,112
     - +40.5
     - 0
     - +6.0
     - 0
     - 0
     - 8,714
     - ``signoff_6.rst``
   * - trial signoff4_tree
     - 30194e3
     - tree stage, run signoff 4's design rebuilt in an empty folder (figures of
       its detailed placement, as in run place 1)
     - 51,343
     - +25.0
     - 0
     -
     -
     -
     - 7,931
     - ``m9_straps.rst``
   * - trial m9_1
     - 88cbded
     - scan stitching, from release 1.0's build folder, new M9 straps
     -
     - +25.4
     - 0
     -
     -
     -
     -
     - ``m9_straps.rst``
   * - trial m9_2
     - 88cbded
     - IR check only, the new grid on release 1.0's final database
     - 59,112
     -
     -
     -
     -
     -
     - 8,714
     - ``m9_straps.rst``
   * - delay trial (delay_1)
     - 48beec9
     - detailed route from run signoff 6's tree database, hold repair with the
       ``HB*xp67`` delay cells (not adopted)
     - 57,796
     - +12.1
     - 0
     - +4.3
     - 0
     - 0
     - 8,737
     - ``delay_cells.rst``
   * - signoff 7
     - 1c51a2f
     - GDS, whole sign-off of the release 1.1 flow (FAIL: clock-pin slew at TT,
       one M7 width marker; the record check saw the gains); stopped during the
       own checks
     - 53,464
     - +37.4
     - 0
     - +5.9
     - 0
     - 2
     - 8,129
     - ``signoff_7.rst``
   * - signoff 8
     - dbc1171
     - GDS, whole sign-off (FAIL: clock-pin slew at TT, 60.35 ps against 60; the
       record check saw the gains); every own check passed
     - 53,489
     - +12.7
     - 0
     - +5.9
     - 0
     - 0
     - 8,137
     - ``signoff_8.rst``, ``hold_and_clock.rst``
   * - signoff 9
     - c8977f3
     - GDS, run signoff 8's routed database through the ECO and final stages
       again; sign-off passed but for the record check, which compares with
       release 1.0 and saw the gains
     - 53,489
     - +18.1
     - 0
     - +5.9
     - 0
     - 0
     - 8,137
     - ``signoff_9.rst``
   * - signoff 10
     - 03af090
     - GDS, release run of release 1.1 from a fresh clone: ``make signoff`` with
       ``--record``, ``make handoff``, ``signoff run --release`` (all passed)
     - 53,489
     - +18.1
     - 0
     - +5.9
     - 0
     - 0
     - 8,137
     - ``signoff_10.rst``
   * - eco1 1
     - a4a1b38
     - ECO 1 on run signoff 10's final database, ``make signoff-eco1`` (all passed
       but the record check, which had no row for the ECO yet, and the frozen
       check before its ``except`` list)
     - 53,630
     - +18.3
     - 0
     - +5.9
     - 0
     - 0
     - 8,151
     - ``eco1.rst``
   * - signoff 11
     - a4a1b38
     - release run of release 1.2 from a fresh clone: ``make signoff
       SIGNOFF_ARGS=--record`` (release 1.1, then the ECO block), ``make
       handoff``, ``signoff run --release`` on both configurations (all passed)
     - 53,630
     - +18.3
     - 0
     - +5.9
     - 0
     - 0
     - 8,151
     - ``signoff_11.rst``
   * - spares 1
     - 54a4993
     - GDS, whole sign-off (FAIL: own clock report, 90.7 ps of skew and 120.6 ps
       of clock slew at SS; abutment script; the record check saw release 1.1's
       figures)
     - 54,520
     - +30.2
     - 0
     - +2.1
     - 0
     - 0
     - 8,247
     - ``spares_1.rst``
   * - spares 2
     - 77c5c0b
     - GDS, sign-off (FAIL: equivalence, 28 spare flops on gated nets undecided);
       clock report passed; stopped before the other own checks
     - 54,207
     - +31.7
     - 0
     - +6.5
     - 0
     - 0
     - 8,222
     - ``spares_2.rst``
   * - signoff 12
     - 041c8d4
     - release run of release 1.3 from a fresh clone: ``make signoff
       SIGNOFF_ARGS=--record``, ``make handoff``, ``signoff run --release``
       (FAIL: clock-pin slew at TT, 61.3 ps against 60 at a spare flop)
     - 54,586
     - +29.3
     - 0
     - +1.2
     - 0
     - 0
     - 8,254
     - ``signoff_12.rst``
   * - signoff 13
     - bf200fa
     - GDS, whole sign-off and own checks from a fresh clone, with the tree
       stage's far-leaf rule (FAIL: only the stale ``signoff/pending`` row of run
       signoff 12's slew miss, the slew passed at 51.4 ps); ``--release`` stopped
     - 54,391
     - +45.8
     - 0
     - +1.2
     - 0
     - 0
     - 8,236
     - ``signoff_13.rst``
   * - signoff 14
     - 9d43606
     - release run of release 1.3 from a fresh clone: ``make signoff
       SIGNOFF_ARGS=--record``, ``make handoff``, ``signoff run --release``
       (SIGNOFF PASS, also with ``--release``; every own check passed)
     - 54,391
     - +45.8
     - 0
     - +1.2
     - 0
     - 0
     - 8,236
     - ``signoff_14.rst``
   * - eco2 1
     - 477bdea
     - ECO 2 on run signoff 14's final database, mapping with a tie cell, and
       ``make signoff-eco2`` without the patched testbench (frozen and
       ``cells_added`` findings)
     - 54,391
     - +45.8
     - 0
     - +1.2
     - 0
     - 0
     - 8,236
     - ``eco2_1.rst``
   * - eco2 2
     - 1b30c9d
     - ECO 2 with the mapping that stands and ``make signoff-eco2`` on the merged
       tree (SIGNOFF FAIL on the record alone; every own check passed)
     - 54,391
     - +45.8
     - 0
     - +1.2
     - 0
     - 0
     - 8,236
     - ``eco2_1.rst``
   * - signoff 15
     - 59b0987
     - release run of release 1.4 from a fresh clone: ``make signoff
       SIGNOFF_ARGS=--record`` (release 1.3, then ECO 2), ``make handoff`` for
       both blocks, ``signoff run --release`` on both (SIGNOFF PASS, also with
       ``--release``; every own check passed)
     - 54,391
     - +45.8
     - 0
     - +1.2
     - 0
     - 0
     - 8,236
     - ``signoff_15.rst``
   * - eco3 1
     - 802a979
     - ECO 3 on release 1.4's final database and ``make signoff-eco3`` (SIGNOFF
       FAIL on the record alone; the copy's four-state test did not compile and
       the hold load target was not yet in the tree)
     - 54,391
     - +45.8
     - 0
     - +1.2
     - none reported
     - 0
     - 8,236
     - ``eco3_1.rst``
   * - signoff 16
     - 9b65988
     - release run of release 1.5 from a fresh clone: ``make signoff
       SIGNOFF_ARGS=--record`` (release 1.3 and 1.4 built, the ECO 3 block signed
       off), ``make handoff``, ``signoff run --release`` (SIGNOFF PASS, also with
       ``--release``; every own check passed)
     - 54,391
     - +45.8
     - 0
     - +1.2
     - 0
     - 0
     - 8,236
     - ``signoff_16.rst``

From run route 3 on, the hold column is sign-off's worst hold slack over both modes
and all three corners (or the flow's own report of it at FF), and the run route 2
clock figures in ``route_2.rst`` are superseded: the clock report then timed the
routed tree without its wires, as ``route_3.rst`` explains.

Mutation runs of the testbench are recorded in ``mutants_1.rst`` and ``mutants_2.rst``,
those of ECO 2's patched copy in ``mutants_3.rst``, and those of ECO 3's in ``mutants_4.rst``.

Cell growth after placement, by class, is recorded in ``cell_growth.rst`` (runs
signoff 4 and 5, and release 1.1's runs signoff 7 and 8).

``czc_placed.png`` is the placed layout of run place 1, and ``czc_routed.png`` the
routed one of run signoff 14 (fill cells left out), with the cells colored by
unit: multiply array red, kernel unit orange, zone unit olive, gain builder green,
fabric interface cyan, command unit blue, line buffers purple, window brown, pixel
input pink, output FIFO dark grey, other logic light grey, SRAMs dark blue.

``eco1_routed.png`` is the routed layout of run eco1 1 in the same colors, with
the ECO's 191 new cells drawn in black and grown by 1 um so that each shows.
Release 1.3's ``czc_routed.png`` draws its 672 spare cells the same way.
``eco2_routed.png`` is the routed layout of release 1.4 (run signoff 15) in the
same colors, the spare cells in black, and in red the twelve spare cells that
ECO 2 uses (grown by 2 um) and every shape of release 1.3's GDS that the ECO's
differs from on any layer (``make eco2-masks``).
``eco3_routed.png`` is the routed layout of run eco3 1 drawn the same way, with
the five spare cells that ECO 3 uses and every shape that differs from release
1.4's GDS in red (``make eco3-masks``).
