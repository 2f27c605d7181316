Run signoff 10: release 1.1
===========================

Run signoff 10 is the release run of release 1.1. It was made from a fresh clone of
commit 03af090 (the release commit) with an empty build folder, at 8 threads, from
02:38 to 04:24 UTC on 2026-12-26:

1. ``make signoff SIGNOFF_ARGS=--record`` (synthesis to GDS, the views,
   ``signoff run`` and every own check), 02:38 to 04:11, exit 0;
2. ``make handoff``, exit 0;
3. ``signoff run signoff/czc.toml --release``, which gave::

       SIGNOFF PASS czc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   with the record check comparing the run's figures with the new record (17 of 17
   items passed).

The clone had no locked limits beside it, so the lock check did not apply there.
In the project's own checkout at the record commit, where the locked limits and
bench are beside it, ``signoff run --release`` on the release run's build folder
(``-D build=...``) gave ``SIGNOFF PASS czc: 29 passed``, the lock among them.
``signoff run`` in step 1 gave::

    SIGNOFF PASS czc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and wrote the 15 recorded figures to ``runs/signoff.csv``, which this commit holds.
Every own check passed: the scan shift simulation through all eight chains, the
clock report on the tree's and the final database at SS, TT and FF in both modes,
the floorplan check, the abutment check, the model check, the SLVT share,
utilization and outline, the power breakdown, the cell growth record, and the
four-state and three-copy chain tests. ``make handoff`` wrote the 12 files and the
manifest. The manifest marks the commit "dirty" because step 1 had rewritten
``runs/signoff.csv`` in the clone.

The final DEF is byte for byte run signoff 9's, and every figure below equals run
signoff 9's, so the release notes' figures of run signoff 9 are the release's. The
figures that the release notes took from run signoff 8's own checks differ a
little from the release's, which are given here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run signoff 6)
     - Release 1.1 (run signoff 10)
   * - Setup slack at SS, functional / shift
     - +40.5 / +328.8 ps
     - +18.1 / +370.1 ps
   * - Hold slack at FF / SS
     - +6.0 / +25.6 ps
     - +5.9 / +18.6 ps
   * - Final cells (no fill, taps or SRAMs)
     - 59,112
     - 53,489
   * - Hold cells (SRAM inputs / SI / other data / several groups)
     - 5,396 (714 / 2,342 / 1,521 / 819)
     - 1,426 (174 / 264 / 952 / 36)
   * - ``scan_en`` tree buffers
     - 1,108
     - 171
   * - Cell area
     - 8,713.9 um2
     - 8,137.4 um2
   * - Wire length
     - 357,520 um
     - 348,710 um
   * - Sign-off power at TT (SRAM estimate alone)
     - 45.535 mW (31.33 mW)
     - 42.318 mW (28.11 mW)
   * - Static IR drop, VDD / VSS
     - 0.77% / 0.96%
     - 0.70% / 0.63%
   * - ``clk`` insertion, skew and mean at SS (own report)
     - 281.8, 59.7 and 255.4 ps
     - 279.7, 62.2 and 257.7 ps
   * - Worst clock-path transition at SS, routed (limit 100 ps)
     - 85.5 ps
     - 60.4 ps
   * - Register clock-pin slew at TT (sign-off, limit 60 ps)
     - not read
     - 55.0 ps
   * - Worst clock-path transition at SS on the tree's database
     - 164.6 ps (not held)
     - 51.2 ps
   * - Abutment, largest model difference
     - 2.0 ps
     - 1.98 ps
   * - Model check, largest difference (limit 10 ps)
     - 7.33 ps
     - 9.71 ps (``pix_in_valid`` setup at SS)
   * - DRC, LVS
     - clean, matched
     - clean, matched

Setup slack, hold slack at SS, skew over all clock pins and the model check's
largest difference are worse than release 1.0's. The release notes give each cause:
the lower global route setup margin on a zone-unit path, far fewer hold cells
overshooting the margin, SRAM clocks built 25 to 40 ps ahead of the registers'
mean, and a longer ``pix_in_valid`` input net in the new placement. ``make growth``
gave the classes of run signoff 8, as ``cell_growth.rst`` records them.
