Runs eco2 1 and eco2 2: the late-sync flag in metal
===================================================

ECO 2 connects twelve spare cells of release 1.3's routed block into the
late-sync flag (specification, ECO 2) and routes only the nets whose pins
changed. Both runs started from release 1.3's ``6_final.odb`` of run signoff 14,
whose stage stamps matched, so no release 1.3 stage ran again. They used 8
threads.

Run eco2 1 (commits 216ca86 and 477bdea, the stage on its own branch) took the
mapping as the specification first gave it, with ``ID`` bit 0 made by
``spare_13_ao22`` from the module's ``TIEHIx1``. Run eco2 2 (commit 1b30c9d, on
the merged tree with the patched testbench) took the mapping that stands, in
which the ``AO22`` takes both inputs of each term from one net and the tie stays
unused. Run eco2 2's ``make signoff-eco2`` gave::

    SIGNOFF FAIL czc_eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The record check fails until a run with ``--record`` writes the ECO's row, which
the release run does. Every own check of ``signoff-eco2`` passed in run eco2 2,
the scan shift simulation through all eight chains of the ECO's netlist among
them.

What the runs found
-------------------

- The frozen table's ``layers`` key names the layers that are held. Run eco2 1
  listed M1 to M7 and V1 to V6 as the layers that the change uses, and the frozen
  check failed 11 items, one for each changed layer. The table now lists M7, V6,
  M8, V7, M9 and V8, and the specification says so (design review R2).
- With ``spare_13_high`` connected, the frozen check's ``cells_added`` read 1
  while its placement and base-layer items and the stage's own cell check found
  no change. The tie was the only cell that had no connection in release 1.3 and
  has one in the ECO, so we take it to be the counted cell, and the ``except``
  list did not take it ("matches no change"). The mapping of run eco2 2 needs
  no constant, and ``cells_added`` reads 0.
- The detailed router's first pass left 91 violations on M2 to M5 (shorts,
  end-of-line and cut spacing) and cleared them in the next one. The antenna
  check found none.
- Two large nets of release 1.3 that gained a load were routed again whole:
  ``net1294`` (``chain_in_sync`` behind its input buffer, 107.6 um) and ``net2696``
  (the core reset, 91.1 um, now with 3.2 um on M5 and 3.6 um on M6). So was the
  scan link from ``spare_13_flop1`` to ``spare_14_flop1``, which gained the
  inverter's load and took 45.9 um of M5 north to module 14.
- Sign-off counts 32 nets rerouted, the stage 23. The difference was not traced.
  The router also wrote about 26 clock nets into the DEF without the ``TAPER``
  keyword; the GDS XOR shows no shape of theirs changed, and the frozen check's
  clock tree item passed.

The stage's report of run eco2 2 (``reports/eco2_changes.txt``)::

    cells added 0
    cells removed 0
    cells moved 0
    cells resized 0
    fill cells 437372
    spares used 12: spare_12_ao22 spare_12_flop0 spare_12_inv0 spare_12_inv1 spare_12_nor0 spare_13_ao21 spare_13_ao22 spare_13_flop0 spare_13_flop1 spare_13_inv0 spare_13_inv1 spare_41_buf
    pins re-pointed 2
      _62531_/A1 from _24774_ to eco2_read_status_6
      _62650_/A1 from _24885_ to eco2_read_id_0
    nets routed again 23

New wires
---------

.. list-table::
   :header-rows: 1

   * - Net
     - Length (um)
     - Layers (um)
   * - ``eco2_in_frame`` (``spare_41_buf`` to ``spare_12_ao22``)
     - 44.4
     - M4 38.6, M3 5.8
   * - ``eco2_late_sync`` (the crossing to ``spare_13_flop0``)
     - 40.7
     - M4 29.1, M5 9.0, M3 2.5
   * - the other seven new nets
     - 2.1 to 5.2 each
     - M2 to M4

New paths
---------

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``in_frame`` through ``spare_41_buf`` to ``spare_12_flop0``
     - +675.0
     - +87.4
   * - the worst path through ``spare_12``'s gates into ``spare_12_flop0``
     - +716.4
     - +50.0
   * - ``spare_12`` to ``spare_13_flop0`` (maximum delay 1,000 ps)
     - +854.1
     - no check (asynchronous)
   * - ``spare_13_flop0`` to ``spare_13_flop1``
     - +2,351.9
     - +24.2
   * - read data to ``ahb_hrdata[6]``
     - +563.4
     - +66.8
   * - read data to ``ahb_hrdata[0]``
     - +609.3
     - +69.4

These are the stage's own figures on the routed wires. No hold repair was needed,
so no spare buffer serves as a delay.

Against release 1.3
-------------------

Sign-off's figures of run eco2 2 against run signoff 14:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run signoff 14
     - Run eco2 2
   * - Setup slack at SS / TT / FF, functional
     - +45.8 / +188.7 / +256.4 ps
     - +45.8 / +188.3 / +256.2 ps
   * - Setup slack at SS / TT / FF, shift
     - +370.2 / +539.7 / +627.2 ps
     - +371.3 / +539.6 / +627.1 ps
   * - Hold slack at FF / TT / SS, both modes
     - +1.2 / +13.6 / +22.2 ps
     - +1.2 / +13.5 / +22.1 ps
   * - Sign-off power at TT
     - 42.746 mW
     - 42.758 mW
   * - Static IR drop, worst rail
     - 0.679%
     - 0.679%
   * - ``clk`` insertion and skew at SS (own report)
     - 295.7 and 77.2 ps
     - 295.8 and 77.2 ps
   * - Register clock-pin slew at TT (sign-off)
     - 51.4 ps
     - 51.4 ps
   * - Cells, cell area
     - 54,391, 8,236.2 um2
     - equal
   * - Wire length
     - 353,469 um
     - 353,628 um

No clock net changed. The 0.1 ps of insertion comes with the extracted coupling
of the wires that moved beside the tree. The masks that differ are M1 to M6 and
V1 to V5 (``make eco2-masks``), and the LEF abstract is release 1.3's byte for
byte.
