Mutants 3: the ECO 2 RTL with the late-sync flag
================================================

ECO 2 adds ``STATUS`` bit 6, ``LATE_SYNC``, to release 1.3's RTL as patches in
eco/eco2, applied to the copy in build/eco2/src by ``make eco2-src``. We drew the
patched copy with ``signoff run ... --only mutants -j 4``: the configured draw, as
part of ``make bench-eco2`` (``--out build/signoff/bench_eco2``), and ``--seed 2``
(``mut_eco2_seed2``). For a comparison with release 1.3 we also drew ``--seed 3``
and ``--seed 4`` (``mut_eco2_seed3``, ``mut_eco2_seed4``).

The benches were the twelve runs of the patched design.json and the extra bench of
the same top with ``gain_clamp``, ``angle_range`` and the new ``late_sync`` run.
The ECO's own sign-off configuration was not in the repository yet, so the draws
ran on a working copy of signoff/czc.toml that points at build/eco2/src/design.json
and the patched driver, and adds ``+test=late_sync +seed=15`` to the extra bench.
The bars are 26 of 30 over all modules and 14 of 20 in control logic.

Counts
------

Every draw passed its bars and gave the same counts and the same survivors as
release 1.3's draws after their fixes (Mutants 2). No mutant of the four draws,
caught or not, lies on a line that ECO 2 adds or changes (the late-sync register
and ``core_status`` in czc_command.sv, the status width, ``ID`` and read data in
czc_fabric.sv, ``stream_in_frame`` in czc_pixel_input.sv and the wiring in czc.sv).
The draw is taken from each expression's text, so the unchanged expressions drew
the same mutants, and only their line numbers moved where the ECO added lines above
them. All four draws were run on the bench of commit 7f61da6.

.. list-table::
   :header-rows: 1

   * - Draw
     - Set
     - Release 1.3
     - ECO 2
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
     - 29 of 30 (1 proved)
     - 29 of 30 (1 proved)
   * - ``--seed 2``
     - control
     - 20 of 20 (1 proved, 1 set aside)
     - 20 of 20 (1 proved, 1 set aside)
   * - ``--seed 3``
     - all
     - 29 of 30 (1 proved)
     - 29 of 30 (1 proved)
   * - ``--seed 3``
     - control
     - 17 of 20 (1 proved, 1 set aside)
     - 17 of 20 (1 proved, 1 set aside)
   * - ``--seed 4``
     - all
     - 27 of 30 (1 proved)
     - 27 of 30 (1 proved)
   * - ``--seed 4``
     - control
     - 17 of 20
     - 17 of 20

In the draws' own words (``bench_eco2``, then ``mut_eco2_seed2``)::

    PASS  mutants      2 of 2 items passed, 226 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 170 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release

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
     - proved equivalent again on the ECO's RTL
   * - configured, 104
     - ``czc_row_interp.sv:163``
     - argued in Mutants 2
   * - 2, 1
     - ``czc_zone_unit.sv:503``
     - proved equivalent again on the ECO's RTL
   * - 3, 30, 104, 110, 111
     - ``czc_zone_unit.sv:524`` and ``:281``, ``czc_pixel_input.sv:398`` and ``:343``
     - argued in Mutants 2 (pixel input lines 396 and 341 there)
   * - 4, 0, 11, 17, 95, 100, 106
     - ``czc_zone_unit.sv:542``, ``czc_kernel_unit.sv:356``, ``czc_line_buffers.sv:67``,
       ``czc_zone_unit.sv:365`` and ``:437``, ``czc_pixel_input.sv:335``
     - argued in Mutants 2 (pixel input line 333 there)

Each survivor is the mutant of the same expression that Mutants 2 records. The ECO
leaves those modules alone, except czc_pixel_input.sv, where it only adds the
``stream_in_frame`` output, so the arguments there stand. The two proofs were run
again on the patched copy with ``python3 build/eco2/src/tests/mutants/prove.py``,
whose harness now declares ``stream_in_frame`` for the pixel input's new port::

    PASS configured-99: equivalent (expected equivalent)
    PASS seed2-1: equivalent (expected equivalent)
    PASS control-write: different (expected different) Output 0 of miter ... was asserted in frame 1.

Hand mutations of the ECO's lines
---------------------------------

Since no draw reached the ECO's lines, we changed them by hand, one change at a
time in a scratch copy of the patched RTL, and ran all fifteen runs of both benches
on each. A change that passed every run was also put through the register-level
test of the copy (``tests/registers/run.sh``). On the final bench:

.. list-table::
   :header-rows: 1

   * - Change
     - Runs that fail
   * - clear ignored, set term lost, ``core_status`` bits 5 and 6 swapped, bit 6 low,
       read data without bit 6
     - ``anchors``, ``frame_errors``, ``core_reset``, ``fabric_reset``, ``both_resets``,
       ``random``, ``angle_range``, ``late_sync``
   * - window inverted, sync always high
     - all fifteen
   * - window always open, old ``ID``
     - all but ``both_resets`` (which never reads ``ID``)
   * - window includes the edge that accepts the start of frame (``S``)
     - ``anchors``, ``random``, ``late_sync``
   * - window closes before ``L``
     - ``anchors``, ``random``, ``late_sync``
   * - reset lost
     - ``core_reset``, ``late_sync``
   * - window closes before the cutting start of frame
     - ``frame_errors``, ``angle_range``, ``late_sync``
   * - window includes the edges that accept discarded pixels
     - ``frame_errors``, ``late_sync``
   * - a clear wins over a set on the same edge
     - none; the register-level test fails (``sticky_late_sync is 0 after clk edge
       10099, expected 1 (sync) (in a frame) (clear taken)``)
   * - a sync sets the bit while the reset synchronizer's output is high
     - none; the register-level test fails (``sticky_late_sync is 1 after clk edge
       12266, expected 0 (sync)``)

The first version of the tests did less, and the probe drove four fixes. Only
the twelve runs are simulated on the netlists, so the rows that only the extra
bench caught went into them as well.

.. list-table::
   :header-rows: 1

   * - Change
     - First version
     - Fix
   * - window includes discarded pixels' edges
     - no run failed: the syncs met only the first edge of a discarded pixel,
       which is accepted on its second
     - ``late_sync`` and ``frame_errors`` sync on the accepting edge (a new driver
       operation times a sync to a pixel's presented edge)
   * - reset lost
     - ``late_sync`` only
     - ``core_reset`` sets the bit and resets the core in the next frame
   * - window closes before ``L``
     - ``late_sync`` only
     - the late-sync round of ``anchors`` and ``random`` syncs on ``L``
   * - window closes before the cutting start of frame
     - ``angle_range``, ``late_sync``
     - ``frame_errors`` syncs on a cutting start of frame's edge

``fabric_reset`` now also reads the bit back after a fabric reset.

Not checked at the ports
------------------------

A clear that meets a set, and a sync while the core reset acts, are seen only by
the register-level test. At the ports a clear is taken on the third or fourth
``clk`` edge after its ``hclk`` edge, so a sync on the third is judged either way,
and the RTL takes it on the third in every run. A sync in reset sets the bit for
one cycle at most, which no ``STATUS`` read can show. Sign-off's mutant draws and
the netlist simulations count only the benches, so they hold neither rule. The hand
mutations are not kept as a script; their changes and outcomes are as listed.
