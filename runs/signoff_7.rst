Run signoff 7
=============

Run signoff 7 was the first whole run of the release 1.1 flow: the new M9 straps,
the wire estimate fitted to extraction with the global route margins of 10 ps
(hold) and 20 ps (setup), the rebuilt ``scan_en`` tree, and a clock tree with
BUFx4f leaves on clusters of 20, BUFx4f pads, SRAM branches to a target 40 ps
ahead of the registers' mean, and the gate drivers' wires split every 120 um. It
was made with ``make signoff`` (8 threads) at commit 1c51a2f in a build folder
that held release 1.0's stages, so the stages from the power grid on ran again;
the ECO stage ran with the script of commit 7e2325b, which only adds a count.
The run stopped during the own checks, after the clock reports, when it was ended
by hand, so the floorplan, abutment, model, power breakdown and four-state checks
did not run on it. ``make growth`` ran on its databases afterwards.

``signoff run`` gave SIGNOFF FAIL with three checks failed::

    FAIL  clocks       14 of 16 items passed, 558 s
            fail slew/func/TT: 69.379 ps (at most 60), u_kernel_unit.row_next[229]$_DFF_P_/CLK; 12 of 10663 pins over
    FAIL  drc          3 of 4 items passed, 757 s
            fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (102.61, 18.74) in czc, (102.61, 18.48) in czc; stock blocks have none
    FAIL  record       14 of 17 items passed, 0 s
            fail cell_area_um2: 8129.2, recorded as 8713.9 (within 174)
            fail power_mw: 42.233, recorded as 45.535 (within 0.911)
            fail wire_length_um: 3.4833e+05, recorded as 3.5752e+05 (within 7.15e+03)

The record check compares with release 1.0's figures, and all three of its misses
are gains, so a release run renews the record with ``--record``. The other two
are faults of the build.

Clock-pin slew. Sign-off limits the slew at register clock pins to 60 ps at TT.
One BUFx4f leaf beside the kernel store (``clkbuf_leaf_0_u_kernel_unit.row_next_clk``)
gave 69.8 ps. On the tree's estimate it read 60.6 ps at SS. Over all 495 leaves the
routed TT slew came to 0.73 of the SS estimate on average (standard deviation
0.04), but the leaves beside the kernel store, whose wires detour around the macro,
came to 0.87 to 1.15 of it. The tree stage now upsizes every leaf estimated above
45 ps at SS, a step at a time, which took 146 steps on this placement and left no
leaf above 52.3 ps on the estimate.

M7 width. The trunk rule doubled the width on M6 and M7. A double-width wire
running across M7's direction has edges of twice the minimum width, which the
kit's rule forbids, and the router made one such jog at the trunk. The deck runs on
a sample of windows (71 of 351 here), so release 1.0, which had the same rule,
may have such jogs outside its sample; that was not checked. The extraction gave
the wide M6 wires no lower resistance than single ones, so the rule now keeps the
double spacing and drops the double width.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run signoff 6)
     - Run signoff 7
   * - Setup WNS at SS
     - +40.5 ps
     - +37.4 ps
   * - Hold at FF
     - +6.0 ps
     - +5.9 ps
   * - Final cells (no fill or taps)
     - 59,112
     - 53,464
   * - Hold cells
     - 5,396
     - 1,408
   * - ``scan_en`` tree buffers
     - 1,108
     - 171
   * - Cell area
     - 8,713.9 um2
     - 8,129.2 um2
   * - Sign-off power at TT
     - 45.535 mW
     - 42.233 mW
   * - Static IR drop, worst rail
     - 0.96% (6.69 mV, VSS)
     - 0.70% (4.92 mV, VDD)
   * - Clock insertion and skew at SS (own report)
     - 281.8 ps and 59.7 ps
     - 282.0 ps and 60.9 ps
   * - Worst clock-path transition at SS, routed (own report)
     - 85.5 ps
     - 79.2 ps
   * - Worst register clock-pin slew at TT, routed
     - 44.3 ps at SS (TT not read)
     - 69.8 ps
   * - DRC markers judged
     - 0
     - 2 (M7.W.3)
