Hold repair and the clock tree in release 1.1
=============================================

Release 1.0 (run signoff 6) signed off with 5,396 hold buffers. Its three repair
stages added them as follows, read from their logs::

    4_2_repair  [INFO RSZ-0032] Inserted 1327 hold buffers.   (margin 8 ps, placement estimate)
    5_1_grt     [INFO RSZ-0032] Inserted 4063 hold buffers.   (margin 16 ps, global route estimate)
    5_3_eco     [INFO RSZ-0032] Inserted 5 hold buffers.      (margin 8 ps, extracted; 6 in the database)

So three quarters came from the global route stage's margin, not from violations:
that stage began at -6.4 ps at FF and repaired 3,948 endpoints up to 16 ps. We
worked each class of hold cell at its cause and judged each change at the tree and
global route stages before the whole runs signoff 7 and 8. Run signoff 8 (commit
dbc1171, ``make signoff`` at 8 threads) built the stages up to detailed routing
that release 1.1 keeps, and run signoff 9 took its routed database through the ECO
and final stages again (flow of commit c8977f3). The figures below come from those
two runs.

Global route margin
-------------------

The estimate now takes each layer's and via's values from release 1.0's extracted
wires, and the margins follow from the remaining error on release 1.0's worst hold
endpoints at FF (mean -2.2 ps, deviation 3.5 ps): hold is repaired to 10 ps and
setup to 20 ps at the global route stage. The correlation before and after is in
the record of the wire estimate against extraction. In run signoff 8 the stage
began at -3.4 ps at FF and added 677 hold cells; the extracted database after
detailed routing then read +0.4 ps at FF, and the ECO stage added
102 (run signoff 9, as in run signoff 8).

SRAM inputs
-----------

In release 1.0 each SRAM clock hung one level above the leaf buffer nearest to it,
and arrived 2 to 10 ps ahead of the registers' mean at SS on the final database.
Against the typical views' 50 ps input hold time, the line buffers' write data
and address paths missed hold by up to 19.2 ps at FF on the tree's database, and
hold repair put 714 cells on SRAM inputs. The specification now derives a target of
40 ps ahead of the mean at SS from that hold time, the paths' setup slack (at least
230 ps into the SRAMs and 650 ps out of them at SS, so neither bounds it) and the
skew limit, which spans the SRAM clock pins too.

Hanging the SRAM buffers on higher levels of the register tree was tried first, on
the tree stage alone. The long wires from those levels slowed the registers below
them by up to 12 ps, so the skew grew to 82.9 ps. Each SRAM now has a branch of its
own from the trunk's end, and small pads bring it to the target. In run signoff 8
the tree stage placed them within 7 ps of the target::

    sram clock: u_gain_builder.u_lum_ram.u_macro at 226.8 ps, target 221.6 ps
    sram clock: u_kernel_unit.u_kernel_ram.u_macro at 218.4 ps, target 221.6 ps
    sram clock: u_line_buffers.second.u_line_ram1.u_macro at 227.8 ps, target 221.6 ps
    sram clock: u_line_buffers.u_line_ram0.u_macro at 224.8 ps, target 221.6 ps
    sram clock: u_zone_unit.u_zone_ram.u_macro at 221.1 ps, target 221.6 ps

The branch report then put the SRAMs 33 to 43 ps ahead of the mean, after the
``scan_en`` tree and legalization had moved the mean. 174 hold cells
remain on SRAM inputs. They sit on the line buffers' write data. At FF the target
puts the SRAMs 23 to 30 ps ahead of the mean, and on the first trial's tree
database (a trial of the tree stage at commit 64d8ec1, before repair) the shortest of those paths still missed
hold by up to 5.6 ps, with 134 pins under the 8 ps margin. A larger advance would
take the skew over its limit.

Skew
----

On release 1.0's tree the registers spread from 30.0 ps before the mean (the
kernel store's read-data gate) to 32.7 ps after it (the ungated registers), and
hold repair on other data pins followed that spread. The builder had clustered by
capacitance alone, 6 to 9 registers to a BUFx8 leaf, and the branches were padded
in steps of 17 ps. Leaves now take up to 20 registers within 50 um, and pads come
in steps of about 15 ps. In run signoff 8 the tree stage's registers spread from
13.9 ps before the mean (the window gate) to 17.6 ps after it (the ungated
registers), 31.5 ps in all against 62.7 ps. Hold cells on other data pins fell from
1,521 to 952.

Larger clusters on a small leaf first broke sign-off's 60 ps limit on register
clock pins at TT in run signoff 7 (69.8 ps beside the kernel store), so leaves
estimated above 45 ps at SS are now upsized. Run signoff 8's tree stage made 151
such steps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run signoff 6)
     - Runs signoff 8 and 9
   * - CTS buffers (leaf / upper)
     - 1,508 (1,193 BUFx8 / 315)
     - 732 (495 leaves, 151 upsizing steps / 237)
   * - Register spread at the tree stage, SS
     - 62.7 ps
     - 31.5 ps
   * - Hold cells, tree repair / global route / ECO
     - 1,327 / 4,063 / 6
     - 647 / 677 / 102
   * - Hold cells in the final database
     - 5,396
     - 1,426
   * - of them on SRAM inputs / SI / other data / several groups
     - 714 / 2,342 / 1,521 / 819
     - 174 / 264 / 952 / 36
   * - Hold slack at FF, routed
     - +6.0 ps
     - +5.9 ps
   * - Final cells / cell area
     - 59,112 / 8,714 um2
     - 53,489 / 8,137 um2
