Run signoff 11: release 1.2
===========================

Run signoff 11 is the release run of release 1.2, the ECO 1 block. It was made
from a fresh clone of commit a4a1b38 (the release commit) with an empty build
folder, at 8 threads, from 07:11 to 09:51 UTC on 2026-12-26:

1. ``make signoff SIGNOFF_ARGS=--record``, 07:11 to 09:35, with no failed step.
   It built release 1.1 from its RTL to GDS and its views, ran ``signoff run
   signoff/czc.toml`` and release 1.1's own checks, then built the ECO 1 block on
   that final database (the patched synthesis, the cone comparison and the ECO
   stage), its GDS and views, and ran ``signoff run signoff/czc_eco1.toml`` and the
   own checks on it;
2. ``make handoff``, exit 0, which gathered release 1.2's set;
3. ``signoff run --release`` on both configurations, side by side.

The two ``signoff run`` commands of step 1 gave::

    SIGNOFF PASS czc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS czc_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

and the two ``--release`` runs of step 3 gave::

    SIGNOFF PASS czc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS czc_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with the record check comparing each run's figures with the new record (17 of 17
items passed in each) and, for the ECO block, the frozen check (7 of 7) and the
goals (21 of 21, the ECO 1 targets among them) passed.

The clone had no locked limits beside it, so the lock check did not apply there.
In the project's own checkout at the record commit, where the locked limits and
bench are beside it, ``signoff run --release`` on the release run's build folder
(``-D build=...``; the ECO configuration's patched copy and start database there
are the same files) gave ``SIGNOFF PASS czc: 29 passed`` and ``SIGNOFF PASS
czc_eco1: 30 passed``, the lock among them.

Step 1 wrote the ECO configuration's 15 figures to ``runs/signoff.csv``, which
this commit holds; release 1.1's rows came out the same. Every own check passed
on both blocks: the scan shift simulation through all eight chains with the
resets at 1 and at 0, the clock report at SS, TT and FF in both modes (on the
tree's and the final database for release 1.1, on the final database for the ECO
block), the floorplan check, the abutment check, the model check, the SLVT share,
utilization and outline, the power breakdown, the cell growth record (release
1.1), and the four-state and three-copy chain tests (for the ECO block on the
patched sources). ``make handoff`` wrote the 12 files and the manifest into
``build/eco1/handoff``. The manifest marks the commit "dirty" because step 1 had
rewritten ``runs/signoff.csv`` in the clone.

Release 1.1's final DEF is byte for byte run signoff 10's, and the ECO block's
final DEF is byte for byte run eco1 1's, so the figures of run eco1 1
(``eco1.rst``) are release 1.2's. The ECO stage met the same pin without access
points (DRT-1231) on ``scan_en_leaf_36_out`` and routed that net again, as in run
eco1 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run signoff 10)
     - Release 1.2 (run signoff 11)
   * - Setup slack at SS, functional / shift
     - +18.1 / +370.1 ps
     - +18.3 / +369.7 ps
   * - Hold slack at FF / SS
     - +5.9 / +18.6 ps
     - +5.9 / +17.7 ps
   * - Final cells (no fill, taps or SRAMs)
     - 53,489
     - 53,630
   * - Cell area
     - 8,137.4 um2
     - 8,151.3 um2
   * - Sign-off power at TT
     - 42.318 mW
     - 42.318 mW
   * - Static IR drop, worst rail
     - 0.70%
     - 0.70%
   * - Cells added, removed, resized, moved (frozen check)
     -
     - 191, 50, 0, 0
   * - Nets routed again (frozen check)
     -
     - 501
   * - Clock insertion, skew at SS
     - 279.7, 62.2 ps
     - 279.7, 62.2 ps
   * - Largest difference of the models from flat timing
     - 9.71 ps
     - 9.69 ps
   * - Abutment, largest difference
     - 1.98 ps
     - 1.98 ps
