Mutants 2: survivors of the configured draw and of draws 2, 3 and 4
===================================================================

The RTL that holds the angle range flag (commit bbbfc90, not changed since) was
drawn four times with ``signoff run signoff/czc.toml --only mutants``: the
configured draw (``--out build/signoff/mut_conf``) and ``--seed 2``, ``3`` and ``4``
(``mut_seed2``, ``mut_seed3``, ``mut_seed4``). All four passed their bars and left
19 survivors: 3 in the configured draw, 2, 7 and 7 in the others. We read each
one against the RTL and the bench. Five are now caught by new stimulus, two are
proved equivalent by a tool, and twelve stay with a written argument. The RTL was not
changed.

The draws were run again on the extended bench of commit d6a2332 (``--seed 2``, ``3``
and ``4`` into ``mut_seed2_after``, ``mut_seed3_after`` and ``mut_seed4_after``) and
the configured draw as part of the final check (``mut_final``). The bars are 26 of
30 over all modules and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Draw
     - Set
     - Before
     - After
   * - configured
     - all
     - 29 of 30
     - 29 of 30
   * - configured
     - control
     - 18 of 20
     - 18 of 20
   * - ``--seed 2``
     - all
     - 29 of 30 (1 proved by the tool)
     - 29 of 30 (1 proved)
   * - ``--seed 2``
     - control
     - 19 of 20 (1 proved, 1 set aside by the tool)
     - 20 of 20 (1 proved, 1 set aside)
   * - ``--seed 3``
     - all
     - 29 of 30 (1 proved)
     - 29 of 30 (1 proved)
   * - ``--seed 3``
     - control
     - 14 of 20 (1 proved, 1 set aside)
     - 17 of 20 (1 proved, 1 set aside)
   * - ``--seed 4``
     - all
     - 27 of 30 (1 proved)
     - 27 of 30 (1 proved)
   * - ``--seed 4``
     - control
     - 16 of 20
     - 17 of 20

The final check (``signoff run signoff/czc.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/mut_final``, same bench)
passed design, bench (16 of 16 items, the twelve runs among them), coverage (99.8%
of lines and 99.5% of branches over both benches) and the configured draw. Its lock
check was not applicable, because this checkout has no lock folder beside it.
``python3 -m pytest -q model/`` passed 69 tests.

Commit 2fcee03 joins this bench with the reset sweep, the register-level checks and
the flag cases of runs ``anchors`` and ``random``. There ``make bench`` (lock,
design, bench, coverage and the configured draw) and ``make registers`` passed, and
the three draws run again (``merged_seed2`` to ``merged_seed4``) gave the counts of
the After column.

``--seed 3`` stood exactly at its control bar before. In the draws' own words
(``mut_seed3``, then ``mut_seed3_after``)::

    control 70 % (at least 70), 14 of 20 caught (1 others proved equivalent, 1 set aside)
    control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Draw, number
     - Mutated line and change
     - Outcome
   * - configured, 16
     - ``czc_row_interp.sv:129``, the fraction loaded for gain rows from 2,496 on is 2, not 0
     - argued
   * - configured, 99
     - ``czc_zone_unit.sv:187``, ``frame_start`` stuck at 1 in the flush
     - proved equivalent
   * - configured, 104
     - ``czc_row_interp.sv:163``, ``state == STATE_PREP`` stuck at 1 for the corner weights
     - argued, proof undecided
   * - 2, 1
     - ``czc_zone_unit.sv:503``, ``~tok_first`` stuck at 1 in ``role_tile_start``
     - proved equivalent
   * - 2, 95
     - ``czc_zone_unit.sv:402``, ``host_busy`` held at its reset value
     - caught by ``ahb``
   * - 3, 30
     - ``czc_zone_unit.sv:524``, ``row_request`` kept for one cycle only
     - argued
   * - 3, 93
     - ``czc_pixel_input.sv:588``, bit 3 of the cut counter inverted on every count
     - caught by ``frame_errors``
   * - 3, 104
     - ``czc_zone_unit.sv:281``, ``target_vertical`` stuck at 1 in ``words_ready``
     - argued
   * - 3, 108
     - ``czc_pixel_input.sv:201``, ``~at_last_column`` inverted in ``drain_hold_ok``
     - caught by ``backpressure``
   * - 3, 109
     - ``czc_zone_unit.sv:187``, the frame id match stuck at 1 in the flush
     - caught by ``frame_errors``
   * - 3, 110
     - ``czc_pixel_input.sv:396``, ``frame_width`` loaded in every cycle but the start of frame
     - argued
   * - 3, 111
     - ``czc_pixel_input.sv:341``, an idle gain buffer 1 counter reloads 8
     - argued
   * - 4, 0
     - ``czc_zone_unit.sv:542``, ``~flush`` stuck at 1 in ``row_fetch_valid``
     - argued
   * - 4, 11
     - ``czc_kernel_unit.sv:356``, ``stage_valid`` resets to 1
     - argued
   * - 4, 17
     - ``czc_line_buffers.sv:67``, ``push_drain`` stuck at 1 where ``drain_reading`` clears
     - argued, proof undecided
   * - 4, 95
     - ``czc_zone_unit.sv:365``, ``word1_valid`` set, not cleared, when a load into word 1 starts
     - argued
   * - 4, 100
     - ``czc_zone_unit.sv:437``, ``next_last`` stuck at 1
     - argued, proof undecided
   * - 4, 106
     - ``czc_pixel_input.sv:333``, drain tokens do not make gain buffer 0 busy
     - argued
   * - 4, 108
     - ``czc_pixel_input.sv:205``, ``drain_next > 3`` stuck at 0 in ``drain_after_sof_ok``
     - caught by ``backpressure``

Caught by new stimulus
----------------------

**Row 0 behind a drain (3/108, 4/108).** Both change when a row-0 pixel may follow
the previous frame's drain. With 3/108 a pixel that waits during a pause is held
until the whole drain has ended. With 4/108 the pixel after a start of frame waits
while the drain itself waits for credit. Every run that overlapped a drain with row
0 sent that row at full rate, where the other ready term decides, or did not hold
the pixel after the start of frame to its first edge. ``backpressure`` now ends with
two frames behind drains. The first pauses twice in row 0 while the drain runs ahead,
and the pixels after the pauses must be taken on their first edge. The second
offers its start of frame while ``pix_out_ready`` is low and the drain waits for
credit, and its second pixel must be taken on its first edge. The mutants fail
with ``pixel 8460 not accepted on its first presented edge`` and ``pixel 9217 ...``.

**A frame cut while the one before drains (3/109).** The mutant flushes the zone
unit at any cut, even when the zone unit still works on the previous frame's drain.
The runs cut frames only after a drain had ended. ``frame_errors`` now sends a full
frame, 20 pixels of the next and then a third frame, so the cut falls into the
first frame's drain. The mutant fails there (``output 6213 at edge 10820: got data
1a700122 ..., expected data 1bb0010d``).

**Cut frame's bank (3/93).** The mutant's cut counter reaches 31 after 24 cycles, so
a cut frame frees its bank and slots 8 cycles early. The only check was a write
well after the cut. ``frame_errors`` now writes a kernel word of the cut frame's bank
8 ``hclk`` cycles after the host sees the core reach the cutting start of frame,
for cut frames of each of the four frame ids, and expects ERROR. With that delay the
write lands about 28 cycles after the cut (9 ``hclk`` cycles still gave ERROR and
10 gave OKAY in a trial on the unmutated design). The timing rests on the bench's
fixed clock phases.

**Refused zone-map write (2/95).** With ``host_busy`` held low, the zone unit grants
the host again in each cycle while the command's request is high, so a write goes
to the macro up to three times. The first decides the answer. When it is refused in
a frame's last cycle and a repeat lands after the frame has ended, the word is
written though the command answered ERROR. No run wrote the zone map across the end
of a frame. ``ahb`` now holds a frame's last output at the port, issues a zone-map
write and releases the output 0 to 15 ``clk`` cycles after the host's mark, one
cycle a step, then reads the word back. A new host flag (bit 22 of the transfer
word) makes the driver expect the old word when the remembered command was refused
and the new one otherwise. In the run the first 7 writes were taken and the other 9
refused. The mutant reads back the new word after an ERROR (``read of 00000040 (host
op 1900): got 165cde5c, expected 2cea9e27``).

Every run of both benches passed on the unmutated design after each change, and the
draws after the change show each of the five caught, by the runs named in the table.

Proved equivalent
-----------------

``python3 tests/mutants/prove.py`` builds two copies of a harness in which the pixel
input drives the zone unit and the line buffers as in ``czc.sv``
(``tests/mutants/czc_token_harness.sv``), one of them with the mutation. Every other
input is free, except that the frame size is kept to what a commit can take. The
three SRAM macros are cut out: each macro's read data becomes one input shared by
both copies, and its request, write, address and write data become compared
outputs. Clock gates become clock enables, ``scan_en`` is held low, and both copies
start from zeros. Yosys builds the miter and ABC's ``dprove`` decides it.

- 99: ``frame_cut`` and ``frame_start`` are both loaded from the same transfer, and
  a cut is a start of frame, so ``frame_cut`` implies ``frame_start`` in every state.
  Equivalent (3 s).
- 2/1: ``tok_first`` and ``tok_x`` are loaded together in every cycle, and
  ``tok_first`` implies ``tok_x`` = 1, so ``tok_x[3:0]`` is never 0 with it.
  Equivalent (3 s).

The script also runs a control change that must be found different (the zone map
write enable without ``host_zm_write``). It is, in frame 1, so the script fails when
a proof does not hold. An undecided or failed proof makes it exit with status 1.

Argued, not proved
------------------

- 16: both grid rows are 39 there, so the corner pairs read the same luminance words
  and the gain is independent of the fraction, as the first mutation record argued.
  A proof would need the luminance map's contents to stay equal over a build, which
  no harness here models.
- 104: the corner weights that the mutant reloads in every cycle only change with a
  new request, which also invalidates the stages that use them, and they are loaded
  again in the next prep state. The row interpolator alone was put through the same
  miter (with ``lum_rdata`` free): ``dprove`` stopped undecided after 159 s and ``pdr``
  after 800 s.
- 3/30: the side-kernel request is taken in the cycle it is raised whenever the row
  stream's next register is free and no vertical fetch is taken. The previous tile's
  refill has emptied the register by then, and the vertical stream raises its
  request two cycles after a tile start, so no run loses the request. A lost
  request would change outputs. A scratch copy of the harness with the kernel unit
  added (its macro cut out in the same way, not kept in the repository) left
  ``dprove`` undecided after 754 s.
- 3/104: the zone unit also loads the vertical word where no seam needs it, at the
  first rows of a frame (tile row 255) and from row 8 of a tile on. Only the order
  and number of zone-map reads change, and with them a host command's latency by a
  few cycles, which the bench cannot time exactly.
- 3/110: the zone unit sees the width of the cycle before a start of frame. It
  differs only when a commit is taken in the cycle before the start-of-frame
  transfer. A bench case would need a commit timed to one ``clk`` against that
  transfer and would have to accept the outputs of either configuration, which the
  output checker cannot. This is a weakness of the bench, listed here.
- 3/111: gain buffer 1 is free one cycle in nine while idle, so its requests start
  up to 8 cycles late. The mutant passed every run, so no run's input waited on
  such a request, and no check fixes the exact cycle at which the input stalls for
  a gain row.
- 4/0: a row fetch may be taken in a flush cycle. Its data lands in a next register
  that the flush has emptied, two cycles before the zone unit asks again, so it is
  ignored. Only the kernel store port is busy one more cycle.
- 4/11: ``coef_valid`` has no reader in ``czc.sv``, and the extra blend clock during
  and after reset loads ``coef`` before any token reaches it.
- 4/17: ``drain_reading`` is then cleared by any last-word read-ahead, not only the
  drain's, and row 1 of a frame never meets the drain. In the harness above, with
  the frame width still free, ``dprove`` found the copies different in cycle 21 (we
  did not read that trace, a width below the commit's range is the likely cause).
  With the width kept in range it stopped undecided after 85 s, and ``pdr`` after
  600 s.
- 4/95: the stale word 1 looks valid for the three cycles of its load. The load is
  asked for when the generator moves to the row that needs it, a tile ahead of the
  tokens, so we expect the stale word never to be read. The mutant passed every run.
  In the harness ``dprove`` stopped undecided after 130 s and ``pdr`` after 900 s.
- 4/100: ``next_last`` only gates the urgent vertical fetch, together with
  ``gen_tile == 0``, which holds only once the last tile of a row has been described.
  In the harness ``dprove`` stopped undecided after 113 s and ``pdr`` after 900 s.
- 4/106: without the drain's busy count, gain buffer 0 may be requested up to 6
  cycles earlier after a drain. The row buffer is written about 36 cycles after a
  request at the earliest, after the drain's last token has read it, so only timing
  changes.

Not done
--------

The undecided proofs above are not counted as proofs. They ran the same flow from
scratch scripts with the mutation in place of the table entry, and the row
interpolator and kernel unit variants were not kept. The survivors that only shift
timing (3/104, 3/111, 4/0, 4/106) and 3/110 have no test, because the bench checks no
exact stall or command latency and cannot accept either of two configurations.
