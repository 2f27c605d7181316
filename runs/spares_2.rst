Run spares 2: spare flops on their neighbours' clock nets
=========================================================

Run spares 2 took the fixes of run spares 1 (commits 6f934eb to 77c5c0b): a spare
module took its clock's ungated root only where an ungated register of its group
lay within 25 um, and otherwise the clock net of its nearest register, and the
clock tree stage put a repeater on each tree wire that ran more than 100 um round
an SRAM. It ran from the spare stage in run spares 1's build folder, at 8 threads,
and its final DEF was equal byte for byte to that of a release run of commit
77c5c0b that was stopped once this run's sign-off had failed.

19 of the 48 modules went on a gated net, and the tree stage put three repeaters
in, two of them on the zone-unit leaves east of the zone map. The clock report
then passed on the tree's and the final database at every corner and in both
modes:

.. list-table::
   :header-rows: 1

   * - Routed tree at SS
     - Release 1.1 (run signoff 10)
     - Run spares 1
     - Run spares 2
   * - ``clk`` insertion
     - 279.7 ps
     - 305.9 ps
     - 288.4 ps
   * - ``clk`` skew (limit 80 ps)
     - 62.2 ps
     - 90.7 ps
     - 70.7 ps
   * - Worst clock-path slew (limit 100 ps)
     - 60.4 ps
     - 120.6 ps
     - 63.7 ps

Sign-off failed the equivalence check::

    error registers 28 of 10737 registers' next states are undecided: spare_01_flop0, spare_02_flop0, spare_02_flop1, spare_07_flop1, spare_14_flop1 and 23 more

Run spares 1, with every spare flop on the ungated root, had passed it. A spare
flop behind a clock gate keeps its state while the gate is shut, so its next state
depends on its own state, which the synthesized netlist has no register to match.
On the ungated root its next state is the tied ``D``, a constant. Every other check
passed but the record, which still compares with release 1.1 (setup +31.7 ps and
hold +6.5 ps at the worst corner, 54,207 final cells, 8,222.2 um2, 42.541 mW).

The spare flops went back on the ungated root (commit 041c8d4). The repeater rule
now covers every tree wire longer than 100 um, counted round the SRAMs, so that a
leaf that serves far spare modules alone is fed as run spares 1's leaf of six
spare flops would have needed. The own checks after the clock report (abutment,
model check, targets, power breakdown, growth, and the chain, four-state and
register-level tests) did not run: the run was stopped after the clock report
in favour of the next release run.
