Run eco1 1: ECO 1, the angle range flag
=======================================

ECO 1 adds the sticky ``ANGLE_RANGE`` bit to ``STATUS`` and changes ``ID`` to
0x435A4302 (specification, ECO 1: angle range flag). Run eco1 1 took the patched
RTL through the base synthesis script and the ECO stage (``flow/eco_cones.py``,
then ``flow/eco1.tcl``) on release 1.1's final database, the one that run signoff
10 built, and then ``make signoff-eco1``: the GDS, the views, ``signoff run
signoff/czc_eco1.toml`` and the own checks. The flow is commit a4a1b38's, at 8
threads.

The change
----------

The patched synthesis has 51,630 cells against release 1.1's 51,503. ABC maps the
whole flat design at once, so a change of one constant moves the structure of
cones far from it: 3,035 of the 21,519 register, macro, clock-gate and output
endpoints have a different structure. ABC's combinational equivalence check
(``cec``) on both netlists' cones, with registers and ports as named cut points,
proved 3,032 of them equal. Two registers that synthesis leaves unnamed are paired
in their order, and their inputs are among those proved equal.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Change
   * - ``ahb_hrdata[0]``, ``ahb_hrdata[1]``
     - read data of ``ID`` (0x...01 to 0x...02)
   * - ``ahb_hrdata[5]``
     - read data of ``STATUS`` bit 5
   * - ``event_angle_range`` (new)
     - the divider's ``out_of_range`` pulse, named after the top's net
   * - ``u_command.sticky_angle_range`` (new)
     - the sticky bit
   * - ``u_fabric.u_status_sync.first_stage[5]``, ``u_fabric.status[5]`` (new)
     - the sixth bit of the status synchronizer, first and second stage

The cones of these seven endpoints hold 376 cells in the patched synthesis. Where
a gate's structure, down to named registers and ports, equals one in release 1.1's
netlist whose cell is still in the database, the old net is used. That left 187
gates to copy: 36 AO21, 31 NOR2, 22 INV, 13 AO22, 12 AND3, 12 NAND2, 10 OA21, 7
AND2 and 44 others. The read-data cones of the three changed registers lost 50
cells that nothing else used, and the stage removed them.

Placement, clock and scan
-------------------------

``eco1_routed.png`` shows the routed block with the 191 new cells in black: the
read-data cones beside the fabric interface on the west side, the divider's pulse
in the gain builder and the sticky bit between the gain builder and the pixel
input.

Each new cell started at the mean of the pins it connects to and was legalized
into free sites with every release 1.1 cell locked. The largest move in
legalization was 9.0 um. The fill was taken out and placed again, and it is the
same wherever nothing changed. No start cell moved.

Each new register hangs on the clock leaf of the nearest register of its own clock
and takes that register's ``scan_en`` leaf. No clock cell changed.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock leaf
     - Chain position
   * - ``event_angle_range``
     - ``clknet_leaf_64_clk_registers_out``
     - chain 1, after ``u_gain_builder.weight[3][5]``
   * - ``u_command.sticky_angle_range``
     - ``clknet_leaf_57_clk_registers_out``
     - chain 2, after ``cfg_width[9]``
   * - ``u_fabric.u_status_sync.first_stage[5]``
     - ``clknet_4_14__leaf_hclk_registers_out``
     - chain 7, after ``u_fabric.frame_height[3]``
   * - ``u_fabric.status[5]``
     - ``clknet_4_14__leaf_hclk_registers_out``
     - chain 7, right after its first stage

Chains 1 and 2 now hold 1,422 flops and chain 7 holds 716. The scan shift
simulation ran on the ECO netlist and flushed all eight chains with the resets at
1 and at 0.

Routing
-------

The wires of the 383 nets whose pins changed were taken up and routed again on
global route guides made incrementally. The first detailed route stopped with::

    [ERROR DRT-1231] Pin u_zone_unit.word1\[212\]$_DFF_P_/SE does not have access point

on ``scan_en_leaf_36_out``, a net that kept its wire: the kept wires around that
flop covered every access point of its ``SE`` pin. The stage now takes up the
wire of a net named in such an error and routes again, up to three times. The
second route ended with 0 violations after five iterations, and the flow's
extracted timing showed no miss, so no repair ran. The router changed 501 nets in
all (the frozen check's figure), the 384 taken up and 117 neighbours.

Frozen check and targets
------------------------

``signoff run`` compared the final layout with release 1.1's final database. Before
the removed cells and the new clock sinks were listed under ``except``, the check
failed on exactly those::

    fail placement: 50 changes: _61982_ (removed), _61983_ (removed), ...
    fail clock_tree: 4 changes: event_angle_range$_SDFF_PP0_ (added), ...

With them listed, ``signoff run --only frozen`` passed (in its own output folder).

.. list-table::
   :header-rows: 1

   * - ECO 1 target
     - Bar
     - Run eco1 1
   * - Cells added
     - at most 752 (twice the 376 cone cells)
     - 191
   * - Cells removed
     - only from a changed cone
     - 50, all from the three read-data cones
   * - Cells resized, cells moved
     - none moved
     - 0, 0
   * - Nets routed again
     - given here
     - 501
   * - Slack, every mode and corner
     - at most 5 ps below release 1.1's
     - at most 0.9 ps below (table below)

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, release 1.1 (run signoff 10)
     - Setup, run eco1 1
     - Hold, release 1.1
     - Hold, run eco1 1
   * - func SS
     - +18.1 ps
     - +18.3 ps
     - +18.6 ps
     - +17.7 ps
   * - func TT
     - +184.0 ps
     - +183.6 ps
     - +15.3 ps
     - +14.4 ps
   * - func FF
     - +238.9 ps
     - +238.4 ps
     - +5.9 ps
     - +5.9 ps
   * - shift SS
     - +370.1 ps
     - +369.7 ps
     - +18.6 ps
     - +17.7 ps
   * - shift TT
     - +549.1 ps
     - +548.9 ps
     - +15.3 ps
     - +14.4 ps
   * - shift FF
     - +646.3 ps
     - +645.6 ps
     - +5.9 ps
     - +5.9 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run signoff 10)
     - Run eco1 1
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
   * - Wire length, vias
     - 348,713 um, 519,963
     - 351,299 um, 522,608
   * - DRC, LVS
     - clean
     - clean

The new logic toggles too seldom in the workload to move the power figure.

The timing models moved at the AHB ports that the copied read-data cones touch.
At SS (late models) ``ahb_hwdata[5]``, ``[0]`` and ``[1]`` need 179, 153 and 96 ps
more setup, ``ahb_haddr[2]`` 74 ps and the other address bits up to 47 ps, and
``ahb_hrdata[5]`` and ``[1]`` leave 52 and 40 ps later; the hold needs at
``ahb_haddr`` fell by up to 29 ps. At FF the changes are under half of these.
The copied gates sit at the mean of pins that lie far apart, so their wires are
longer than the old cone's (on ``ahb_hwdata[5]`` five copied gates now lie between
the port's buffer and ``ahb_hrdata[5]``, two of them at about 70 ps each). Every
port path still meets its budget: the worst setup slack on that path is 757 ps at
SS, and ``ahb_hrdata[5]`` has 984 ps against its output budget.

Sign-off and own checks
-----------------------

``signoff run signoff/czc_eco1.toml`` passed 28 checks, equivalence of the final
netlist with the patched synthesis and with the patched RTL among them, and the
netlist simulations of the twelve runs on both netlists. It failed on ``frozen``
(before the ``except`` list) and on ``record``, since ``runs/signoff.csv`` had no
row for the ECO configuration yet; the release run records it. Every own check
passed on the ECO block: the scan shift simulation, the clock report on the final
database at SS, TT and FF in both modes (the worst clock-tree slew 60.4 ps, as in
release 1.1), the floorplan check, the abutment and model checks at SS, TT and FF,
the SLVT share and outline, the power breakdown, and the four-state and three-copy
chain tests on the patched sources. The power breakdown at first failed on the 187
copied gates, which fell in no class, and now counts them as logic. The abstract
LEF is the same as release 1.1's, byte for byte.

What failed or went unchecked
-----------------------------

- A first trial ran on a build folder whose final database was not release 1.1's.
  It was found when make began to rebuild that folder's early stages, stopped, and
  its results were discarded. Run eco1 1 ran on the database of run signoff 10.
- A run of the stage stopped after routing on a Tcl error of its own (the DRC
  report's path was not substituted in the retried route). It was fixed and the
  stage run again from the start.
- No setup or hold repair was needed, so the stage's repair branch has not run.
- The clear-status sweep of the bench reaches a clear and a set on one edge, but
  the bench accepts either outcome there (the design review, row E3).
- The netlist simulations count the twelve runs of the main bench only. The ECO's
  own cases run in the second bench, on the RTL. The equivalence checks prove the
  netlists against the patched RTL.
