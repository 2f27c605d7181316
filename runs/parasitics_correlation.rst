Wire estimate against extraction
================================

The repair stages before detailed routing time the block on estimated wires: the
clock tree stage and its repair on the placement estimate (Steiner trees with one
resistance and capacitance per micron for signal nets and one for clock nets), the
global route stage on the global route estimate (the guides, with each layer's and
each via's values). In release 1.0 extraction of the routed wires came out 9 ps
worse in hold at FF than the global route estimate, so that stage repaired hold to
16 ps, and the clock report read up to 164.6 ps of clock-path transition on the
tree's database against 85.5 ps once routed. We compared both estimates with
extraction on release 1.0's own databases and set the estimate from what the routed
wires extracted with.

All figures come from one-off timing sessions (trial wire_rc_1) on release 1.0's
databases, built at commit 241a1c7 (run signoff 6). The estimate reads
``5_1_grt.odb`` (after the global route stage's repair) with ``estimate_parasitics
-global_routing``, or ``-placement`` where noted. Extraction reads ``5_2_drt.odb``
with ``5_3_before.spef``, which the ECO stage extracted from it with the platform's
rules. Detailed routing changes no cell, so both see the same netlist. "Before" is
the wire setting of commit 241a1c7, "after" the one of commit 2f2264e.

Layer values
------------

We took each net's routed length per layer and its vias from the detailed-routed
database (written as DEF), and its total resistance and capacitance from the SPEF,
and fitted resistance and capacitance per micron of each layer and resistance per
via by least squares over 60,202 nets. The 19 nets under the trunk rule (the trunk
and the gate drivers' wires) were fitted apart.

.. list-table:: Resistance (ohm/um) and capacitance (fF/um) per layer
   :header-rows: 1

   * - Layer
     - Platform estimate
     - Extracted
     - Extracted, trunk rule
   * - M2
     - 46.2, 0.185
     - 29.7, 0.164
     -
   * - M3
     - 36.3, 0.154
     - 31.3, 0.162
     -
   * - M4
     - 20.3, 0.189
     - 18.0, 0.160
     -
   * - M5
     - 19.3, 0.172
     - 19.0, 0.177
     - 19.0, 0.112
   * - M6
     - 11.9, 0.176
     - 11.9, 0.176
     - 11.9, 0.097
   * - M7
     - 12.5, 0.147
     - 12.5, 0.219
     -
   * - V1 to V3, V4 and V5, V6 (ohm)
     - 17.2, 11.8, 8.2
     - 17.5 to 17.8, 12.1, 8.8
     -

The platform's values were fitted on other designs. Here M2 resistance was 55% high,
M4 capacitance 18% high and M7 capacitance 31% low (M7 carries only 2,400 um). The
vias agree within 7%. Two things hold for the trunk rule. The extractor gives the
double-width M6 wire the resistance of a single-width one (clk_trunk_0_out, 130 um
on M6, extracts 1,714 ohm), while the global route estimate halves it on M6 and M7.
The double spacing takes about 40% off the capacitance. Clock nets that drive no
register but are outside the rule extract at 0.142 fF/um on M5 and 0.112 fF/um on
M6. The leaf nets route on M2 and M3 like signals.

The estimate now sets M2 to M7 and the vias to the extracted values. Clock nets that
drive no register are estimated at placement with 11.9 ohm/um and 0.100 fF/um
horizontally (M6) and 19.0 ohm/um and 0.115 fF/um vertically (M5), in place of M5's
platform values in both directions. The global route estimate has one value per
layer for every net, so it still gives the trunk-rule wires a signal wire's
capacitance and half their resistance.

Hold and setup slack
--------------------

We compared slack endpoint by endpoint, extraction minus estimate, on the union of
the 200 worst endpoints of each (hold at FF, setup at SS). A negative difference
means that extraction is worse. The clock terms are the capture clock's arrival and
the capture minus launch arrival on paths from registers.

.. list-table:: Global route estimate against extraction (ps)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst hold slack at FF, estimate (extraction 4.5)
     - 13.6
     - 13.1
   * - Hold difference, 361 endpoints, mean and standard deviation
     - -2.6, 4.0
     - -2.2, 3.5
   * - Hold difference, 2.5th percentile
     - -11.8
     - -11.4
   * - Hold difference, extraction's 200 worst
     - -4.7, 4.2
     - -4.3, 3.0
   * - Capture clock arrival difference, 361 hold endpoints
     - -11.6, 3.8
     - -10.3, 3.7
   * - Capture minus launch difference, 350 hold paths from registers
     - +1.1, 2.9
     - +1.1, 3.0
   * - Worst setup slack at SS, estimate (extraction 30.8)
     - 19.7
     - 26.9
   * - Setup difference, 214 endpoints, mean and standard deviation
     - +38.3, 14.8
     - +21.2, 13.8
   * - Setup difference, 2.5th percentile
     - -3.6
     - -21.2

The data paths now agree within about 1 ps on average. The clock network remains the
larger error. It arrives 10 ps later on the estimate than when extracted, because
the trunk-rule and tree wires on M5 and M6 carry signal capacitance there, and the
capture and launch paths do not see it equally. The worst hold differences (-12 to
-17 ps) are mostly port paths (``scan_in``, ``chain_in_*``), whose budget counts from
the mean clock arrival, and the largest setup differences (-21 to -46 ps) are a few
paths from ``u_zone_unit.gen_tile[0]``.

The global route stage now repairs hold to 10 ps, the mean hold difference plus two
standard deviations (2.2 + 7.0 ps) rounded up, and setup to 20 ps, about the 2.5th
percentile of the setup difference. The ECO stage on extracted wires repairs the
tail with its own margins, as before.

On the placement estimate the change moves the clock more than the data. The
capture clock arrived 28.3 ps later than extracted before and 11.2 ps earlier after,
because the Steiner length is shorter than the routed one. The hold difference
went from -3.2 ps (standard deviation 6.5) to -4.0 ps (5.9), and the capture minus
launch difference from -0.3 ps (5.1) to +3.8 ps (3.5). The clock tree repair
stage's hold margin of 8 ps was left as it is, since the global route stage repairs
again on its own estimate.

Clock slew on the tree's database
---------------------------------

``make clock-report CLOCK_ODB=4_2_repair.odb`` with the new estimate reads 85.6 ps
of worst clock-path transition at SS (clk_gates_7_far/A) in both modes, against
164.6 ps before, and 84.3 ps at FF. The insertion is 268.0 ps, the skew 48.0 ps
and the mean arrival 245.8 ps, against 281.8, 59.7 and 255.4 ps on the routed
final database. The gate drivers' far buffers read as follows at SS (slew at the
input, worse of rise and fall), with release 1.0's final database and SPEF beside:

.. list-table:: Slew at the far gate drivers, SS (ps)
   :header-rows: 1

   * - Pin
     - Tree, before
     - Tree, after
     - Routed
   * - clk_gates_7_far/A
     - 164.6
     - 85.6
     - 85.3
   * - clk_gates_10_far/A
     - 149.9
     - 78.7
     - 75.4
   * - clk_gates_9_far/A
     - 132.7
     - 68.1
     - 64.9
   * - clk_gates_1_far/A
     - 132.3
     - 69.8
     - 85.5
   * - clk_gates_0_far/A
     - 109.7
     - 59.3
     - 72.2
   * - clk_gates_8_far/A
     - 102.5
     - 52.7
     - 53.4
   * - clk_gates_15_far/A
     - 85.7
     - 47.1
     - 46.1
   * - clk_gates_16_far/A
     - 64.3
     - 38.6
     - 40.5
   * - clk_gates_11_far/A
     - 55.2
     - 34.1
     - 40.1
   * - clk_gates_12_far/A
     - 53.7
     - 31.8
     - 34.7
   * - clk_trunk_1/A
     - 85.6
     - 38.3
     - 41.9

The other far buffers read under 40 ps on every database. The estimate is now within
4 ps of the routed slew on most far buffers, but 13 and 16 ps low on
clk_gates_0_far and clk_gates_1_far, whose routed wires detour.

The clock report now holds the limit on the tree's database too, and fails a
pin over it with the word "estimated". Release 1.0's tree database passes under
the new estimate, so the fault target plants the fault: a copy of the functional
constraints with a limit of 80 ps, on the tree's database, fails at
clk_gates_7_far/A (85.6 ps).

Not checked
-----------

No flow run has been made with these settings, so the margins are not yet seen to
hold in a build. The correlation rests on one placement and one route. The global
route estimate cannot give the trunk-rule wires their own capacitance, which leaves
the 10 ps clock error above. The clock tree repair stage's margin was not changed.
