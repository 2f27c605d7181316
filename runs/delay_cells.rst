Delay cells and the ECO stage's hold count
==========================================

Hold repair in release 1.0 uses ``BUFx2_ASAP7_75t_L`` for every hold cell. The kit
has delay cells (``HB1xp67`` to ``HB4xp67``), but the kit copy marks them
``dont_use`` in its Liberty with the other fractional cells, and ``unset_dont_use``
cannot lift that attribute. We tried them in a routed trial, and traced the hold
cells that the ECO stage adds without reporting them.

Hold cells that the ECO log leaves out
--------------------------------------

Run signoff 4's ECO log reported 221 hold buffers, while its database gained 250
cells named ``hold*``. Run signoff 6 shows the same on a smaller scale. Its ECO log
reads ``Inserted 5 hold buffers``, but ``5_3_eco`` holds 6 more hold cells than
``5_2_drt`` (``hold9856`` and ``hold9858`` to ``hold9862``), and ``hold9857`` is
missing from the sequence. The other 19 new cells of the stage are named by
``repair_design`` (9 ``wire*``, 7 ``load_slew*``) and by the slew step (3
``eco_slew*``), so neither they nor detailed placement add hold cells.

We ran the stage again on a copy of run signoff 6's build at 4 threads, with the
resizer's hold debug output (``set_debug_level RSZ repair_hold 3``) in a copy of the
script. It gave the same cells and names as the release run::

   [DEBUG RSZ-repair_hold] pass 1 hold slack 4.490 setup slack 31.188
   [DEBUG RSZ-repair_hold]  insert hold9856
   [DEBUG RSZ-repair_hold]  insert hold9857
   ...
   [DEBUG RSZ-repair_hold]  insert hold9862
   [DEBUG RSZ-repair_hold] inserted 5
   [INFO RSZ-0032] Inserted 5 hold buffers.

Seven buffers went in, one came out again, and six stayed, but the count says 5.
``repair_timing -hold`` tries each buffer inside a journal and takes it back out when
the driver's slew rises by more than 20% or setup slack falls below the margin. In
OpenROAD's ``RepairHold.cc`` that back-out sets the count of inserted buffers to
zero, where it should subtract one. The log line then counts only the buffers kept
after the last back-out: in run signoff 6, ``hold9856`` was kept before
``hold9857`` was taken out. Run signoff 4's 29 are the buffers that its ECO kept
before its last back-out. That database is no longer at hand, so the figure was not
traced again. The same count also decides whether another pass runs, so a back-out
can end the repair before it reaches the margin. It did not in run signoff 6, which
ended at +8.4 ps against the 8 ps margin.

In run signoff 6 the tree repair and global route stages reported exactly what
their databases gained (1,327 and 4,063, with no gap in the names), so no buffer
was backed out there. The ECO stage now also counts the hold cells that it adds in
the database and prints them (``eco: 6 hold cells added`` on run signoff 6's routed
database).

Trial delay_1
-------------

Trial delay_1 began from run signoff 6's tree database (``4_1_cts``, commit
241a1c7) and ran the tree repair, global route and detailed route stages at 4
threads with the scripts of commit 48beec9 and these changes:

- The kit copy leaves ``HB1xp67`` to ``HB4xp67`` unmarked and marks the other
  fractional cells as before.
- The stages bar the delay cells with ``set_dont_use`` and free the LVT ones just
  before each ``repair_timing -hold``.
- ABC gets ``-dont_use HB*xp67_*``. Synthesis with the new kit copy then gives a
  netlist byte for byte equal to run signoff 6's. Without that option ABC places
  1,915 delay cells.

The resizer chose ``HB4xp67_ASAP7_75t_L`` at both stages, the delay cell with the
most delay for its area. It is 0.102 um2 against 0.073 um2 for a ``BUFx2``. The
trial is compared with run signoff 6's databases of the same stages. Timing is
read on extracted wires of the detailed-routed database (``5_2_drt``), as the ECO
stage reads it, and it includes the flow's own ``rst_n`` hold check. Power was not
run through sign-off, which needs the final netlist. We read it at TT on
``5_2_drt`` with the extracted wires, and annotated every pin of the 57,188 cells
that both databases take from the tree stage with run signoff 6's workload
activity (sign-off's ``activity.tcl``). The hold cells and the other repair cells
take the activity of their drivers. The SRAMs have their Liberty power alone,
without the specification's estimate that sign-off adds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run signoff 6
     - Trial delay_1
   * - hold cells added in tree repair
     - 1,327 ``BUFx2``
     - 807 ``HB4xp67``
   * - hold cells added in global route
     - 4,063 ``BUFx2``
     - 3,281 ``HB4xp67``
   * - hold cells in ``5_2_drt``
     - 5,390
     - 4,088
   * - hold cell area (um2)
     - 392.9
     - 417.2
   * - cells in ``5_2_drt`` (fill, taps and SRAMs left out)
     - 59,087
     - 57,796
   * - cell area after tree repair (um2)
     - 8,408.3
     - 8,393.9
   * - cell area in ``5_2_drt`` (um2)
     - 8,709.9
     - 8,736.8
   * - ``report_design_area`` in ``5_2_drt`` (um2)
     - 18,763
     - 18,790
   * - setup WNS, SS / FF (ps)
     - +30.8 / +242.8
     - +12.1 / +260.2
   * - hold WNS, SS / FF (ps)
     - +7.8 / +4.5
     - +7.2 / +4.3
   * - detailed route violations, first pass to last
     - 13,823 to 0 in 7 passes
     - 13,948 to 0 in 5 passes
   * - violations in ``5_2_drc.rpt``
     - 0
     - 0
   * - detailed route CPU time
     - 1 h 57 min (16 min at 8 threads)
     - 1 h 59 min (31 min at 4 threads)
   * - power at TT, whole block (mW)
     - 34.64
     - 34.46
   * - power of the hold cells, internal / switching / leakage (mW)
     - 0.301 / 0.145 / 0.0045
     - 0.125 / 0.101 / 0.0010

The delay cells route clean. Pin access found an access point for every pin
(``#stdCellPinNoAp = 0``, as in run signoff 6), and the router ended with no
violation one pass sooner than in run signoff 6. Wire length fell from 357,831 to
357,515 um.

They save power, but not area. Each delay cell gives more delay than a ``BUFx2``,
so 1,302 fewer hold cells were needed, and their power falls by half (0.22 mW, or
0.18 mW for the whole block at TT). Most hold endpoints, though, miss the margin by
less than one cell's delay and take one cell of either kind. At global route, 3,281
delay cells replace 4,063 buffers, and their larger area wins. Cell area ends
26.9 um2 (0.3%) higher.

Setup slack at SS on the extracted wires fell from +30.8 to +12.1 ps. The worst
path is the same in both databases (to ``u_zone_unit.next_right[2]``) and carries
no hold cell. Most of the loss is in the placement buffer ``place2711`` (155 ps
against 138 ps), whose wires were routed differently.

Decision
--------

The flow stays as it is, since the delay cells cost area. Release 1.1 aims at less
cell area than release 1.0, and this trial moves it the other way. The power
saving (0.5% of the block at TT before the SRAM estimate) does not make up for
that.

``HB1xp67`` is smaller than a ``BUFx2`` (0.058 um2), and the resizer passed it over
only because ``HB4xp67`` gives more delay per area. Trial delay_2 ran the tree
repair stage alone on the same tree database, with the scripts of commit 48beec9
unchanged and ``HB1xp67`` as the only delay cell left unmarked in the kit copy (so
the other repairs were not barred from it). Hold repair used it for all 1,221 hold
cells, against 1,327 ``BUFx2`` in run signoff 6, and cell area came out at 8,382.7
um2 against 8,408.3 um2, with the same setup slack (+11.9 ps) and hold slack at FF
(+7.9 against +8.0 ps). That is the next trial to route. It was not run past the
tree repair stage.

The ECO stage was not run in trial delay_1, and sign-off's power check was not run
on it.
