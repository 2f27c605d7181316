Run signoff 9
=============

Run signoff 9 took run signoff 8's detailed-routed database (commit dbc1171) through
the ECO, ECO route and final stages again with the flow of commit c8977f3, whose
ECO stage upsizes clock leaves near the clock-pin slew limit. A first attempt at
commit c47b9ae stopped in that stage, since ``repair_design`` refused the swapped
leaf's extracted parasitics (``EST-0104``), and the swap now comes after the timing
repairs. The stages up to detailed routing have the same
inputs in both commits, so their databases are run signoff 8's. ``make signoff``
then ran the views, ``signoff run`` and every own check (8 threads).

The ECO stage upsized one leaf::

    eco: 102 hold cells added
    eco: 1 clock leaf upsizing steps
    eco: 5 nets near the slew limit buffered

``signoff run`` passed every check but the record check, which compares with
release 1.0's recorded figures and failed on the gains and on the setup slack::

    FAIL  record       13 of 17 items passed, 0 s
            fail cell_area_um2: 8137.4, recorded as 8713.9 (within 174)
            fail power_mw: 42.318, recorded as 45.535 (within 0.911)
            fail setup_slack_ns: 0.018111, recorded as 0.040472 (within 0.02)
            fail wire_length_um: 3.4871e+05, recorded as 3.5752e+05 (within 7.15e+03)
    SIGNOFF FAIL czc (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release run writes the record anew with ``--record``. The clock check now
passes::

    slew/func/TT 54.999 ps (at most 60), u_kernel_unit.vertical_next[227]$_DFF_P_/CLK; 0 of 10663 pins over

The own checks were still running when the release commit was made, so the
figures of the clock report, the abutment check and the model check that the
release notes give are run signoff 8's, marked so. They all passed afterwards, with
these figures on the final database::

    ss clk: 9954 sinks, insertion 279.7 ps (latest late 302.2), skew 62.2 ps, mean 257.7 ps
    ss func: clock-tree slew at 12432 pins (10668 register and SRAM clock pins, 0 other ends), worst 60.4 ps at clkbuf_4_15_0_u_line_buffers.u_line_ram0.rdata_clk/A, at the ends 57.3 ps
    ss chain: worst setup flat 414.51 ps, model 413.75 ps; worst hold flat 148.09 ps, model 148.59 ps; largest difference 1.98 ps
    ss: 32 port groups, largest difference 9.71 ps
    total: 42.320 mW (Liberty 31.820 mW, SRAM estimate 10.500 mW); sign-off 42.318 mW
    growth: every added cell is in a class, and the classes add up to the change

The scan shift simulation, the floorplan check, the SLVT share, utilization and
outline, and the four-state and three-copy chain tests passed too. The largest
model difference, 9.71 ps at ``pix_in_valid`` at SS, is near the check's 10 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run signoff 6)
     - Run signoff 8
     - Run signoff 9
   * - Setup at SS, functional / shift
     - +40.5 / +328.8 ps
     - +12.7 ps / not read
     - +18.1 / +370.1 ps
   * - Hold at FF / SS
     - +6.0 / +25.6 ps
     - +5.9 ps
     - +5.9 / +18.6 ps
   * - Register clock-pin slew at TT (limit 60 ps)
     - not read
     - 60.354 ps
     - 54.999 ps
   * - Final cells / hold cells
     - 59,112 / 5,396
     - 53,489 / 1,426
     - 53,489 / 1,426
   * - Cell area
     - 8,713.9 um2
     - 8,137.3 um2
     - 8,137.4 um2
   * - Power at TT
     - 45.535 mW
     - 42.318 mW
     - 42.318 mW
   * - Static IR drop, VDD / VSS
     - 0.77% / 0.96%
     - 0.70% / 0.63%
     - 0.70% / 0.63%
   * - Wire length
     - 357,520 um
     - 348,710 um
     - 348,710 um

