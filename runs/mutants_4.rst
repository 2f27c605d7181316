Mutants 4: the ECO 3 RTL
========================

ECO 3 changes two lines of release 1.4's RTL, as eco/eco3/rtl.patch on top of
ECO 2's patches in the copy that ``make eco3-src`` writes to build/eco3/src. The
gain builder leaves the record of the frame id that starts in this cycle out of
the slots in use, and the fabric loads the command holding registers on
``hold_load`` alone. We drew the copy once, with the configured draw, as part of
``make bench-eco3 SIGNOFF_JOBS=4`` (``--out build/signoff/bench_eco3``, run on
commit 774c405). No other seed was drawn.

The benches were the twelve runs of the patched design.json and the extra bench of
the same top with ``gain_clamp``, ``angle_range``, ``late_sync`` and the new
``start_edge`` run. The bars are 26 of 30 over all modules and 14 of 20 in control
logic.

Counts
------

The draw passed its bars with ECO 2's counts and survivors (Mutants 3). One mutant
lies on a line that ECO 3 changes, and it was caught.

.. list-table::
   :header-rows: 1

   * - Draw
     - Set
     - ECO 2
     - ECO 3
   * - configured
     - all
     - 29 of 30
     - 29 of 30
   * - configured
     - control
     - 18 of 20
     - 18 of 20

In the draw's own words::

    PASS  mutants      2 of 2 items passed, 256 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

Mutant 9 of the draw holds the term of the other frame ids' pairs at 0
(``czc_gain_builder.sv:173``, the changed line), and ``ahb`` caught it.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Draw, number
     - Mutated line
     - Outcome
   * - configured, 16
     - ``czc_row_interp.sv:129``
     - argued in Mutants 2
   * - configured, 99
     - ``czc_zone_unit.sv:187``
     - proved equivalent on ECO 2's RTL (Mutants 3), not run again here
   * - configured, 104
     - ``czc_row_interp.sv:163``
     - argued in Mutants 2

ECO 3 leaves czc_row_interp.sv and czc_zone_unit.sv alone, so the arguments stand.

Hand mutations of the ECO's lines
---------------------------------

We changed the gain builder's line by hand, one change at a time in a scratch copy
of build/eco3/src, and ran ``start_edge``, ``ahb``, ``random``, ``frame_errors`` and
``anchors`` under the register-level bench. The first row is release 1.4's RTL,
which ``make start-edge-fault`` runs with the ECO 3 bench.

.. list-table::
   :header-rows: 1

   * - Change
     - Runs that fail
   * - starting id's record counted (release 1.4)
     - ``start_edge``: a slot-0 write on X's start edge, ``got ERROR, expected OKAY``
   * - record of the current id left out in every cycle, not only on its start
     - ``start_edge`` (a used slot written on the edge after the start, ``got OKAY,
       expected ERROR``), ``ahb``
   * - the other ids' records left out on a start instead of the starting id's
     - ``start_edge``: a free slot refused on the start edge

The fabric's line cannot be told apart in two-state simulation, since
``hold_load & ~hrst`` and ``hold_load`` differ only on an edge that sees the
reset, where ``command_request`` is reset too. It is held by the hold load check
(``make hold-load``) and its fault run on release 1.4's RTL.

Not run
-------

The proofs of ``tests/mutants/prove.py`` were not run on the ECO 3 copy, and the
other seeds of Mutants 3 were not drawn. The hand mutations ran five runs each,
not every run of both benches.
