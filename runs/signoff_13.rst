Run signoff 13: far leaf loads
==============================

Run signoff 12 failed one sign-off item: two register clock pins, those of spare
module 46, saw 61.3 ps of slew at TT against the 60 ps that sign-off allows
(``signoff_12.rst``). Run signoff 13 tried the fix as a release run and found it
sound, but its own commit still held the pending row of that miss.

Diagnosis
---------

A probe script (not kept in the repository) read run signoff 12's tree database
(``4_1_cts.odb``) and listed, for every leaf buffer, the registers more than 45 um
away, counted round the SRAMs as the tree stage's long-wire rule counts, and the
nearest leaf of the same tree:

.. code-block:: none

    spare_46_flop0 at 57.3,72.6: leaf clkbuf_leaf_14_clk_registers_out 74.5 um; nearest clkbuf_leaf_6_clk_registers_out 35.2 um (21 loads)
    spare_46_flop1 at 56.1,73.2: leaf clkbuf_leaf_14_clk_registers_out 76.2 um; nearest clkbuf_leaf_15_clk_registers_out 34.6 um (7 loads)
    spare_34_flop0 at 200.3,64.5: leaf clkbuf_leaf_22_clk_registers_out 87.6 um; nearest clkbuf_leaf_25_clk_registers_out 19.0 um (21 loads)
    spare_25_flop0 at 135.2,58.0: leaf clkbuf_leaf_23_clk_registers_out 51.8 um; nearest clkbuf_leaf_11_clk_registers_out 4.3 um (21 loads)
    spare_43_flop1 at 190.1,56.7: leaf clkbuf_leaf_26_clk_registers_out 70.0 um; nearest clkbuf_leaf_25_clk_registers_out 18.4 um (21 loads)

The probe printed 15 lines: the eight spare flops above (one line a module is
shown), which have another leaf within 40 um; six spare flops of modules 36, 38
and 44, whose nearest other leaf is 45 to 61 um away; and one zone-unit register
45.1 um from its leaf. The detour count overstates some of these wires: spare
module 38 is counted 184 um from its leaf, and its flops read 46.8 ps at TT on the
routed tree. Every far load but one is a spare flop on clk's ungated root. That root serves only a few registers in each unit's region,
so the builder's clusters of its sinks are sparse, and a leaf reaches past
another leaf of the same tree. Leaf 14 stands below the zone map's southeast
corner and serves zone-unit registers east of it and spare module 46 in the
channel west of it, about 75 um away. A second probe timed run signoff 12's final
database at TT with the clock report's extracted SPEF: the two spare flops read
61.4 and 61.3 ps, and the next worst register 51.1 ps
(``host_ks_rdata[252]``, on a kernel-unit leaf).

Fix
---

The tree stage (``flow/cts.tcl``, "Far leaf loads") now moves a register more
than 45 um from its leaf, counted round the SRAMs, to the nearest leaf of the
same tree within 40 um, if there is one. Both leaves hang below the same root
buffer, so the register keeps its clock and its gating, and the leaf sizing
that follows sizes the leaves with their new loads. On run signoff 12's placement
(the tree stage of a copy of its build, the stages before the tree unchanged) it
moved eight spare flops:

.. code-block:: none

    far leaf load: spare_46_flop0 from clkbuf_leaf_14_clk_registers_out (72.4 um) to clkbuf_leaf_6_clk_registers_out (35.1 um)
    far leaf load: spare_46_flop1 from clkbuf_leaf_14_clk_registers_out (74.1 um) to clkbuf_leaf_15_clk_registers_out (34.6 um)
    ...
    far leaf loads: 8 moved
    leaf buffers upsized: 162 steps
    4_2_repair: WNS 15.2 ps, TNS 0.0 ps

Run signoff 12 had taken 168 upsizing steps and the same slack after repair.

Run
---

Run signoff 13 was made from a fresh clone of commit bf200fa with an empty build
folder, at 8 threads, from 17:44 to 19:20 UTC on 2026-12-26:
``make signoff SIGNOFF_ARGS=--record``, then ``make handoff`` (exit 0). The
clock report at TT on its detailed-routed database (``5_2_drt.odb``, before the
ECO stage) read 55.9 ps at the ends of the tree. ``signoff run`` gave::

    FAIL  clocks       16 of 17 items passed, 410 s
            fail pending/slew/*/TT: nothing fails under the pending row czc:clocks:slew/*/TT: remove the row
    SIGNOFF FAIL czc (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The slew items themselves passed::

    slew/func/TT: 51.387 ps (at most 60), host_ks_rdata[252]$_DFF_P_/CLK; 0 of 10763 pins over

The commit still held run signoff 12's row in ``signoff/pending``, which sign-off
fails once nothing fails under it. Every other sign-off check and every own
check passed. Timed at TT with the clock report's extracted wires, spare module
46's clock pins read 33.5 and 31.0 ps on the final database (61.4 and 61.3 ps in
run signoff 12), and module 38's, which stayed on its far leaf, 46.9 ps. The
``signoff run --release`` step was stopped after 7 minutes,
since the row would have failed it as well. Commit 9d43606 empties
``signoff/pending``, and run signoff 14 is the release run of that commit
(``signoff_14.rst``). The flow's inputs are the same in both commits, so the
two runs' databases are expected to be equal; ``signoff_14.rst`` compares them.

``make check-floorplan-fault`` was run with this build's stitched placement
(``CHECK_ODB=.../3_3_stitch.odb``, in a separate build folder): it failed on
every planted fault, and its second run, with ``spare_01_nand0`` in the list of
used spares, passed that gate's tie rule and still failed the other spare
faults. On the final database the target's fault script stops in
``dbWireEncoder::begin``, as ``signoff_6.rst`` records.
