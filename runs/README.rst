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

Mutation runs of the testbench are recorded in ``mutants_1.rst``.

``czc_placed.png`` is the placed layout of run place 1, and ``czc_routed.png`` the
routed one of run route 2 (fill cells left out), with the cells colored by
unit: multiply array red, kernel unit orange, zone unit olive, gain builder green,
fabric interface cyan, command unit blue, line buffers purple, window brown, pixel
input pink, output FIFO dark grey, other logic light grey, SRAMs dark blue.
