Releases
========

Release 1.5
-----------

Release 1.5 is release 1.4 with two faults of its RTL mended in metal alone. A
luminance-map write taken on a frame's start edge is refused only for the slots
that the starting frame takes, and a fabric reset may be asserted at any time
without sending the core a command whose holding registers were not loaded
(specification, ECO 3). The change, ECO 3, starts from release 1.4's routed
database and connects four spare gates and one spare tie net. Every cell, the
fill, the pins, the LEF abstract and the clock tree are release 1.4's, and only
wires on M1 to M6 and vias V1 to V5 changed. ``ID`` stays 0x435A4303.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
   * - Release commit
     - 9b65988
   * - Release run
     - run signoff 16 (``runs/signoff_16.rst``): ``make signoff
       SIGNOFF_ARGS=--record``, ``make handoff`` and ``signoff run --release``
       in a fresh clone with an empty build folder. SIGNOFF PASS in step one
       (28 passed) and with ``--release`` (29 passed, the record check 17 of
       17); every own check passed
   * - Earlier runs
     - run eco3 1 (``runs/eco3_1.rst``)
   * - Base
     - release 1.4 (commit 59b0987, run signoff 15), rebuilt by the same ``make
       signoff`` from the same files
   * - RTL
     - release 1.3's ``rtl/`` with ``eco/eco2/rtl.patch`` and then
       ``eco/eco3/rtl.patch``, applied to a copy in ``build/eco3/src`` (``make
       eco3-src``)
   * - Cells
     - 54,391, as release 1.4; 17 of the 672 spare cells are used

What changed
~~~~~~~~~~~~

- The gain builder's slots in use leave out the record of the frame id that
  starts in the cycle, so a write to a slot that only the previous frame of that
  id used is performed on the start edge. Four spare ``NOR2`` gates, two of
  module 20 (gain builder) and two of module 41 (pixel input), make
  ``frame_active[id] & ~(frame_start & frame_id == id)`` from the flags' ``QN``
  outputs and the existing start decodes, and take the twelve slots-in-use inputs
  that read the flags.
- The fabric's holding registers load on ``hold_load`` alone. The reset input of
  the ``NOR2`` that makes their clock gate's enable moves onto module 13's tie
  net, so no gate is added. ``hresetn`` may now be asserted at any time, and is
  released on an ``hclk`` edge with the bus inputs' timing (specification, Fabric
  reset; integration notes, Resets and bring-up). ECO 3's constraints, a patch of
  release 1.3's, take the hold check off the assertion of ``hresetn``.
- The ECO stage (``flow/eco3.tcl``) takes its connections from
  ``eco/eco3/connections.tsv``, can move a pin onto a spare module's tie net, and
  routes only the touched nets. It stops if any cell was added, removed, moved or
  resized (``make eco3-fault``).
- The patched testbench's ``start_edge`` run sweeps table writes from three
  ``clk`` edges before to two after a frame's start edge, with the frame id's
  record holding another pair or bank, and after core resets. It fails on release
  1.4's RTL (``make start-edge-fault``) and passes on ECO 3's. The hold-load check
  (``flow/check_hold_load.py``) fails where ``hresetn`` reaches the holding
  registers or their gate's enable through logic. It fails on release 1.4's RTL
  and final netlist and passes on ECO 3's RTL and final netlist
  (runs/mutants_4.rst has the mutant draw of the copy).
- A review of the change before its release run found two faults in the text
  (design review, E1 and E2), and the specification carries their fixes.
- ``make signoff`` builds release 1.3 and release 1.4 and signs off the ECO 3
  block (``make signoff-eco3``), which adds the mask comparison with release 1.4
  and the hold-load check on the final netlist. ``make signoff-base`` and ``make
  signoff-eco2`` sign off the earlier blocks. ``make handoff`` gathers the ECO 3
  block's set in ``build/eco3/handoff``.

Targets of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target (specification, Release 1.5 targets)
     - Release 1.4 (run signoff 15)
     - Release 1.5 (run signoff 16)
   * - Every limit, SIGNOFF PASS and every own check
     - met: SIGNOFF PASS, also with ``--release``, and every own check
     - met: SIGNOFF PASS, also with ``--release``, and every own check
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0 (against release 1.3)
     - 0, 0, 0, 0 (against release 1.4)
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
   * - Nets rerouted (sign-off's count)
     - 32
     - 23
   * - Spares used
     - 12 cells of modules 12, 13 and 41; 45 modules whole
     - 17 cells of modules 12, 13, 20 and 41 (ECO 3: four ``NOR2`` gates and
       the tie cell ``spare_13_low``); 44 modules whole
   * - GDS layers that differ from the base (XOR by layer)
     - M1 to M6 and V1 to V5
     - M1 to M6 and V1 to V5; no base layer, nothing above M6
   * - LEF abstract
     - equal to release 1.3's byte for byte
     - equal to release 1.4's byte for byte
   * - Abutment, models
     - within 3.5 and 8.4 ps
     - within 3.5 and 8.4 ps
   * - The two faults
     -
     - ``start_edge`` and the hold-load check pass on the ECO and fail on
       release 1.4

No clock net changed, and every slack is release 1.4's to the tenth of a
picosecond. The new paths through the four gates meet setup at SS by +136.0 ps
or more and hold at FF by +103.7 ps or more (runs/eco3_1.rst).

Open items of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

- The hold-load check is structural. It shows that ``hresetn`` reaches neither the
  holding registers nor their gate's enable through logic, which is what makes an
  assertion at any time safe, but no simulation or proof lets each register
  resolve the reset on its own edge.
- At the ports the ``start_edge`` run can only see that a take may have landed on
  the start edge; the register-level bench requires the exact take edge.
- A bus master that resets ``HWDATA`` on the same ``hresetn`` could change it on
  the edge that raises the request (design review, E3). AHB-Lite leaves
  ``HWDATA`` undefined in reset, so the block cannot guard against it.
- Sign-off's count of rerouted nets (23) is larger than the stage's (20), as it
  was for ECO 2, and the difference was not traced.
- The mutant proofs of runs/mutants_2.rst were not run again on ECO 3's copy, and
  only the configured draw was made (runs/mutants_4.rst).
- Release 1.4's and release 1.3's open items stand (hold +1.2 ps at FF, skew
  77.2 ps against 80, twelve argued mutant survivors, the Late sync rows held
  only at the register level), since a metal change cannot touch them.

Release 1.4
-----------

Release 1.4 is release 1.3 with the late-sync flag, made in metal alone. A copy
that captures a chain sync after a frame's start of frame sets ``STATUS`` bit 6,
``LATE_SYNC``, and ``ID`` reads 0x435A4303 (interface, Late sync). The change,
ECO 2, starts from release 1.3's routed database and connects twelve of its spare
cells. Every cell, the fill, the pins, the LEF abstract and the clock tree are
release 1.3's, and only wires on M1 to M6 and vias V1 to V5 changed.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
   * - Release commit
     - 59b0987
   * - Release run
     - run signoff 15 (``runs/signoff_15.rst``): ``make signoff
       SIGNOFF_ARGS=--record``, ``make handoff`` for both blocks and ``signoff
       run --release`` on both configurations from a fresh clone with an empty
       build folder. SIGNOFF PASS on release 1.3 (27 passed) and on the ECO (28
       passed) in step one, and with ``--release`` (28 and 29 passed, the record
       check 17 of 17 on each); every own check passed
   * - Earlier runs
     - runs eco2 1 and eco2 2 (``runs/eco2_1.rst``)
   * - Base
     - release 1.3 (commit 9d43606, run signoff 14), rebuilt by the same
       ``make signoff`` from the same files
   * - RTL
     - release 1.3's ``rtl/`` with ``eco/eco2/rtl.patch``, applied to a copy in
       ``build/eco2/src`` (``make eco2-src``)
   * - Cells
     - 54,391, as release 1.3; 12 of the 672 spare cells are used

What changed
~~~~~~~~~~~~

- The sticky bit sits in ``spare_12`` beside the command unit's status registers,
  set by ``chain_in_sync`` while the pixel input's ``in_frame`` flag is high and
  cleared by the clear-status command and the core reset. Its two-stage
  synchronizer and the two read-data bits sit in ``spare_13`` beside the fabric's
  read-data registers, and ``spare_41``'s buffer carries ``in_frame`` across
  (specification, ECO 2). The RTL patch describes the bit as the spares build it.
- The ECO stage (``flow/eco2.tcl``) takes its connections from
  ``eco/eco2/connections.tsv``, moves the used spares' inputs off their tie nets,
  re-points one input of each of two read-data ``OAI21`` cells, and routes only the
  touched nets. It stops if any cell was added, removed, moved or resized (``make
  eco2-fault`` plants a moved spare to show that).
- ``signoff/czc_eco2.toml`` signs the ECO off with the same limits and a
  ``[frozen]`` table on release 1.3's database: ports, pins, pin order, outline,
  placement, base layers, clock tree, and the wires of M7 to M9 and V6 to V8.
  Its goals hold cells added, removed, moved and resized to 0 and every slack to
  at most 5 ps below run signoff 14's.
- The testbench, model and cases take the flag through patches in ``eco/eco2``.
  The second bench's ``late_sync`` run sweeps syncs across a frame's window, cut
  and long frames, clears and both resets; runs ``anchors``, ``random``,
  ``core_reset``, ``fabric_reset`` and ``frame_errors`` cover the bit, so the
  netlist simulations see it; the three-copy chain test runs the row case and a
  sync in blanking, and the register-level test checks the bit on every edge
  (runs/mutants_3.rst).
- A review of the mapping found six faults before the stage landed (design review,
  R1 to R6), and the documents carry their fixes.
- ``make signoff`` builds release 1.3, signs it off, then builds and signs off the
  ECO (``make signoff-eco2``), which adds the mask comparison with release 1.3
  (``make eco2-masks``). ``make handoff`` gathers the ECO block's set in
  ``build/eco2/handoff``, and ``make handoff HANDOFF_BLOCK=base`` release 1.3's in
  ``build/czc/handoff``.

Targets of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target (specification, Release 1.4 targets)
     - Release 1.3 (run signoff 14)
     - Release 1.4 (run signoff 15)
   * - Every limit, SIGNOFF PASS and every own check
     - met
     - met: SIGNOFF PASS, also with ``--release``, and every own check
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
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
   * - Nets rerouted (sign-off's count)
     -
     - 32
   * - Spares used
     -
     - 12 cells of modules 12, 13 and 41; 45 modules whole
   * - GDS layers that differ (XOR by layer)
     -
     - M1 to M6 and V1 to V5; no base layer, nothing above M6
   * - LEF abstract
     -
     - equal to release 1.3's byte for byte
   * - Abutment, models
     - within 3.1 and 8.4 ps
     - within 3.5 and 8.4 ps

No clock net changed. The tree's figures moved by 0.1 ps at most, with the
extracted coupling of wires that were routed again beside it, and no slack moved
by more than 1.1 ps.

Hand-off views
~~~~~~~~~~~~~~

The hand-off set has release 1.3's files. The LEF abstract is release 1.3's. The
GDS, netlist and SPEF carry the new wires and connections, and the Liberty models
are written from the ECO's layout; they differ from release 1.3's only by the
new paths' small changes of the port arcs.

Open items of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

- Two rows of the Late sync table, a clear on a setting edge and no set during a
  core reset, are held only by the register-level test on the RTL. The port reads
  cannot see the edge, so sign-off's mutant draws and the netlist simulations do
  not hold them.
- The first frame with a sync on ``S+1`` is judged at the ports with the read
  latency's tolerance; the exact edge is checked only at the register level.
- Release 1.3's three-copy chain test has a fault switch (``+chain_extra_stage``)
  that never failed on release 1.3's bench, since a sync that reaches copy 2 one
  edge late there is still in time. The patched test adds a frame in which it is
  not, and fails on the fault.
- Sign-off's count of rerouted nets (32) is larger than the stage's (23), and
  the difference was not traced.
- Release 1.3's open items stand (hold +1.2 ps at FF, skew 77.2 ps against 80,
  twelve argued mutant survivors), since a metal change cannot touch them.

Release 1.3
-----------

Release 1.3 is a new implementation on every layer, at 1.0 GHz, of the RTL with
the angle range flag that release 1.2 made as an ECO. Its source describes the
block itself, it holds 48 modules of spare cells for later changes in metal, and
its testbench closes the open items that release 1.2 left. Pins, outline and the
LEF abstract are release 1.1's.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
   * - Release commit
     - 9d43606
   * - Release run
     - run signoff 14 (``runs/signoff_14.rst``): ``make signoff
       SIGNOFF_ARGS=--record``, ``make handoff`` and ``signoff run --release``
       from a fresh clone with an empty build folder. SIGNOFF PASS in step one
       (27 passed) and with ``--release`` (28 passed, the record check 17 of 17);
       every own check passed
   * - Earlier release runs
     - run signoff 12 (commit 041c8d4): sign-off failed the clock pins' slew at
       TT (61.3 ps against 60); run signoff 13 (commit bf200fa, with the tree
       stage's far-leaf rule): the slew passed and sign-off failed only on the
       stale row of that miss in ``signoff/pending``
   * - Figures below
     - run signoff 14
   * - RTL
     - release 1.1's (commit 1dad0a3) with the flag (commit bbbfc90); ``ID``
       0x435A4302, as release 1.2
   * - Cells
     - 54,391 final, 672 of them spares

What changed
~~~~~~~~~~~~

- The flag is part of ``rtl/``, ``tb/``, the model and the cases, and the
  specification and interface describe it as the block's own (specification,
  Angle range flag; interface, Status). ``eco/eco1``, the ECO's sign-off
  configuration and its stage left the project, and releases 1.1 and 1.2 are built
  from commit a4a1b38.
- The spare stage (``flow/spares.tcl``) places 48 modules after global placement:
  one for every 300 registers of a unit on one clock, at least two, each at the
  median of a cluster of that group's registers. A module holds two scan flops
  on the clock's ungated root, in the chains, and ten gates and two ties, all
  inputs tied low and the gates ``dont_touch`` (specification, Spare cells). The
  floorplan check holds their count, cells, ties, clocks and reach in CI and at
  sign-off. A review of the plan worked the flag through it as a metal change and
  found five faults (design review, S1 to S5).
- The clock tree stage gives every tree wire longer than 100 um, counted round the
  SRAMs, a repeater at its middle. Runs spares 1 and 2 found why: leaves of spare
  flops far from other ungated registers, and zone-unit leaves fed round the zone
  map. Putting far spare flops on their neighbours' gated nets instead left 28 of
  them undecided in the equivalence check (runs/spares_2.rst).
- The testbench sweeps a core reset across an outside frame's first edges (review
  E2), and a register-level top checks ``sticky_angle_range`` on every ``clk`` edge
  of every run on the RTL and judges the reads after a status clear at the edge
  where the core takes it (E3, ``make registers``). Runs ``anchors`` and
  ``random`` cover the flag, so the netlist simulations see it set and cleared.
  The 19 survivors of the configured draw and of ``--seed`` 2, 3 and 4 were
  examined: five are caught by new stimulus, two proved equivalent
  (``tests/mutants/prove.py``) and twelve remain argued (runs/mutants_2.rst).
- The abutment check skips a driver pin without a net (a spare gate's open
  output).
- The clock tree stage moves a register more than 45 um from its leaf, counted
  round the SRAMs, to the nearest leaf of the same tree within 40 um. Run signoff
  12 found spare module 46 on a leaf about 75 um away, round the zone map, with
  61.3 ps of clock-pin slew at TT against sign-off's 60 ps. The rule moves eight
  spare flops, and the worst clock pin reads 51.4 ps at TT (runs/signoff_13.rst).
- The floorplan check's fault target also runs with a used-spares list
  (``CZC_SPARES_USED``) naming the gate whose input its copy moves.

Targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target (specification, Release 1.3 targets)
     - Release 1.1 (run signoff 10)
     - Release 1.2 (run eco1 1)
     - Release 1.3 (run signoff 14)
   * - Every limit, SIGNOFF PASS and every own check
     - met
     - met
     - met: SIGNOFF PASS, also with ``--release``, and every own check
   * - Spare modules, count and reach
     - none
     - none
     - 48 modules, 96 flops, 672 cells; every register within 32.8 um of a
       module of its clock and within 46.0 um of a second (bars 35 and 55 um)
   * - Setup slack at SS, functional / shift
     - +18.1 / +370.1 ps
     - +18.3 / +369.7 ps
     - +45.8 / +370.2 ps
   * - Hold slack at FF / SS
     - +5.9 / +18.6 ps
     - +5.9 / +17.7 ps
     - +1.2 / +22.2 ps
   * - Final cells, without the spares
     - 53,489
     - 53,630
     - 53,719 (54,391 with them)
   * - Cell area
     - 8,137.4 um2
     - 8,151.3 um2
     - 8,150.1 um2 without the spares, 8,236.2 um2 with them
   * - Sign-off power at TT
     - 42.318 mW
     - 42.318 mW
     - 42.746 mW, of which 0.116 mW in the spare flops
   * - Hold cells
     - 1,426
     - 1,426
     - 1,564
   * - ``clk`` insertion and skew at SS
     - 279.7 and 62.2 ps
     - 279.7 and 62.2 ps
     - 295.7 and 77.2 ps
   * - Worst clock-path transition at SS
     - 60.4 ps
     - 60.4 ps
     - 75.9 ps
   * - Register clock-pin slew at TT (sign-off, limit 60 ps)
     - within the limit
     - within the limit
     - 51.4 ps at ``host_ks_rdata[252]``

runs/signoff_14.rst gives every mode and corner and the cause of each figure that
moved by more than 2% (5 ps for slack) against release 1.1: a new placement for
setup and shift, the wider skew for the hold cells, and the leaves that serve
spare modules alone and the long-wire repeaters for the skew and insertion. The
spares' own cost is 86.1 um2 and 0.116 mW.

Hand-off views
~~~~~~~~~~~~~~

The hand-off set has release 1.1's files. The LEF abstract is release 1.1's byte
for byte. The GDS, netlist, SPEF and Liberty models are the new layout's, and the
functional constraints name another register as the reference pin of the port
budgets. The netlist holds the spare cells, with open gate outputs and tie
cells, and the scan chains hold the spare flops: chains 0 to 5 have 1,434 flops,
chain 6 1,433 and chain 7, on ``hclk``, 724. The integration notes list the
spare modules.

Open items of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- Hold slack at FF is +1.2 ps, and clock skew 77.2 ps at SS against 80 ps.
- Twelve mutant survivors stay argued, not proved (runs/mutants_2.rst).
- The register-level check of clears against sets runs on the RTL only; the
  netlist simulations judge those reads at the ports.
- The spare check's list of used spares has run only on the floorplan fault
  copy, not on a routed metal change.
- Release 1.1's open items stand, but for those that this release closed: the
  spare cells, the reset sweep and the clear and set outcome (design review, E2 and
  E3), the flag's coverage in the twelve runs, and the unexamined survivors.

Release 1.2
-----------

Release 1.2 is the ECO 1 block: release 1.1 (commit 03af090, run signoff 10) with
a sticky ``ANGLE_RANGE`` bit in ``STATUS`` and ``ID`` 0x435A4302, made as an
engineering change order on release 1.1's routed database. Release 1.1's RTL,
testbench and every script that builds its database are those of its own commit,
so make still builds release 1.1's database, and the ECO is built on top of it.
Three scripts that only read a database learned of the ECO: the power breakdown
counts the copied gates as logic, the hand-off manifest names the ECO stage as
the writer of the netlist and SPEF, and the layout picture can mark cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
   * - Release commit
     - a4a1b38
   * - Release run
     - run signoff 11 (``runs/signoff_11.rst``): ``make signoff`` (release 1.1 and
       then the ECO), ``make handoff`` and ``signoff run --release`` on both
       configurations, from a fresh clone with an empty build folder; SIGNOFF
       PASS with ``--release`` on both (28 and 29 checks, 29 and 30 with the
       locked limits compared), every own check passed on both blocks
   * - Figures below
     - run eco1 1 (``runs/eco1.rst``), whose final DEF the release run made again
       byte for byte
   * - Base
     - release 1.1's final database, run again from its RTL in the same run
   * - Sign-off configuration
     - ``signoff/czc_eco1.toml``, with the same limits and a ``[frozen]`` table

What changed
~~~~~~~~~~~~

- The angle divider registers a pulse when a frame's weight comes from outside
  its two anchors; the core keeps it in a sticky bit, which reaches ``STATUS`` bit
  5 through a sixth synchronizer bit and is cleared by the clear-status command
  and a core reset (specification, ECO 1; interface, ECO 1 block). ``ID`` reads
  0x435A4302.
- The RTL, testbench, model and case changes are patches in ``eco/eco1``, which
  ``make eco1-src`` applies to a copy in ``build/eco1/src``. The second bench has a
  run ``angle_range`` with the ECO's cases, and the model has tests of the bit.
- The ECO stage (``flow/eco_cones.py``, ``flow/eco1.tcl``) synthesizes the patched
  RTL with the base script, proves all but seven endpoints' cones equal with
  ABC's ``cec``, copies the seven changed cones into the database (187 gates and 4
  registers, reusing old nets of equal structure), removes the 50 cells that only
  the old cones used, places the new cells in free sites with every release 1.1
  cell locked, hangs the new registers on existing clock leaves and joins them to
  the scan chains, and routes again only the nets whose pins changed.
- ``make signoff`` signs off both blocks, ``make handoff`` gathers release 1.2's
  set, and CI also runs the ECO configuration's lock, design and bench checks.

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target (specification, ECO 1 targets)
     - Bar
     - Run eco1 1
   * - Cells added
     - at most 752, twice the 376 changed-cone cells
     - 191
   * - Release 1.1 cells moved
     - none
     - 0
   * - Release 1.1 cells removed
     - only from a changed cone, each listed
     - 50, the old read-data cones of ``ahb_hrdata[0]``, ``[1]`` and ``[5]``
   * - Cells resized, nets routed again
     - given
     - 0; 501 (384 taken up, 117 neighbours moved by the router)
   * - Setup and hold slack, each mode and corner
     - at most 5 ps below release 1.1's
     - at most 0.9 ps below; SS setup +18.3 ps, FF hold +5.9 ps
   * - Every other target of this specification
     - met
     - met; 53,630 final cells, 8,151.3 um2, 42.318 mW, IR 0.70%, DRC and LVS
       clean

Hand-off views
~~~~~~~~~~~~~~

The hand-off set has release 1.1's files. The LEF abstract is release 1.1's byte
for byte, and the pins, pin order, outline, port constraints and budgets are
unchanged. The GDS, netlist and SPEF hold the change. The Liberty models were
written again: the AHB ports that the copied read-data cones touch moved by up to
179 ps of setup at SS (``ahb_hwdata[5]``) and 52 ps of clock-to-output
(``ahb_hrdata[5]``), inside their budgets, and the integration notes list them.
The scan chains 1, 2 and 7 are one, one and two flops longer.

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing is pending in either sign-off configuration. Release 1.1's open items
stand, and these come with the ECO:

- The block holds no spare cells, so this change and any later one use every
  layer.
- The copied gates are placed at the mean of their pins, which lie far apart, so
  the read-data paths through them are slower than the old cones (above). Setup
  slack on them is at least 757 ps at SS.
- The bench reaches a clear and a set on the same ``clk`` edge, but accepts either
  outcome there, since the interface gives the clear's edge to within one edge
  (design review, E3). The outcome rests on the RTL's form and the equivalence
  checks, not on a test.
- The sweep of a core reset's fall over a frame's first edges (design review, E2)
  was not written. The bench has a reset in mid-frame and one in the cycle after
  an outside frame's start.
- The model judges every accepted frame. A frame cut on the first or second edge
  after its start is not judged by the RTL; the bench alone decides those cases.
- The ECO's cases run in the second bench, which the netlist simulations and a
  release do not count. The final netlist is proved equivalent to the patched
  RTL.
- The detailed route stopped once on a pin that had lost its access points
  (DRT-1231), and the stage routes such a net again. The repair branch of the
  stage, for a setup or hold miss after routing, has not run.
- Three further draws of mutants on the patched RTL (``--seed`` 2, 3 and 4,
  outside the configured draw) passed their bars but left 17 survivors, all in
  release 1.1's logic: the zone unit, the pixel input, the kernel unit and the
  line buffers. They were not examined, and no test answers them yet.


Release 1.1 recovers area and power from release 1.0's implementation. The RTL
(frozen at commit 1dad0a3), the pins and the outline are those of release 1.0, and
the bench and its cases pass unchanged. The hand-off set has the same files.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
   * - Release commit
     - 03af090
   * - Release run
     - run signoff 10 (``runs/signoff_10.rst``): ``make signoff``, ``make handoff``
       and ``signoff run --release`` from a fresh clone with an empty build
       folder
   * - Figures below
     - run signoff 9 (flow of commit c8977f3), the same design and flow
   * - Cells
     - 51,193 as placed, 53,489 final
   * - Memories, clocks, outline
     - as release 1.0

What changed
~~~~~~~~~~~~

- The M9 straps of both nets now number 25 inside the die at the 10.8 um pitch,
  and the pattern runs on across an abutted twin (the first ``VSS`` strap starts
  at ``x = 3.00`` um). Release 1.0 left one ``VDD`` strap out at each seam. The
  floorplan check holds the pattern on both nets.
- The wire estimate takes each layer's and via's values from what release 1.0's
  routed wires extracted with, and clock nets that drive no register are
  estimated as trunk-rule wires. The global route stage repairs hold to 10 ps in
  place of 16 and setup to 20 ps in place of 30 (run record of the wire estimate
  against extraction).
- The clock tree has leaf clusters of up to 20 registers on BUFx4f, upsized where
  the estimate reads more than 45 ps of clock slew at SS, BUFx4f pads, and buffers
  along the gate drivers' wires every 120 um. The trunk rule keeps double spacing
  and drops the double width.
- Each SRAM clock has a branch of its own, brought to a target 40 ps ahead of the
  registers' mean at SS, which gives the SRAM inputs hold margin.
- The ``scan_en`` tree is built from leaves of up to 80 loads on BUFx8, derived
  from the slew limit (171 buffers in place of 1,108).
- The ECO stage counts the hold cells that it adds in the database, since the
  resizer's own count restarts when it takes a buffer back out.
- The tree stage's database is held to the clock-path transition limit on its
  own estimate, as the final one is.
- ``make signoff`` also runs the power breakdown by class and the cell growth
  record.

Delay cells were tried as hold cells and not adopted (run record of the delay
cells). ``HB4xp67``, which the resizer picks, routed clean and saved 0.18 mW but
added 26.9 um2 of cell area, so hold repair keeps ``BUFx2``.

Targets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.0 (run signoff 6)
     - Release 1.1 (run signoff 9)
   * - Hold buffers at most 2,698
     - 5,396
     - 1,426
   * - Final cells below release 1.0's
     - 59,112
     - 53,489
   * - Cell area below release 1.0's
     - 8,714 um2
     - 8,137 um2
   * - Sign-off power below release 1.0's
     - 45.53 mW
     - 42.32 mW
   * - Every specification target met, SIGNOFF PASS, every own check passing
     - met
     - SIGNOFF PASS in the release run (run signoff 10), every own check passing

Every specification target, run signoff 9 against release 1.0's run signoff 6. The
rows marked run signoff 8 were written before run signoff 9's own checks had
finished; the release run's figures for them are in ``runs/signoff_10.rst``
(insertion 279.7 ps, skew 62.2 ps, transition 60.4 ps, abutment within 1.98 ps,
models within 9.71 ps).
Paths through the SRAMs rest on their typical-only views, so those timing figures
are estimates at SS and FF.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.0
     - Release 1.1
   * - Setup, SS
     - 1.0 ns, 30 ps uncertainty
     - +40.5 ps
     - +18.1 ps, both modes
   * - Hold, SS and FF
     - no violation, 8 ps uncertainty
     - +6.0 ps at FF, +25.6 ps at SS
     - +5.9 ps at FF, +18.6 ps at SS
   * - Scan shift
     - 100 MHz
     - +328.8 ps at SS
     - +370.1 ps at SS, all eight chains flush
   * - Latency, throughput
     - at most 14 cycles, 0.99 pixels per cycle
     - 12 cycles, 0.9994
     - 12 cycles, 0.9994
   * - Cells as placed
     - about 52,000
     - 51,191
     - 51,193
   * - SLVT share
     - at most 28%
     - 2.8%
     - 1.7%
   * - Outline
     - about 2.2:1 at 53%
     - 2.21:1 at 52.96%
     - 2.21:1 at 52.96%
   * - Clock insertion and skew at SS
     - 350 ps and 80 ps
     - 281.8 ps and 59.7 ps
     - 280.3 ps and 62.5 ps (run signoff 8)
   * - Clock-path transition
     - 100 ps
     - 85.5 ps at SS
     - 64.9 ps at SS (run signoff 8); 55.0 ps at TT at the register clock pins
       (sign-off's limit 60 ps)
   * - Static IR drop
     - 2% per rail
     - 0.96% at 45.5 mW
     - 0.70% (VDD) and 0.63% (VSS) at 42.3 mW
   * - DRC, LVS
     - clean
     - clean, matched
     - clean, matched
   * - Abutment
     - pins meet, chain timing within 10 ps
     - all pins meet, within 2.0 ps
     - all pins meet, within 1.9 ps (run signoff 8)
   * - Timing models
     - SS, TT and FF
     - within 7.3 ps of flat timing at every port
     - within 9.7 ps of flat timing at every port (run signoff 8)

Figures that are worse than release 1.0's have these causes. Setup slack fell to
+18.1 ps on a zone-unit path whose extracted delay is about 21 ps worse than the
global route estimate, and the global route stage now repairs setup to 20 ps in
place of 30 (run record of run signoff 8). Hold slack at SS fell to +18.6 ps because far fewer hold cells overshoot
the margin. The clock skew over all clock pins includes the SRAMs, which are now
built 25 to 40 ps ahead of the registers' mean, while the registers' own spread
halved. The registers' clock pins see more slew, since a leaf drives up to 20 of
them.

Hand-off views
~~~~~~~~~~~~~~

The hand-off set has release 1.0's files. The abstract differs in its supply
pins: 25 ``VDD`` straps on M9 (75 pin shapes) in place of 24, and every M9 strap
of both nets 3.28 um further west. The signal pins are unchanged. The Liberty
models keep their arcs, and their figures follow the new clock tree and
placement (the mean ``clk`` arrival at SS that they carry is 257.8 ps in run signoff 8, against 255.4 ps in release 1.0).

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing is pending in the sign-off configuration. These limitations stand:

- Timing through the SRAMs rests on their typical-only views with a 10% derate, an
  estimate at SS and FF. The SRAMs have no layout in the GDS.
- 174 hold cells remain on SRAM inputs, on the line buffers' write data.
  A larger clock advance for the SRAMs would take the skew over its 80 ps limit.
- Setup slack is +18.1 ps at SS against release 1.0's +40.5 ps. The worst path
  runs in the zone unit, the tail of the wire estimate's error, and the global route
  stage now repairs setup to 20 ps in place of 30 (run record of run signoff 8).
- The registers' clock pins see more slew than in release 1.0, since leaves drive
  up to 20 registers. The worst is 55.0 ps at TT against sign-off's 60 ps,
  beside the kernel store, which the ECO stage holds by upsizing its leaf.
- The static IR figure is fed over every top strap, not over the engine's bumps.
  Its worst points sit at rail ends next to SRAM halos, where the M5 straps stop.
- Delay cells were not adopted: ``HB4xp67`` added cell area. ``HB1xp67`` alone,
  which is smaller than ``BUFx2``, saved 25.6 um2 in a trial of the tree repair
  stage, but was not tried through routing.
- Two power reductions need an RTL change and were not made, since the RTL stays at
  its freeze: clock gates on about 770 rarely enabled registers (about 1.1 to
  1.3 mW) and a clock gate on each SRAM (about 10.8 mW of the sign-off figure, most
  of it the SRAM views' charge on every clock edge). The power record gives the
  figures.
- Release 1.0's trunk rule doubled the wire width on M6 and M7, which run signoff 7
  showed can break the kit's width rule at a jog. Release 1.0's DRC sample and a
  second sample of its GDS (``--seed 2``, 71 more of the 351 windows) found no
  marker, but the rest of its windows were not checked.
- ``scan_en`` is timed as a constant in both modes. If it were timed, the shift
  constraints' 1 ns bound between the clocks would cover its paths to the ``hclk``
  chain and would need a budget of its own.
- Three mutants survive the bench. The mutation record gives the reasoning by which
  each changes no behaviour at the ports; it is not a proof.
- Only ``TAPS = 9`` is laid out and verified. ``TAPS = 6`` and ``12`` elaborate and
  synthesize only, and at ``TAPS = 12`` the host cannot reach the second
  kernel-store macro.
- The bench run that reaches the gain-row clamp is a second bench, which the netlist
  simulations and a release do not count.
- No shift-mode timing models are written. The functional models serve for the
  scan ports, and ``rst_n`` must be held through shift (integration notes).
- The models of ``pix_in_valid`` and ``pix_in_sor`` differ most from flat timing,
  by up to 9.7 ps.

Release 1.0
-----------

Release 1.0 hands the CZC to chip integration as one hardened ASAP7 macro at
1.0 GHz (SS, 0.63 V, 100 C) with its views, its constraints and the checks that
signed it off. The engine places three copies in a row on a tri-fold panel and two
on a book fold. The integration notes explain how to place, clock, reset and time
them.

Design
~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
   * - Release commit
     - 241a1c7
   * - Release run
     - run signoff 6 (``runs/signoff_6.rst``): ``make signoff``, ``make handoff``
       and ``signoff run --release`` from a fresh clone with an empty build
       folder, SIGNOFF PASS
   * - RTL
     - frozen at commit 1dad0a3, ``TAPS = 9``
   * - Outline
     - die 270.000 x 122.040 um, core 267.84 x 119.88 um
   * - Cells
     - 51,191 as placed, 59,112 final, 10,663 scan flops in eight chains
   * - Memories
     - five SRAM macros, given as words x bits: two line buffers on
       ``fakeram_256x128`` (256 x 128), the zone map and the luminance map on
       ``fakeram7_256x256`` (256 x 256), the kernel store on ``fakeram7_64x256``
       (64 x 256)
   * - Clocks
     - ``clk`` 1.0 GHz, ``hclk`` 400 MHz, both 100 MHz in scan shift
   * - Supply
     - ``VDD`` and ``VSS`` on M8 and M9 straps

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures are those of run signoff 6, the release run (``runs/signoff_6.rst``),
and equal those of run signoff 5 (``runs/signoff_5.rst``). Paths through the
SRAMs rest on their typical-only views, so those timing figures are estimates at SS
and FF.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Result
   * - Setup, SS
     - 1.0 ns, 30 ps uncertainty
     - +40.5 ps, both modes
   * - Hold, SS and FF
     - no violation, 8 ps uncertainty
     - +6.0 ps at FF, +25.6 ps at SS
   * - Scan shift
     - 100 MHz
     - +328.8 ps at SS, all eight chains flush
   * - Latency, throughput
     - at most 14 cycles, 0.99 pixels per cycle
     - 12 cycles, 0.9994
   * - Cells as placed
     - about 52,000
     - 51,191
   * - SLVT share
     - at most 28%
     - 2.8%
   * - Outline
     - about 2.2:1 at 53%
     - 2.21:1 at 52.96%
   * - Clock insertion and skew
     - 350 ps and 80 ps
     - 281.8 ps and 59.7 ps at SS
   * - Clock-path transition
     - 100 ps
     - 85.5 ps at SS
   * - Static IR drop
     - 2% per rail
     - 0.96% at 45.5 mW
   * - DRC, LVS
     - clean
     - clean, matched
   * - Abutment
     - pins meet, chain timing within 10 ps
     - all pins meet, within 2.0 ps
   * - Timing models
     - SS, TT and FF
     - within 7.3 ps of flat timing at every port

Hand-off set
~~~~~~~~~~~~

``make handoff``, run after ``make signoff``, writes the set into
``build/czc/handoff``. Nothing of it is committed. ``MANIFEST.txt`` gives each
file's sha256, the stage that wrote it and the commit.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``czc.gds``
     - layout, standard cells merged, SRAMs as empty cells
   * - ``czc.lef``
     - abstract: pins and obstructions
   * - ``czc.v``
     - final netlist with scan, as signed off
   * - ``czc.spef``
     - extracted parasitics of the final layout
   * - ``czc_ss_late.lib``, ``czc_tt_late.lib``, ``czc_ff_late.lib``
     - timing models for setup
   * - ``czc_ss_early.lib``, ``czc_tt_early.lib``, ``czc_ff_early.lib``
     - timing models for hold
   * - ``czc_func.sdc``, ``czc_shift.sdc``
     - the constraints of both modes as the block was timed at SS

Open items and limitations
~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing is pending in the sign-off configuration. These limitations stand:

- Timing through the SRAMs rests on their typical-only views with a 10% derate, an
  estimate at SS and FF. The SRAMs have no layout in the GDS.
- The static IR figure is fed over every top strap, not over the engine's bumps,
  whose positions are not known here. It rose from 0.80% in run signoff 4 to 0.96%.
  Traced after the release, the rise comes from the register clock tree's buffers,
  which the new placement put on rail ends fed from one side at the zone map's
  south-east corner (run record of the M9 straps across a seam).
- Three mutants survive the bench. The mutation record gives the reasoning by which
  each changes no behaviour at the ports; it is not a proof.
- Only ``TAPS = 9`` is laid out and verified. ``TAPS = 6`` and ``12`` elaborate and
  synthesize only, and at ``TAPS = 12`` the host cannot reach the second
  kernel-store macro.
- The bench run that reaches the gain-row clamp is a second bench, which the netlist
  simulations and a release do not count.
- No shift-mode timing models are written. The functional models serve for the
  scan ports, and ``rst_n`` must be held through shift (integration notes).
- The models of ``pix_in_valid`` and ``pix_in_sor`` differ most from flat timing,
  by up to 7.3 ps.
- One M9 ``VDD`` strap is missing at each seam between copies. This is closed
  after the release: the power grid of commit 88cbded places 25 M9 straps of
  each net at the 10.8 um pitch, continued across a seam, and the floorplan check
  of commit b3323b9 holds that on both nets.
- Hold repair uses ``BUFx2`` only. Usable delay cells would save about a fifth of
  the 5,396 hold cells and a hold margin of 8 ps at global route up to about 1,200
  of them, by estimate, and the two overlap.
