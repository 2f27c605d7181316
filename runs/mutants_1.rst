Mutants 1: survivors of the first mutation run
==============================================

The first mutation run (``signoff run signoff/czc.toml --only coverage,mutants``,
on the RTL of commit 9fc2d74 and its successors) passed its bars but left survivors,
so the testbench was extended. The RTL was not changed.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - All modules
     - 26 of 30
     - 29 of 30
     - 26
   * - Control logic
     - 14 of 20
     - 18 of 20
     - 14

Coverage was 98.8% of lines and 97.7% of branches before the change.

What the new stimulus checks, by survivor:

- Luminance slots in use: eight more frames in the ``ahb`` run, two for each frame
  id, in which writes to the slots and bank in use and to the zone map get ERROR and
  writes to the free slot and bank get OKAY and are used by later frames.
- Frame still active while its last pixel waits: the ``ahb`` run holds
  ``pix_out_ready`` low with only the last pixel left. ``FRAME_ACTIVE`` must read 1
  and table writes must be refused until the pixel has left.
- The 32-cycle window of a cut frame, and pixels taken on their first edge after an
  early start of frame, in ``frame_errors``.
- Rows of 4m+1 pixels (133 and 130 wide) with idle gaps in the source, in
  ``frame_errors`` and ``long_row``.
- The start of frame held past its fourth edge by a drain that waits for credit, in
  ``backpressure``.

Three mutants still survive. We looked at each and found no behaviour at the ports
that it changes:

- The fraction loaded for gain rows at and beyond 2,496: both grid rows are row 39
  there, so the gain does not depend on the fraction.
- ``frame_start`` stuck at 1 in ``frame_start & frame_cut``: both registers load
  from the same transfer, so ``frame_cut`` implies ``frame_start`` in every state
  after reset.
- ``state == STATE_PREP`` stuck at 1 in the row interpolator: its stages are
  invalidated by each new request and reloaded before they are used.

The gain-row clamp itself (rows of 2,560 and more) is reached by no run, because
such a frame costs about 330,000 cycles, twice the whole bench. It is listed as a
miss in ``signoff/pending``.
