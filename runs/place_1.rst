Place 1: first placement of the full design
===========================================

The first run of our own flow on the full RTL at TAPS = 9 (commit 1493fb2), from
synthesis through scan swap, global placement, scan stitching and detailed
placement with repair at SS. The clock is 1.0 ns from the start.

Cell count and TAPS
-------------------

.. list-table::
   :header-rows: 1

   * - Count
     - TAPS = 6
     - TAPS = 9
   * - Synthesized cells
     - 44,534
     - 51,638
   * - Placed cells, after repair, without tap and fill cells
     - not placed
     - 51,343
   * - Placed cells without buffers
     - not placed
     - 49,488

The TAPS = 6 count comes from a synthesis of commit 95d9d55; TAPS = 12 was started
but its count was not read. The specification asks for the value nearest 52,000
cells as placed, so TAPS stays at 9. Repair removed more of the synthesis buffers
than it added.

Floorplan
---------

The floorplan script sizes the core from the synthesized area (6,879 um2 of cells
and 9,951 um2 of SRAMs) at 53% and an aspect of 2.2, and rounds the die width to the
10.8 um strap period::

   die_um 270.000 122.040
   core_um 267.840 119.880
   utilization 0.5297
   aspect 2.234

Placed utilization is 56% (cell area 7,931 um2 after scan swap and repair).

Timing
------

Lines from the logs::

   3_1_global: WNS 21.1 ps, TNS 0.0 ps
   3_3_detail: WNS 25.0 ps, TNS 0.0 ps
   cells: 51343 (49488 without buffers), 10669 flops (10667 scan), SLVT 0.0%, area 7931.3 um2
   worst slack min -13.55

Setup is met at SS with ideal clocks, scan flops, clock gates, derates and
uncertainty in, so no RTL path had to be shortened for the placement target (WNS of
-50 ps or better). The worst setup paths at placement were the holding registers'
crossing into the core (bounded at 1.0 ns) and the gain interpolation's first stage.
Hold at FF is -13.6 ps before the clock tree and is left to hold repair after it.
The SLVT share is 0% because no repair needed SLVT cells yet.

What was checked
----------------

``make ci-place`` passed: check_setup shows no unconstrained endpoint in either
mode, no SDC name matches nothing, the SRAMs are legal, and every supply pin is on
its net. The floorplan check passed on ``3_2_stitch.odb`` (utilization, keep-outs,
pin sides and offsets, SRAM orientations with clock pins in their south half, scan
flops, M1 to M7 for signals). ``signoff run --early`` on ``3_2_stitch.odb`` and
``3_3_detail.odb`` gave SIGNOFF PARTIAL with lock, placement, sdc, constrained and
exceptions passing.

Both own checks were seen to fail on planted faults: ``make check-floorplan-fault``
turns LB1 to R0 and moves ``chain_out_sync`` one M4 track, and the check fails on
the orientation, the clock-pin side and the chain twin offset;
``make check-place-fault`` misspells ``chain_out_*`` in a copy of the SDC, moves LB0
onto LB1 and disconnects one VDD pin, and the gate fails on each.

Not run
-------

Clock tree, routing, extraction and every sign-off check after placement.
``scan_en`` is buffered as a chain about 25 buffers deep and needs a tree. The scan
outputs sit together at the south-east corner, so the western chains have long
stitching wires.
