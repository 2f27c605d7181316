Run signoff 8
=============

Run signoff 8 made the release 1.1 flow again after run signoff 7's two faults were
mended: leaves estimated above 45 ps of clock slew at SS are upsized in the tree
stage, and the trunk rule keeps double spacing at single width. It ran ``make
signoff`` (8 threads) at commit dbc1171 in a worktree whose build folder held run
signoff 7's synthesis; a comment change in the common stage script made every
stage after synthesis run again.

``signoff run`` gave SIGNOFF FAIL on two checks::

    FAIL  clocks       14 of 16 items passed, 379 s
            fail slew/func/TT: 60.354 ps (at most 60), u_kernel_unit.row_next[229]$_DFF_P_/CLK; 2 of 10663 pins over
    FAIL  record       13 of 17 items passed, 0 s
            fail cell_area_um2: 8137.3, recorded as 8713.9 (within 174)
            fail power_mw: 42.318, recorded as 45.535 (within 0.911)
            fail setup_slack_ns: 0.012721, recorded as 0.040472 (within 0.02)
            fail wire_length_um: 3.4871e+05, recorded as 3.5752e+05 (within 7.15e+03)

The DRC check passed on its sample, with no width marker.

The clock-pin slew was missed by 0.35 ps at the same leaf as in run signoff 7
(``clkbuf_leaf_0_u_kernel_unit.row_next_clk``). The tree stage had upsized it to
BUFx8, which brought its estimate under 45 ps at SS, but legalization left the
buffer at ``x = 131.4`` um while its 20 registers lie between 112.4 and 121.7 um,
and the routed wire reaches round the kernel store. The estimate cannot see that
detour, so the fix went into the ECO stage, which reads extracted wires: any leaf
above 62 ps at SS (about 54 ps at TT on the same wire) is upsized there a step at a
time. Run signoff 9 made that change on this run's routed database.

Setup slack fell to +12.7 ps from release 1.0's +40.5 ps. The worst path runs in the
zone unit from ``gen_phase`` to ``next_vertical[3]`` (930 ps of data path), the
tail that the wire estimate's record names: extraction read it about 21 ps worse
than the global route estimate, and the global route stage now repairs setup to
20 ps in place of 30. The path's capture leaf (``clkbuf_leaf_19_clk_registers_out``)
was upsized to BUFx12f and clocks its registers 44.7 ps ahead of the launch
register at SS, of which common path pessimism removal gives back 30.8 ps. The
slack stays positive in both modes and at every corner. The other record misses are
gains.
