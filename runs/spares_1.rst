Run spares 1: first layout with the spare modules
=================================================

Run spares 1 built the RTL with the angle range flag and the first spare stage,
from synthesis to sign-off, at 8 threads in its own build folder (commit 54a4993
for the flow). It failed two own checks, the clock report and the abutment check,
and led to the clock choice of the spare flops, the clock tree's detour repeaters
and a fix of the abutment script.

The final stage stopped first on its own guard against a net named like an
instance::

    Error: final.tcl, 21 48 nets named like instances: spare_47_low spare_46_low ...

The tie nets carried the tie cells' names, since both were ``spare_NN_low``. The
nets are now ``spare_NN_tie`` (commit 71a85a8). The routed database was renamed by
hand in a copy, and the final stage and ``signoff run`` continued on that copy.
The flow, run again from the spare stage with the new names, gave a final DEF
equal to the copy's byte for byte.

Sign-off passed every check but the record, which compares with release 1.1's
figures and failed on the count of excepted endpoints (5,600 against 5,592)::

    SIGNOFF FAIL czc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run signoff 10)
     - Run spares 1
   * - Setup slack at SS, functional / shift
     - +18.1 / +370.1 ps
     - +30.2 / +357.1 ps
   * - Hold slack at FF / SS
     - +5.9 / +18.6 ps
     - +2.1 / +23.0 ps
   * - Final cells (no fill, taps or SRAMs)
     - 53,489
     - 54,520 (672 of them spares)
   * - Cell area
     - 8,137.4 um2
     - 8,246.8 um2
   * - Sign-off power at TT
     - 42.318 mW
     - 42.778 mW

The own checks passed but two. The scan shift simulation flushed all eight chains
(1,433 or 1,434 flops on ``clk``, 724 on ``hclk``), and the floorplan check held
the 48 spare modules on the final layout. The clock report failed on the routed
tree at every corner::

    FAIL clk skew 90.7 ps is over 80.0 ps at ss
    FAIL ss func clock slew 120.6 ps (rise) at clkbuf_leaf_15_clk_registers_out/A (BUFx4f_ASAP7_75t_SL) is over 100.0 ps
    FAIL ss func clock slew 115.9 ps (rise) at clkbuf_leaf_11_u_zone_unit.u_word1_gate.gated_clk/A (BUFx4f_ASAP7_75t_SL) is over 100.0 ps

The tree stage's database had passed (64.3 ps of skew at SS on the estimate).
``clkbuf_leaf_15_clk_registers_out`` drives six spare flops alone, those of three
modules in the table channel, where no ungated ``clk`` register stands. The tree
fed it from a buffer at (94.9, 27.3) um, about 120 um away. The zone-unit leaf
at (131.9, 67.5) um is fed from (50.5, 77.8) um: a few of that gate's registers
were placed east of the zone map, and the wire runs round the SRAM's south end,
about 155 um, which the estimate took for 92 um. Release 1.1's placement had no
such register.

The abutment check's flat timing stopped on the spare gates' open outputs::

    Error 2204: abutment.tcl line 1, get_property NULL is not an object.

It looks up the net of every driver without parasitics, and a spare gate's output
has a pin but no net.

Fixes, in the runs that follow:

- Run spares 2 put a module far from ungated registers on its nearest register's
  clock net, which passed the clock report but failed the equivalence check
  (runs/spares_2.rst). The spare flops are back on the ungated root since commit
  041c8d4.
- The clock tree stage puts a BUFx12f at the middle of each tree wire that runs
  more than 100 um, counted round the SRAMs, fed from the driver's own input. Fed
  from the driver's output instead, the repeater made the far zone-unit leaf the
  latest on the tree stage's estimate (75.3 ps of skew at SS against 63.0).
- The abutment script skips a driver pin without a net.

The model check, the SLVT share and outline, the power breakdown, the cell growth
record and the chain, four-state and register-level tests passed. Their figures
are not recorded here, since the layout was replaced.
