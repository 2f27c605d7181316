Signoff 1 to 4: whole runs of make signoff
==========================================

Run signoff 1 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
b0cadbf, with an empty build folder, at 8 threads: synthesis to GDS, the views, the
whole ``signoff run`` in both modes at SS, TT and FF, and the project's own checks.
It took 1 hour 43 minutes. Every stage gave the same figures as the trial of run
route 3.

Runs signoff 2 and 3 are the same command in a second clone, at commits 7a507f2 and
cd53ced. They reused run signoff 1's databases up to detailed routing, whose inputs
(scripts, constraints, RTL and settings) have the same content, so make rebuilt
only from the ECO stage on.

Signoff 1
---------

::

   SIGNOFF FAIL czc (not signed off): 25 passed; failed: slack; open: electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Slack failed only on its own pending row, which route 2's misses had left there::

   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row czc:slack: remove the row

so setup and hold passed in both modes at every corner. Electrical was open on one
pin in each mode at SS::

   fail slew/func/SS: 1 pins over; worst _57140_/A 0.3223 ns (at most 0.32)

Of the own checks, the scan shift simulation passed on all eight chains, the clock
report passed on the tree's and on the final database at every corner, the SLVT
share, utilization and outline passed, and the four-state and chain tests passed.
The floorplan check stopped on the routed database::

   Error: check_floorplan.tcl, 167 Invalid method. Must be one of: ...

because its layer check called a method that ``dbWire`` does not have. On the
placed databases of CI it had never met a wire. It now reads the layers with the
wire decoder (commit 9e23862) and passed on this run's final database when run
alone. Lock is not applicable outside the project's own checkout, and record because
the run wrote ``runs/signoff.csv``.

Signoff 2
---------

The ECO stage of commit 7a507f2 buffers every load whose extracted slew is over 85%
of the limit. The slew report that it reads lists drivers too, and the stage handed
the flop that drives the slow net to ``insert_buffer`` as a load. The net came out
with two drivers, and sign-off caught it in six checks::

   fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": eco_slew_0_out14528
   fail registers: 3 of 10669 registers' next states differ from the synthesised netlist: u_zone_unit.next_right[2], ...
   fail final/test=workload: fails from seed1: BENCH FAIL output 1911 at edge 3389: ...

The scan trace broke on the same net (``chain 1: trace disagrees, broken after 770
flops: eco_slew_0_out14528 has 2 drivers``). Electrical passed every item but its
stale pending row. The stage now takes loads only, builds the buffer with odb, and
stops if either net has other than one driver (commit cd53ced).

Signoff 3
---------

::

   SIGNOFF PASS czc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ECO stage buffered one net, the one of run signoff 1's slew miss, and the whole
``make signoff`` exited 0: every own check passed on the same build. The run took 41
minutes from the ECO stage on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signoff 1
     - Signoff 3
   * - setup slack, SS (func)
     - +5.2 ps
     - +6.2 ps
   * - hold slack, worst (FF)
     - +3.9 ps
     - +6.7 ps
   * - setup and hold slack, shift mode at SS
     - +269 ps, +6.3 ps
     - +283 ps, +7.7 ps
   * - pins over the slew limit
     - 1 in each mode at SS
     - 0
   * - placed cells, cell area, utilization
     - 63,964, 9,059 um2, 59.5%
     - 63,965, 9,059 um2, 59.5%
   * - clock latency, skew, port-register skew (sign-off's measure)
     - 267 ps, 41 ps, 19 ps
     - 268 ps, 45 ps, 20 ps
   * - power on the workload, static IR drop
     - 45.8 mW, 0.80%
     - 45.8 mW, 0.80%

The abutment check passed at every corner. Worst chain-path slack into the east
copy, flat and on the models:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup flat / model (ps)
     - Hold flat / model (ps)
     - Largest difference (ps)
   * - SS
     - 423.14 / 421.20
     - 155.10 / 156.44
     - 2.07
   * - TT
     - 575.57 / 574.05
     - 105.33 / 106.26
     - 1.81
   * - FF
     - 651.95 / 650.92
     - 72.45 / 73.24
     - 2.22

The pin check found 34 edge pins (30 chain, 4 supply) and all 17 pairs meet. The
scan shift simulation traced all 10,667 scan flops on the eight chains and passed.
The clock report of the final database read:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion (ps)
     - clk skew (ps)
     - hclk insertion (ps)
     - hclk skew (ps)
   * - SS
     - 290.6
     - 47.0
     - 148.6
     - 21.8
   * - TT
     - 234.8
     - 39.9
     - 124.2
     - 24.1
   * - FF
     - 206.5
     - 37.5
     - 112.7
     - 26.1

The clock-tree slew is at most 122.6 ps at SS (the long wire into a far clock-gate
group), and 53.1 ps at the register clock pins. The constraints set no clock slew
limit, so the report prints these without a bound.

A second ``signoff run`` on the same build, in the project's own checkout, compared
the lock and the figures in ``runs/signoff.csv`` as well::

   SIGNOFF PASS czc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The fault targets, which ``make signoff`` does not run, were then run on this build
with ``make clock-report-fault check-floorplan-fault abutment-fault`` and passed,
which means that each planted fault failed its check::

   FAIL clk skew 47.0 ps is over 10.0 ps at ss
   FAIL clock net clk has no parasitics
   FAIL line1 is R0, planned MX
   FAIL no signal wire above M7
   FAIL east chain_in_angle[0] at y 12.288 to 12.312 um on M4 does not meet chain_out_angle[0] of the west copy
   FAIL ss chain bit sync setup slack: model 401.20 ps, flat 423.14 ps, -21.94 ps apart, over 10 ps

This run is not one run from an empty build folder, since it reused run signoff 1's
databases up to detailed routing.

Signoff 4
---------

Run signoff 4 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
30194e3 with an empty build folder, at 8 threads, from synthesis on. It took 1 hour
35 minutes and exited 0::

   SIGNOFF PASS czc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every stage gave the figures of runs signoff 1 and 3, and the ``runs/signoff.csv``
that it wrote equals the one that run signoff 3 wrote. Every own check passed: all
eight chains flushed, the clock report passed at every corner on both databases,
and the abutment check gave the same slacks as in run signoff 3.

Clock report of run signoff 1
-----------------------------

Insertion and skew are midway between early and late arrival, over every register
and SRAM clock pin.

.. list-table::
   :header-rows: 1

   * - Database
     - Corner
     - clk insertion (ps)
     - clk skew (ps)
     - hclk insertion (ps)
     - hclk skew (ps)
   * - tree, estimated
     - SS
     - 310.8
     - 43.4
     - 144.4
     - 17.3
   * - final, extracted
     - SS
     - 288.0
     - 42.7
     - 148.2
     - 21.3
   * - final, extracted
     - TT
     - 231.8
     - 35.0
     - 123.8
     - 23.6
   * - final, extracted
     - FF
     - 203.3
     - 32.2
     - 112.3
     - 25.7
