Run eco3 1: the slots in use and the holding registers' load in metal
======================================================================

ECO 3 mends two faults of release 1.4 from the spare cells of its routed block.
The gain builder counted, for the slots in use, the record of a frame id that
starts in the same cycle, so a luminance-map write on a start-of-frame edge
could be refused for a slot that only the previous frame of that id had used.
The fabric kept ``hresetn`` in the enable of the holding registers' clock gate,
so an assertion close to the edge that raises ``command_request`` could block
the load, or pass it to only some registers. The ECO 3 synthesis of the
patched RTL serves only sign-off's equivalence check.

The run started from release 1.4's ``6_final.odb``, rebuilt at 8 threads from
the same sources as run signoff 15. Its stage stamps matched, so no stage of
release 1.3 or ECO 2 ran again. ``make eco3`` (commit 802a979, 8 threads) took
905 s, and ``make signoff-eco3`` followed. The ECO 3 copy in
``build/eco3/src`` was put together outside make from the same patches (ECO 2's,
then ECO 3's constraints, RTL, testbench and test patches), because ``make
eco3-src`` was not yet in the tree at that commit.

Mapping
-------

The slots-in-use logic reads ``frame_active[id]`` through four inverters
(``_79197_``, ``_79199_``, ``_79201_``, ``_79204_``) whose outputs also feed the
pixel input's ``ready``, the frame records and the kernel unit, so those stay.
Only their twelve loads inside the slots-in-use cone move, onto
``frame_active[id] & ~(frame_start & frame_id == id)``. That is a NOR of the
record's ``QN`` and the decode ``frame_start & frame_id == id``, which the
netlist already has as the records' write enables. ``_85360_``, the NOR2 that
makes the holding registers' gate enable from ``~hold_load`` and the buffered
``~hresetn``, gets logic 0 on its reset input from module 13's tie net, so the
enable is ``hold_load`` and no gate is added.

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs (release 1.4 nets)
     - Output net
     - Loads
   * - ``spare_20_nor0``
     - ``_00478_`` (``frame_active[0]`` QN), ``_18565_`` (start of id 0)
     - ``eco3_slot_active_0``
     - ``_79205_/B2``, ``_79216_/B2``, ``_79226_/B2``
   * - ``spare_41_nor0``
     - ``_00475_``, ``_18559_`` (id 1)
     - ``eco3_slot_active_1``
     - ``_79206_/B1``, ``_79214_/B2``, ``_79227_/B1``
   * - ``spare_20_nor1``
     - ``_00472_``, ``_18553_`` (id 2)
     - ``eco3_slot_active_2``
     - ``_79207_/A1``, ``_79217_/A1``, ``_79228_/A1``
   * - ``spare_41_nor1``
     - ``_00469_``, ``_38356_`` (id 3)
     - ``eco3_slot_active_3``
     - ``_79206_/A1``, ``_79214_/A2``, ``_79227_/A1``
   * - ``spare_13_low`` (tie net ``spare_13_tie``)
     - none
     - ``spare_13_tie``
     - ``_85360_/A``, moved from ``_24203_``

Modules 20 (gain builder) and 41 (pixel input) are the ``clk`` modules nearest
the slots-in-use gates and the four records, 10 to 20 um from either. Module 13
is the ``hclk`` module nearest ``_85360_`` (about 18 um), and its tie net still
serves its unused gates. The nets were found on release 1.4's final netlist: the decode nets
by their function of ``frame_start`` and ``frame_id`` alone, the inverters'
loads by the fan-in cone of the ``refused`` register. The nine gates whose inputs
move reach only ``u_gain_builder.refused``, the luminance RAM's ``ce_in`` and
``we_in`` and its ``read_pending`` register, and ``_85360_`` drives only the
hold gate's ``ENA``. Every touched net keeps a driver and a load (the stage
checks it): the inverters keep three to five loads each, ``_24203_`` keeps 28.
The equivalence check then proved the final netlist equal to the ECO 3
synthesis.

The stage
---------

::

    eco3: 21 pins connected, 4 new nets, 5 spares used, 13 pins re-pointed
    eco3: cells added 0, removed 0, moved 0, resized 0, fill 437372
    eco3: 20 nets routed again on M2 M3 M4 M5 M6 V1 V2 V3 V4 V5, detailed route 770 s

The incremental global route printed no message and wrote no congestion
report. The detailed router's first pass left 88 violations on M2, V2 and M3
(33 end-of-line keep-out, 27 shorts, 18 rechecks, 7 spacing, 3 end-of-line),
then 4, 4 and 0; the DRC report is empty and the antenna check found none.

New wires
---------

.. list-table::
   :header-rows: 1

   * - Net
     - Length (um)
     - Layers (um)
   * - ``eco3_slot_active_0``
     - 11.6
     - M2 2.5, M3 7.0, M4 2.1
   * - ``eco3_slot_active_1``
     - 21.3
     - M2 0.6, M3 3.4, M4 17.3
   * - ``eco3_slot_active_2``
     - 13.1
     - M2 3.9, M3 8.1, M4 1.1
   * - ``eco3_slot_active_3``
     - 20.7
     - M2 0.4, M3 0.8, M4 0.5, M5 1.9, M6 17.0
   * - ``spare_13_tie`` (the module's tie net, now also to ``_85360_``)
     - 21.6
     - M2 6.2, M3 12.0, M4 3.4

The four records' ``QN`` nets and the four decode nets took a new branch each
(13.8 to 22.7 um in all), and ``_24203_`` was routed again at 48.4 um.

New paths
---------

The stage's figures on the routed wires (``reports/eco3_paths.txt``):

.. list-table::
   :header-rows: 1

   * - Through
     - Setup at SS (ps)
     - Hold at SS / FF (ps)
   * - ``eco3_slot_active_0``
     - +136.0
     - +258.4 / +118.8
   * - ``eco3_slot_active_1``
     - +179.2
     - +277.5 / +126.4
   * - ``eco3_slot_active_2``
     - +164.6
     - +230.7 / +103.7
   * - ``eco3_slot_active_3``
     - +200.1
     - +264.6 / +121.5
   * - the nine slots-in-use gates' outputs, worst
     - +106.5
     - +204.2 / +92.2
   * - ``u_fabric.hold_enable`` (gating check at the hold gate)
     - +2,088.5
     - +236.3 / +137.1

The setup paths end on the luminance RAM's ``we_in`` and the hold paths on
``refused``. The worst path through the slots-in-use gates does not pass
through the new nets, and read +106.0 ps on release 1.4 (the same timing, with
ECO 3's constraints, on both final netlists). The new paths from
``frame_start`` through the decode nets read +136.0 ps at worst, where the
decode nets' worst path read +288.9 ps before. The hold gate's enable had
+807.9 ps of setup while ``hresetn`` reached it.

Constraints
-----------

``eco/eco3/constraints.patch`` takes ``hresetn`` out of the AHB inputs into a
section of its own in the copy's ``czc_func.sdc``. Its release keeps the bus
inputs' budget, and only the hold check on its fall is cut, with the hold load
check as the proof that a fall taken an edge apart by different registers
cannot split the holding registers' load. The first form of the patch also
bounded the fall with ``set_max_delay 1000 -ignore_clock_latency`` from an
input delay of 0, and sign-off's early run failed it::

    fail input_delay/func: hresetn: [0, 0] ns as written at SS (min at most 0, max at least 1.25)

The specification's limits hold ``hresetn`` to the AHB input budget of 1.25 ns
on every edge, and the longest ``set_max_delay`` to 1.0 ns, so a fall launched
1.25 ns into the cycle cannot carry such a bound. The fall therefore keeps the
budget, and its setup check bounds the wire to every fabric register. The
early run then passed sdc, constrained and exceptions (15 exceptions, one more
than release 1.4's). ``czc_shift.sdc`` is unchanged, since in shift mode the
tester drives ``hresetn`` like every other input on the shift clock.

Sign-off
--------

``make signoff-eco3`` gave::

    SIGNOFF FAIL czc_eco3 (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

The record check fails because ``runs/signoff.csv`` has no ``czc_eco3`` row
until a run with ``--record`` writes it. The equivalence check proved 83 of 83
outputs and 10,713 of 10,713 registers' next states equal to the ECO 3
synthesis. The frozen check passed 13 of 13 items, with ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0, and M7, V6, M8,
V7, M9 and V8 unchanged. Every goal passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run signoff 15 (release 1.4)
     - Run eco3 1
   * - Setup slack at SS / TT / FF, functional
     - +45.8 / +188.3 / +256.2 ps
     - +45.8 / +188.3 / +256.2 ps
   * - Setup slack at SS / TT / FF, shift
     - +371.3 / +539.6 / +627.1 ps
     - +371.3 / +539.6 / +627.1 ps
   * - Hold slack at FF / TT / SS, both modes
     - +1.2 / +13.5 / +22.1 ps
     - +1.2 / +13.5 / +22.2 ps
   * - Sign-off power at TT
     - 42.758 mW
     - 42.758 mW
   * - Static IR drop, worst rail
     - 0.679%
     - 0.679%
   * - ``clk`` insertion and skew at SS (own report)
     - 295.8 and 77.2 ps
     - 295.8 and 77.2 ps
   * - Register clock-pin slew at TT (sign-off)
     - 51.4 ps
     - 51.4 ps
   * - Cells, cell area
     - 54,391, 8,236.2 um2
     - equal
   * - Wire length
     - 353,628 um
     - 353,760 um

The slack figures are equal to the picosecond (functional setup at SS
+45.778 ps and hold at FF +1.245 ps in both runs). The own checks of
``signoff-eco3`` passed: the scan shift simulation through all eight chains of
the ECO's netlist, the clock report at SS, TT and FF in both modes, the
floorplan check with the spares of both ECOs listed as used, abutment (within
3.5 ps), the model check (within 8.4 ps, ``hresetn`` within 2.6 ps), the SLVT
share, utilization and outline, the power breakdown, the mask comparison and
its fault target, the stage's moved-spare fault, and the copy's chain and
register-level tests. Only M1 to M6 and V1 to V5 differ from release 1.4's GDS,
and the LEF abstract is release 1.4's byte for byte::

    layer      name                    base shapes  change shapes  XOR polygons  XOR area um2
     19/0      M1 drawing                     1158           1163           155        0.0614
     20/0      M2 drawing                   244636         244700           338        2.2429
     21/0      V1 drawing                       75             80           155        0.0502
     25/0      V2 drawing                      243            284           527        0.1707
     30/0      M3 drawing                   218403         218494           313        2.8540
     35/0      V3 drawing                       71             92           163        0.0704
     40/0      M4 drawing                    33096          33144            79        2.7675
     45/0      V4 drawing                        0             10            10        0.0058
     50/0      M5 drawing                     5963           5981             6        0.0805
     55/0      V5 drawing                        0              2             2        0.0015
     60/0      M6 drawing                     1971           1974             1        0.5452

``eco3_routed.png`` shows the five used spares and every differing shape.

What failed or was not checked
------------------------------

- The record check, until a ``--record`` run.
- The four-state test of the ECO 3 copy did not compile: Icarus stops on
  ``tb/czc_tb_driver.sv`` lines 1281 and 1394 of the patched testbench, a bit
  select of a function's result. It did not run.
- ``make hold-load`` was not in the tree at commit 802a979, so ``signoff-eco3``
  ended on "No rule to make target". The check's script, run alone on the two
  final netlists, passed on the ECO's (329 holding registers, 0 of 988 inputs
  reached by ``hresetn``) and failed on release 1.4's (``hresetn`` reaches the
  gate's ``ENA`` through ``_85360_``).
- Release 1.4's GDS and views were made in this build folder for the mask and
  LEF comparison, the views at 4 threads.
- Sign-off counts 23 nets rerouted, the stage 20. The difference was not traced.
