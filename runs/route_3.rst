Route 3: the post-route ECO stages
==================================

This run tried the fixes that route 2 called for, from route 2's detailed placement
on (the placement stages were unchanged), at 7 threads, in a trial folder. It used
the scripts of commit b0cadbf:

- the ``scan_en`` tree is built by count, so that no buffer drives more than 20
  loads or eight buffers, and ``repair_design`` then buffers its long wires;
- the flow checks hold from ``rst_n`` as the shift mode does;
- two new stages after detailed routing: ``5_3_eco`` extracts the routed block,
  repairs the ``scan_en`` slew, setup (10 ps margin) and hold (8 ps margin) on the
  extracted wires, legalizes only the new and resized cells and routes the changed
  nets globally, and ``5_4_eco_route`` routes the whole block again on its guides.

The first form of ``5_4_eco_route`` routed only the changed nets and kept every
other wire. The router stopped on a pin that had lost its access point::

   [ERROR DRT-1231] Pin u_pixel_input.column\[0\]$_SDFFE_PP0P_/SE does not have access point

A retry in the same session, with that cell's nets cleared, stopped again on another
pin, and the third attempt ended with 203 violations (17 shorts, 27 spacing, 149
rechecks). The stage now takes up every wire and routes the block again on the
guides, which took 20 minutes and ended with no violation.

The clock report was wrong until this run. It extracted the routed wires but never
read them into the timer, so it timed the routed clock tree with pin loads only.
Run route 2's 228 ps of insertion and 78.4 ps of skew came from that. Read through a
SPEF, route 2's final database gives 291.8 ps of insertion and 44.0 ps of skew at
SS, which agrees with sign-off's 269 ps of mean latency and 44 ps of skew. The
report now fails if a clock net has no parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Other
   * - clock tree, after repair
     - 58,913
     - +18.3
     - 0
     - +12.4 / +7.7
     - ``scan_en`` tree of 2 + 16 + 128 + 968 buffers over 10,696 loads
   * - global route, after repair
     - 63,696
     - +31.8
     - 0
     - +20.3 / +13.0
     - overflow 0
   * - detailed route, extracted
     - 63,696
     - +1.3
     - 0
     - +8.2 / -1.0
     - 0 violations
   * - ECO
     - 63,964
     - 
     - 
     - 
     - 18 ``scan_en`` buffers, 1 cell sized up, 221 hold buffers
   * - ECO route, final, extracted
     - 63,964
     - +5.2
     - 0
     - +7.3 / +3.9
     - 0 violations, SLVT 2.6%, 9,059 um2

Hold in this table includes the flow's own check on ``rst_n``. Sign-off's timing
checks on the trial's final database (``--only slack,electrical,clocks,parasitics``)
passed slack in both modes at every corner. Electrical left one pin over, in both
modes at SS::

   fail slew/func/SS: 1 pins over; worst _57140_/A 0.3223 ns (at most 0.32)

The net runs 75 um from a scan flop's output to an inverter. On the extracted wires
of the first route it was already at 316 ps, but ``repair_design`` judges slew on
its own estimate, which gave 208 ps, and left it alone. A probe of the ECO stage
showed more: ``repair_design`` puts estimated parasitics on every net, so the setup
and hold repair that followed it ran on estimates too, not on the extraction. The
stage now reads the SPEF again after ``repair_design``, and buffers every load whose
extracted slew is over 85% of the limit (commit 7a507f2). On this trial that
buffered one net, the one above.

The whole run from a clean checkout of commit b0cadbf (run signoff 1) gave the same
figures as this trial at every stage, at 8 threads in place of 7.
