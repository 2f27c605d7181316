CZC specification
=================

The CZC is the fold-crease and zone compensator of a foldable display driver's
image engine. It is hardened as one ASAP7 macro that runs at 1.0 GHz, and the
engine places three copies in a row (one per panel section of a tri-fold panel)
or two (book fold). Each copy takes a stream of 10:10:10 RGB pixels, filters every
pixel with a 3x3 kernel per color that depends on the pixel's zone, blends the
kernels of two zones across a zone seam, and multiplies the result by a per-color
gain taken from a luminance grid that follows the fold angle. It delivers one
pixel per clock cycle with a fixed latency.

This document is the behaviour that the RTL, the reference model (``model/``) and
the testbench are written from. Ports, registers and the outcomes of colliding
requests are tabulated in the interface description. The plan's figures are
reused where they still hold.

Pixel stream and frames
-----------------------

Pixels enter at ``pix_in_*`` and leave at ``pix_out_*``. Both are valid/ready
streams: a pixel is transferred on a rising edge of ``clk`` at which valid and
ready are both high, and a source that has raised valid must hold it and its data
until the transfer. Data is R in bits 29:20, G in 19:10 and B in 9:0.

A frame is ``H`` rows of ``W`` input pixels each, in raster order. ``W`` and
``H`` are committed configuration (see Configuration and tables). Row 0 starts
with the start-of-frame pixel, which has both ``pix_in_sof`` and ``pix_in_sor``
set. Every other row starts with a pixel that has ``pix_in_sor`` set. Each row
includes one overlap column from each neighbouring section, at ``x = 0`` and
``x = W-1``.

The block does not take pixel positions from the flags. It counts them. The
column ``x`` and row ``y`` of the next pixel come from counters that the accepted
start-of-frame pixel sets to ``(0, 0)``, that step ``x`` on every accepted pixel,
and that step to the next row after ``x = W-1``. The flags are checked against the
counters:

- A pixel with ``pix_in_sor`` at ``x != 0``, or without it at ``x = 0``, sets the
  sticky status bit ``FRAMING``. The pixel is used at its counted position.
- A pixel with ``pix_in_sof`` during a frame's rows is an early start of frame.
  It starts a new frame at ``(0, 0)`` and sets ``EARLY_SOF``. The cut frame's
  remaining output rows, its last row included, are never produced. Output pixels
  that had already entered the datapath still leave.
- After the frame's last pixel (``x = W-1``, ``y = H-1``), and after a core reset,
  the block waits for a start of frame. A pixel without ``pix_in_sof`` in that
  state is accepted and discarded, and sets ``LONG_FRAME``. Discarded pixels are
  not written anywhere and are not checked for ``FRAMING``.
- A start-of-frame pixel is checked at ``(0, 0)``, even when it cuts a frame at
  ``x != 0``, so it sets ``FRAMING`` only without ``pix_in_sor``.

A start-of-frame pixel that arrives while the block waits for one is accepted on
the fourth rising edge at which it is presented (valid and ``pix_in_sof`` high),
or later if the drain holds it. ``pix_in_ready`` stays low for the first three.
This is what lets the fold-angle sync reach every copy of a row of three before
the frame starts (see Frame chain). An early start of frame is accepted as soon as
``pix_in_ready`` is high, so it gets no such guarantee. It needs no output credit,
but the registered ready cannot tell that the next pixel is a start of frame, so
one presented while ``pix_in_ready`` is low for a credit is accepted on its second
edge.

``pix_in_ready`` is registered. Apart from the start-of-frame rule it is low only
in these cases:

- while the core is in reset;
- while no output credit is free for a pixel that needs one (see Throughput and
  back-pressure);
- while a row-0 pixel would overtake the drain (see The last row);
- for one cycle when a pixel is first presented while the block waits for a start
  of frame, because it could be one (a discarded pixel is accepted on its second
  edge);
- while three frames are active or the record of the next frame id is still
  active (four frame ids rotate), for any pixel not yet presented, because a
  registered ready cannot know in advance whether the next pixel is a start of
  frame (only starts of frame in quick succession meet this, and the pixels are
  then taken at half rate);
- while the gain row of the next output row is not ready.

With ``W >= 128`` the gain row is late only in row 1 of a frame that cuts a frame
started in the previous frame's drain, and then it is ready at most about 85
cycles after that drain's last slot. The cut frame's row-0 request has taken one
of the two gain buffers and is abandoned, so the new frame's row-0 request goes to
the other buffer, which the drain holds, and is built only after the drain's last
slot. For example, frame A of 128 x 2 runs at full rate, frame B's start of frame
is presented right after A's last pixel, so B starts in A's drain, and frame C's
start of frame cuts B on B's third edge and runs at full rate. C's pixel ``(2, 1)``
then waits 59 cycles with ``pix_in_ready`` low. Apart from that wait, with
``pix_out_ready`` held high, every row of a frame is accepted at one pixel per
cycle.

Output frames have the same format. Output row ``r`` has ``W-2`` pixels, which
are output columns ``k = 0 .. W-3``. Output pixel ``(k, r)`` is centred on input
column ``x = k+1`` of input row ``r``. ``pix_out_sor`` is set on ``k = 0`` of every
output row, and ``pix_out_sof`` on ``(0, 0)``.

Filtering
---------

Window
~~~~~~

Output pixel ``(k, r)`` is filtered from the 3x3 window of input pixels in
columns ``x-1, x, x+1`` and rows ``r-1, r, r+1``, separately for each color.
Above the frame the first row is repeated, and below it the last row, so the
window rows are ``max(r-1, 0)``, ``r`` and ``min(r+1, H-1)``. No column is
repeated, because the overlap columns supply the outer neighbours.

Tap ``t = 3*i + j`` is window row ``i`` (0 at the top) and window column ``j``
(0 at the left).

Output order and latency
~~~~~~~~~~~~~~~~~~~~~~~~

Input pixel ``(x, y)`` completes the window of output pixel ``(x-2, y-1)`` when
``y >= 1`` and ``x >= 2``. Output row ``r`` therefore leaves while input row
``r+1`` streams in. Input row 0 and input columns 0 and 1 complete no window.

The latency ``L`` is 12 cycles, the same in every copy and every mode of
operation. If the pixel that completes a window is transferred on rising edge
``n``, its output pixel is loaded into the output register on edge ``n + 12`` and
presented (``pix_out_valid`` high with its data) from then on, provided the output
FIFO holds nothing older. The earliest edge that can transfer it is ``n + 13``. Back-pressure at
the output delays the pixel in the FIFO but never changes what it contains.

The last row
~~~~~~~~~~~~

Output row ``H-1`` cannot leave with an input row, because in raster order it
follows the whole of row ``H-2``, whose windows complete on the same input pixels.
The block drains it from its line buffers after the frame. This is the one
exception to the window latency.

Let ``n_last`` be the edge on which the frame's last input pixel is transferred.
The drain issues one slot per output column ``k = 0 .. W-3``. Slot ``k`` enters the
datapath on edge ``n_last + 4 + k``, or later if it has to wait for an output
credit, and never before slot ``k-1``. Its output pixel is presented ``L`` cycles
after it enters. With ``pix_out_ready`` held high, output ``(k, H-1)`` is
presented from edge ``n_last + 16 + k`` and transferred on edge ``n_last + 17 + k``.

The drain overlaps the next frame's row 0, which makes no output and only writes
the line buffers. A row-0 pixel at column ``x`` is accepted no earlier than the
edge on which drain slot ``min(x, W'-3)`` of the drain that is running enters the
datapath, where ``W'`` is its frame's width, and the row's last pixel no earlier
than the drain's last slot. A cut frame has no drain, so the frame that cuts it
may still meet the drain of the frame before. The row therefore never overwrites a
line-buffer word that the drain still has to read, and row 1 never starts while
the drain runs. When both streams run freely the drain stays ahead by itself, and
frame boundaries cost no throughput.

Number formats and arithmetic
-----------------------------

All arithmetic is exact integer arithmetic. ``>>`` is an arithmetic shift, so it
rounds toward minus infinity, and ``(v + 2^(s-1)) >> s`` is rounding half up.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Pixel component ``p``
     - unsigned 10 bits
   * - Coefficient ``c``
     - signed 9 bits, 7 fraction bits (-2.0 to +1.9921875)
   * - Gain ``g``
     - unsigned 8 bits, 7 fraction bits (0 to 1.9921875)
   * - Blend weight ``w``
     - unsigned 6 bits (0 to 28 in use), in 64ths
   * - Angle weight ``a``
     - 0 to 256, in 256ths
   * - Window sum ``S``
     - signed 23 bits, 7 fraction bits

The steps for output pixel ``(k, r)`` with centre column ``x = k+1``, per color:

1. Blended coefficient for each tap: ``c = (c_own*(64-w) + c_other*w + 32) >> 6``,
   where ``c_own`` and ``c_other`` are the two zones' coefficients and ``w`` the
   blend weight (Zones and seams). The result always fits 9 bits. With ``w = 0``
   it equals ``c_own``.
2. Window sum: ``S = sum over taps of p_t * c_t``, full width.
3. Pixel gain: ``g = (G(j)*(64-f) + G(j+1)*f + 32) >> 6`` with ``j = x >> 6`` and
   ``f = x & 63``, where ``G`` is the output row's gain row (Luminance map and
   gains).
4. Output: ``clamp((S*g + 8192) >> 14, 0, 1023)``. The product stays full width
   and is rounded once.

Zones and seams
---------------

The zone map divides the section into tiles of 16x16 input pixels. Tile
``(tx, ty)`` covers input columns ``16*tx .. 16*tx+15`` and rows
``16*ty .. 16*ty+15``, with ``tx = 0 .. 63`` and ``ty = 0 .. 255``. Each tile has a
4-bit zone ID ``Z(tx, ty)``. Zones mark the differing subpixel layouts and
densities of the hinge and flat regions.

Where a neighbouring tile's zone differs, the kernel ramps from one zone's to the
other's across 8 pixels, 4 on each side of the seam. For the centre pixel ``(x,
y)``, with ``u = x & 15`` and ``v = y & 15``, its own zone is ``Z(tx, ty)`` and the
other zone and weight are chosen as follows:

1. Horizontal seam. If ``u < 4`` and ``tx > 0``, the candidate is
   ``Z(tx-1, ty)`` at distance ``d = u``. If ``u >= 12`` and ``tx < 63``, it is
   ``Z(tx+1, ty)`` at distance ``d = 15-u``. If the candidate differs from the own
   zone, the other zone is the candidate and ``w = 28 - 8*d``.
2. Otherwise, vertical seam. If ``v < 4`` and ``ty > 0``, the candidate is
   ``Z(tx, ty-1)`` at ``d = v``. If ``v >= 12`` and ``ty < 255``, it is
   ``Z(tx, ty+1)`` at ``d = 15-v``. If it differs from the own zone, the other zone
   is the candidate and ``w = 28 - 8*d``.
3. Otherwise the other zone is the own zone and ``w = 0``.

Across a seam the weight of the zone on the far side therefore runs 4, 12, 20, 28
and then, seen from that side, 36, 44, 52, 60 in 64ths, a linear ramp. Tiles
outside the map (``tx = -1``, ``tx = 64``, ``ty = -1``, ``ty = 256``) never take
part. Tiles beyond the frame's width or height but inside the map do, with
whatever the map holds.

Tile corners
~~~~~~~~~~~~

Each pixel blends exactly two kernels. Where three or four zones meet, one zone
pair cannot ramp in both directions, so inside the 8x8 square around a tile corner
the horizontal seam wins (rule 1 before rule 2). Take four tiles around a corner
with zones A (top left), B (top right), C (bottom left) and D (bottom right), all
different. In the corner square, the pixels of A blend A with B, the pixels of C
blend C with D, and nothing ramps between A and C. Along the vertical seam between
A and C the kernel therefore steps from the A/B blend to the C/D blend between
rows ``16*ty - 1`` and ``16*ty`` in those four columns on each side. That step is
the remaining artefact. Where the horizontal neighbours agree (A = B and C = D),
rule 2 applies and the vertical ramp is complete.

Kernel store
------------

The kernel store holds a kernel for each of 16 zones in each of 4 banks. A kernel
is 27 coefficients, one per color and tap, in one 256-bit word at address
``16*bank + zone``. Coefficient ``(color, t)`` is in bits
``[(9*color + t)*9 + 8 : (9*color + t)*9]``, with color 0 = R, 1 = G, 2 = B. Bits
255:243 are stored but unused.

Every frame uses the bank that is committed when its start-of-frame pixel is
accepted, for all its rows, its drained last row included. The host can
therefore load one bank while another is in use and switch at a frame boundary.

Luminance map and gains
-----------------------

The luminance map holds three anchor slots. Each slot is a grid of 17 columns by
40 rows of per-color gains at 64-pixel pitch: grid point ``(j, k)`` is at input
column ``64*j`` and row ``64*k``. Each anchor slot has an anchor angle
(``ANCHOR0`` to ``ANCHOR2``), the fold angle for which its grid is right.

Angle weight
~~~~~~~~~~~~

The frame chain delivers a fold angle ``A`` (12 bits, unsigned) and a slot select
``s`` (2 bits). The select names the two slots that bracket the angle: ``(s0,
s1) = (0, 1)``, ``(1, 2)``, ``(2, 0)`` for ``s = 0, 1, 2``, and ``(0, 0)`` for
``s = 3``. With anchor angles ``A0 = ANCHOR(s0)`` and ``A1 = ANCHOR(s1)``, let
``num = A - A0`` and ``den = A1 - A0`` (signed). The angle weight ``a`` is:

- 0 if ``den = 0``;
- otherwise, with ``num`` and ``den`` both negated when ``den < 0``: 0 if
  ``num <= 0``, 256 if ``num >= den``, and ``floor(256*num/den)`` in between.

The weight is computed once per frame by a divider in the gain builder, from the
angle, select and anchors that the frame uses (Frame chain and fold angle). With
the start-of-frame pixel accepted on edge ``E0``, the divider starts on ``E1``,
normalizes ``num`` and ``den`` on ``E2`` and classifies them on ``E3``. The
classify state gives 0 or 256 at once, or goes on to divide. A start of frame
accepted while the divider is busy starts it again with the new frame's operands.

Angle range flag
~~~~~~~~~~~~~~~~

A fold angle outside the two anchors that the select names saturates the weight
at 0 or 256, so the frame's gains come from one anchor alone. The block reports
such a frame to the host. In the classify state, with ``num`` and ``den`` already
normalized, the divider registers a one-cycle pulse ``out_of_range``:

::

    out_of_range = (den != 0) & ((num < 0) | (num > den))

An angle equal to either anchor gives ``num = 0`` or ``num = den`` and no pulse.
Select 3 and two equal anchors give ``den = 0`` and no pulse. The pulse changes
neither the weight nor the frame's pixels.

A frame is judged only when the divider computes its weight. An early start of
frame may be accepted one or two edges after the previous one (on ``E0+1`` or
``E0+2``), and its start then takes the divider before that frame's classify
edge, so the cut frame has no weight and raises no pulse. Such a frame holds at
most two pixels and produces no output row.

The core keeps the pulse in a sticky bit, ``sticky_angle_range``, beside the other
status bits:

::

    sticky_angle_range <= out_of_range | (sticky_angle_range & ~clear_status)

A core reset clears it. The clear-status command clears it with ``EARLY_SOF``,
``LONG_FRAME`` and ``FRAMING``, and a pulse on the clear's edge sets it again. It
reaches ``STATUS`` bit 5 (``ANGLE_RANGE``) through the sixth bit of the status
synchronizer. For a judged frame, ``out_of_range`` is registered on ``E3`` and
``sticky_angle_range`` is set on ``E4``.

Gain row
~~~~~~~~

For output row ``r``, let ``k = r >> 6`` and ``f = r & 63``. If ``k >= 39``, then
``k = 39`` and ``f = 0``. Let ``k1 = min(k+1, 39)``. For grid column ``j`` and
color ``c``, with ``P(slot, j, k)`` the stored gain:

::

    t0   = P(s0, j, k)*(64-f) + P(s0, j, k1)*f
    t1   = P(s1, j, k)*(64-f) + P(s1, j, k1)*f
    G(j) = (t0*(256-a) + t1*a + 8192) >> 14

The 17 x 3 gains of a row are built once per output row, before the row's first
pixel needs them, and the pixel gains of Number formats and arithmetic step 3 are
interpolated from them.

Rows from 2,560 on would need grid row 40, so the clamp alone gives their gains.
The testbench's ``gain_clamp`` run reaches them with one 128 x 2,562 frame, the
narrowest width that the configuration accepts, and compares every output with the
reference model. It runs as a second bench of the same top, since the main bench
holds the twelve runs that sign-off allows, so coverage and mutants count it but
the netlist simulations and a release do not.

Storage
~~~~~~~

Grid row ``k`` of slot ``s`` takes two words: address ``80*s + 2*k`` holds grid
columns 0 to 9 and address ``80*s + 2*k + 1`` columns 10 to 16. Within a word,
grid column ``j`` (counted from the word's first column ``j0``) holds 24 bits at
``[(j-j0)*24 + 23 : (j-j0)*24]``, with R in the top byte, G in the middle and B in
the bottom, as in the pixel format. Bits above those used are stored and unused.
Addresses 240 to 255 are stored and unused.

Frame chain and fold angle
--------------------------

Each copy registers ``chain_in_angle``, ``chain_in_slot`` and ``chain_in_sync``
once and drives ``chain_out_*`` from that register, so copy ``m`` of a row sees a
sync ``m`` cycles after copy 0. On every edge at which ``chain_in_sync`` is high,
the copy captures ``chain_in_angle``, ``chain_in_slot`` and the committed anchor
angles. A frame uses the values captured last on or before the edge on which its
start-of-frame pixel is accepted, so a sync during a frame takes effect from the
next frame. After a core
reset the captured values are angle 0, select 0 and anchors 0, which give an angle
weight of 0.

A fold-angle change is sent during vertical blanking. Because a start-of-frame
pixel is accepted only on the fourth edge at which it is presented, a sync
presented at copy 0 no later than the first of those edges is captured by copies
0, 1 and 2 on or before the third. All copies of a row therefore switch on the
same frame.

Configuration and tables
------------------------

The host reaches the block through a 32-bit AHB-Lite slave on ``hclk``. Register
accesses are answered at once. Table accesses and configuration go through the
command register, whose write crosses to ``clk`` and is answered only when the
core has finished it (the interface description has the register map).

``ID`` reads 0x435A4303. Releases 1.2 and 1.3, which have no late-sync flag, read
0x435A4302, and release 1.1 and earlier, which have no angle range flag either,
read 0x435A4301, so software can tell them apart.

Configuration
~~~~~~~~~~~~~

``FRAME_WIDTH``, ``FRAME_HEIGHT``, ``KERNEL_BANK`` and ``ANCHOR0`` to ``ANCHOR2``
are written on the fabric side and reach the core only by a commit command. A
commit with ``W`` outside 128 to 1024 or ``H`` outside 2 to 4095 is refused with an
ERROR response and changes nothing. The committed width, height and bank take
effect at the next accepted start of frame (a commit on the same edge as the start
of frame takes effect one frame later). The committed anchor angles take effect
at the next chain sync (a sync on the commit's own edge captures the old anchors).
The core's committed values after reset are ``W = 1024``, ``H = 2400``, bank 0 and
anchors 0, the same as the fabric registers' reset values.

Table commands
~~~~~~~~~~~~~~

A table write copies the 256-bit staging register into one word of the zone map,
the kernel store or the luminance map. A table read copies the word into the
staging register. The core performs a command in the first cycle in which the
datapath leaves that memory idle, and the datapath never waits for the host.

A command crosses between the clocks by a four-phase handshake. When ``COMMAND`` is
written the bus waits, the command's values are copied into holding registers and
a request is raised. The core takes the command on the first ``clk`` edge that
sees the synchronized request, acknowledges it at once (a commit or status clear
is done on that edge), and drops the acknowledge when the command is done and the
request has fallen. The fabric side then answers the bus. A command refused by the
fabric side itself (core not ready, or a bad access) gets the plain two-cycle ERROR
without a handshake. A command answered with ERROR leaves the staging register as
it was. A status event in the same cycle as a status clear leaves its bit set.

A table is in use while a frame needs it, and a write to a part in use is refused
with an ERROR response and not performed, so a frame never sees a half-changed
table:

.. list-table::
   :header-rows: 1

   * - Table
     - Part
     - In use
   * - Zone map
     - whole map
     - while any frame is active
   * - Kernel store
     - bank ``b``
     - while a frame that uses bank ``b`` is active
   * - Luminance map
     - slot ``s``
     - while a frame whose slot pair contains ``s`` is active

A frame is active from the edge on which its start-of-frame pixel is accepted to
the edge after the one on which the last pixel of its last output row is
transferred at ``pix_out``. A frame cut by an early start of frame stays active
until 32 cycles after the new frame's start-of-frame pixel is accepted. Between
frames, after the last pixel of the drained row has left, every table is free. The
frame's bank and slot pair are the ones it took at its start of frame. A write to a
part that a frame uses is refused if the core takes it on or after the edge that
accepts the frame's start-of-frame pixel, and also if the core took it earlier but
it still waits for the memory past that edge. Reads are never refused, but a
luminance-map read waits while a gain row is being built (up to about 75 cycles),
since the builder owns the map's read register for the whole row.

Throughput and back-pressure
----------------------------

The datapath never stalls, so its latency is fixed. Every token that will make an
output pixel (a pixel that completes a window, or a drain slot) takes one credit of
the 16-entry output FIFO when it enters the datapath. The credit returns on the
edge after its pixel is transferred at ``pix_out``, so a token can take it from
the second edge after the transfer. ``pix_in_ready`` for such a pixel, and the
next drain slot, wait for a free credit, so back-pressure never reaches the
datapath. Pixels that complete no window take no credit.

With ``pix_out_ready`` held high, a credit is held for 15 edges (the 12-cycle
latency, the transfer and the return), so at most 15 of the 16 are taken, and the
block sustains one pixel per cycle, rows and frames back to back.
At 1.0 GHz that is about three times what a 120 Hz section needs, so the engine
can burst rows.

Resets
------

The two clock domains reset separately.

Core reset
~~~~~~~~~~

``rst_n`` (active low) may be asserted and released at any time. It is sampled by
a two-stage synchronizer on ``clk`` for both edges, and only the synchronizer's
registered output resets the core, so every register sees the reset on the same
edge and no register sees a fall of ``rst_n`` in the middle of a cycle. The
synchronizer's output rises on the second rising edge after ``rst_n`` falls (one
edge later if the fall lands close to an edge) and falls on the second rising edge
after ``rst_n`` rises.

``rst_n`` must be held low for at least 16 cycles of ``clk`` and at least 5 cycles
of ``hclk``. A command that is pending when the core enters reset keeps its
request raised until the fall of ``CORE_READY`` has crossed to the fabric side.
That takes up to about 4 ``clk`` cycles (the reset synchronizer and the status
register) and then up to 4 ``hclk`` cycles (the status synchronizer and the
request register). The core's request synchronizer samples again 2 ``clk`` cycles
after ``rst_n`` rises, so the reset must last about 2 ``clk`` plus 4 ``hclk``
cycles, or the core takes the still-raised request after its reset and performs a
command that the fabric answers with ERROR. 16 cycles of ``clk`` cover that while
``clk`` runs at most 3.5 times as fast as ``hclk``, as at the rated 1.0 GHz and
400 MHz, and 5 cycles of ``hclk`` cover it while ``clk`` runs at least twice as
fast (with ``clk`` at 1.0 GHz and ``hclk`` at 125 MHz, for example, 5 ``hclk``
cycles are 40 ns and 16 ``clk`` cycles only 16 ns). With these two lengths the
rules of both resets hold for any ``clk`` above 0.4 times the ``hclk`` frequency,
with no upper bound.

From the edge on which the synchronizer's output rises, ``pix_in_ready`` and
``pix_out_valid`` are low, and on the next edge every core register with a reset
takes its reset value (``chain_out_*`` low among them). The core clears its
pipeline, output FIFO, credits, counters, committed configuration, captured chain
values, status bits and pending table command. Pixels transferred on the one or two
edges between the fall of ``rst_n`` and the synchronizer's output are lost. Table
contents are not reset. After the reset the block waits for a start of frame, and
the first pixel can be presented in the first cycle after the reset ends.

While the core is in reset, the fabric side answers every command with ERROR
without starting it. A command that is pending when the core enters reset is
answered with ERROR. A table write or commit answered so may or may not have been
performed before the reset, and is never performed after it. A commit lost in
this way leaves the reset values in force.

Fabric reset
~~~~~~~~~~~~

``hresetn`` (active low) may be asserted at any time, asynchronously to ``hclk``.
It must be released on an ``hclk`` edge with the timing of the AHB-Lite inputs, and
be low for at least 2 ``hclk`` edges. That is the rule of the AMBA 3 AHB-Lite
Protocol Specification, section Reset: asserted asynchronously, deasserted
synchronously after the rising edge of ``HCLK``. The fabric uses it directly as a
synchronous reset, without a synchronizer, so the slave leaves reset on the same
edge as the bus master. An assertion close to an ``hclk`` edge may be taken by
some fabric registers on that edge and by the others on the next.

The reset clears the bus state, the fabric's configuration registers and its side
of the command handshake. The staging register and the command holding registers
have no reset, and nothing in the core sees ``hresetn``. The holding registers load
when a command starts, and ``hresetn`` is left out of their load (their clock
gate's enable), so a request that rises on the edge at which ``hresetn`` falls
always has its own values loaded. The core performs at most the command whose
request it took, with that command's own values. A command that the core has
taken, before the reset or from a request that falls with it, is completed there
and its answer is lost. After the release, a new command waits (with wait states)
until the core has finished the old one, and in any case for 7 ``hclk`` cycles, so
that a request that fell with the reset but was still taken by the core shows its
acknowledge first.

After a core reset ends, commands are still answered with ERROR until
``CORE_READY`` has crossed to the fabric side, about one ``clk`` cycle and three
``hclk`` cycles.

Pipeline
--------

Cycle 0 is the edge on which the pixel that completes a window is transferred into
the input register. The stages, by the edge that ends them:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pixel path
     - Coefficient and gain path
   * - 0
     - input register, position counters, credit
     -
   * - 1
     - window column from the line-buffer word registers, 3x multiples
     - zone pair and blend weight
   * - 2
     - window shift
     - kernels selected, blend products
   * - 3
     - window register
     - blended coefficients, rounded to 9 bits
   * - 4 to 7
     - recoding, partial products, compression, carry-propagate sum per color
     - pixel gains selected and interpolated
   * - 8 to 9
     - gain multiply, rounding, saturation
     -
   * - 10 to 12
     - output FIFO and output register driving ``pix_out_*``
     -

The exact split belongs to the RTL, but the total is 12 in every case.

Memories
--------

Every SRAM is single-port and has no write mask, so each write is a whole word.
Read data is valid only in the cycle after a read, and each wrapper registers it.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Words x bits
     - Content
   * - Line buffers LB0, LB1
     - ``fakeram_256x128``
     - 256 x 128
     - four pixels a word (120 bits), LB0 the previous row, LB1 the one before
   * - Zone map ZM
     - ``fakeram7_256x256``
     - 256 x 256
     - tile row ``ty`` at address ``ty``, zone of tile ``tx`` in bits ``[4*tx+3 : 4*tx]``
   * - Kernel store KS
     - ``fakeram7_64x256``
     - 64 x 256
     - see Kernel store
   * - Luminance map LM
     - ``fakeram7_256x256``
     - 256 x 256
     - see Luminance map and gains

The line buffers take one read and one write per four pixels each. The zone map is
read once for each new tile row, ahead of need. The kernel store is read about twice
per 16-pixel tile. The luminance map is read eight times per output row.

Sizing parameter
----------------

``TAPS`` keeps the window three columns wide and sets its height: 6 (rows ``r`` and
``r+1``, one line buffer), 9 (the design), or 12 (rows ``r-2`` to ``r+1``, three line
buffers and a second kernel-store macro for the 324-bit kernel). Borders repeat the
first and last rows in the same way. Every value elaborates and synthesizes. Only
``TAPS = 9`` is laid out and verified by the testbench, and the rest of this
document describes it.

Clocks, scan and clock gating
-----------------------------

``clk`` (1.0 GHz) runs the core and ``hclk`` (400 MHz) the fabric side. They are
asynchronous. Only the command handshake, its held data and the status bits cross
between them, each through a two-stage synchronizer or qualified by one.

The design is fully scanned, with eight chains: seven on ``clk`` and one on
``hclk``. ``scan_mode`` selects test mode, which bypasses the reset synchronizer
with ``rst_n``. ``scan_en`` selects shift and opens every clock gate. In shift mode
both clocks run at 100 MHz. The RTL declares the scan ports, and the flow stitches
the chains, so the RTL drives ``scan_out`` low.

About 20 coarse clock gates, one level deep, each sit ahead of a whole register
group (a pipeline stage by its valid bit, or a wide bank by its load enable). Port
registers are not gated. A gate's enable includes the reset wherever the group has
registers with a reset, so they see it. The staging register and the command
holding registers have no reset, and their gates' enables leave the reset out. The
staging register loads on a bus write of ``STAGINGi`` and on a table read's
answer, the holding registers when a command starts (Fabric reset).

Scan enable tree
~~~~~~~~~~~~~~~~

``scan_en`` drives 10,690 loads, the SE pins of the scan flops and of the clock
gates. It is held at 1 through shift and at 0 in functional operation, so no mode
times it, and its tree is sized by slew. The kit's limit is 320 ps on every pin at
SS, and no constraint tightens it for data pins. The flow repairs to 256 ps (a 20%
margin), and the ECO stage buffers any load whose extracted slew is over 272 ps. We
build every leaf group to 160 ps at SS on the placement estimate, half the limit.

Delay is not what limits the tree. A change of ``scan_en`` between shift and
capture is made in a shift cycle, with both clocks at 100 MHz, and the port's
shift budget is 4 ns from the mean clock arrival. That leaves the tree the rest of
the 10 ns period less the 30 ps uncertainty and the SE setup time (at most 75 ps at
SS), about 5.9 ns, against the 0.4 ns that it takes.

A load is the SE pin (1.05 fF on SDFHx1 to x3 at SS) and its share of the group's
wire. The 10,690 loads stand on the 22,158 um2 of core outside the macros, 2.07 um2
each, so a group of N loads covers 2.07 N um2. A Steiner tree over N points spread
on an area A is about 0.75 (N A)^0.5 long, which is 0.75 x 1.44 = 1.08 um of wire
per load, or 0.19 fF at the estimate's 0.173 fF/um. Release 1.0's leaves came out
at 0.166 fF per load on the estimate. A load is therefore 1.24 fF, and the Liberty
tables give the largest group within 160 ps (output slew at an input slew of
100 ps):

.. list-table:: Leaf groups at 160 ps, SS
   :header-rows: 1

   * - Cell
     - Largest load
     - Loads
     - Leaves
     - Leaf area
     - Wire Elmore to the far load
   * - BUFx4f
     - 53 fF
     - 42
     - 255
     - 29.7 um2
     - 8 ps
   * - BUFx6f
     - 79 fF
     - 63
     - 170
     - 24.8 um2
     - 15 ps
   * - BUFx8
     - 101 fF
     - 81
     - 132
     - 23.1 um2
     - 21 ps
   * - BUFx12f
     - 145 fF
     - 116
     - 93
     - 24.4 um2
     - 36 ps
   * - BUFx16f
     - 182 fF
     - 146
     - 74
     - 23.7 um2
     - 51 ps

The Elmore delay is the wire's resistance (32.3 ohm/um) over the group's side, with
half the group's load. Larger cells save no area and let the wire resistance eat
the margin, so a leaf is a BUFx8 with at most 80 loads. Its input (0.82 fF) is also
the lightest of the five. Registers are not spread evenly, and a group of 80 in a
sparse area spanned up to 47 x 27 um in trial scan_en_1, where the wire added
63 ps. A group is therefore also split when its box is more than 40 um in
half-perimeter.

Each level above drives the inputs of the one below, 0.82 fF each, and the wire to
a child group (0.75 x 12.9 um, 1.7 fF), so 2.5 fF a child. A BUFx8 with 12 children
sees 30 fF over a 45 um span, about 70 ps. The next level groups these by 6 on
BUFx16f, over about 12,000 um2, and the port buffer drives what is left. The port
is on the south edge near the west end, so repair places repeaters on the root's
long wires.

.. list-table:: The tree as built (trial scan_en_3)
   :header-rows: 1

   * - Level
     - Cell
     - Fanout
     - Buffers
   * - leaf
     - BUFx8
     - at most 80 loads, 40 um
     - 153
   * - 1
     - BUFx8
     - 12
     - 13
   * - 2
     - BUFx16f
     - 6
     - 3

That is 169 buffers for 10,690 loads, 69.9 loads a leaf. On the tree stage's
estimate the worst leaf slew is 184.6 ps at SS and the insertion delay from the
port to the latest SE pin 408.6 ps at SS and 294.7 ps at FF. On their own
placement the whole runs signoff 7 to 9 built 155 leaves and 171 buffers. On
release 1.0's leaves the routed wire came out at or below the estimate on 95% of
them, but routing still took a few ``scan_en`` pins past the ECO stage's 272 ps
(303.1 ps in run signoff 7), and that stage buffers them. After it, the block's
worst data slew at SS was 279.6 ps in run signoff 8, under the 320 ps limit.

Floorplan and clock tree
------------------------

The macro is a rectangle about 2.2 times as wide as tall, at 53% starting
utilization (standard-cell and macro area of the synthesized netlist over the core
area). The outline was derived from the first synthesis at ``TAPS = 9`` and frozen
at RTL freeze, and the floorplan script now takes it as fixed figures:

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Standard cells plus SRAMs, synthesized
     - 7,056.7 + 9,951.1 = 17,007.8 um2
   * - Core area at 53%
     - 32,090.2 um2
   * - Die width, ``sqrt(32,090.2 x 2.2)`` plus two 1.08 um margins, rounded to the
       10.8 um strap period
     - 270.000 um (25 periods, 5,000 sites)
   * - Core width
     - 267.84 um
   * - Rows, ``32,090.2 / 267.84 / 0.27`` rounded to an even number
     - 444
   * - Core height and die height
     - 119.88 um and 122.040 um
   * - Core area and utilization
     - 32,108.7 um2 and 52.97%

The die is 270.000 x 122.040 um (2.21:1) and the core 267.84 x 119.88 um, 1.08 um
inside the die on every side. The die width is a whole number of sites and strap
periods, so rows and straps run on across an abutted twin. An RTL change after the
freeze moves the utilization but not the outline. The floorplan check holds the
die and core boxes. All
macros stand against the north edge and leave a strip along the south edge for the
clock trunk, the chain and the output. From west to east: LM, the table channel
(fabric interface and gain builder, with the AHB pins above it), ZM, KS with the
kernel blend below it, the multiply array, LB0, the line-buffer channel (window
former and pixel input, with ``pix_in_*`` above it) and LB1 at the east edge. The
chain pins are on M4 at identical offsets on the west and east edges, and nothing
else is on those edges, so abutted copies connect without routing.

``clk`` enters at the southwest corner, where the engine's spine taps each copy. A
trunk of two SLVT buffers (BUFx24) runs east along the south strip to the middle of
the core, and a balanced tree fans out from its end. The insertion limit is 350 ps
and the skew limit 80 ps. The trunk and every other clock net that drives no
register (tree levels, the clock-gate drivers' long wires) are routed on M5 to M7.
The trunk and the gate and SRAM drivers' wires have a rule of double spacing on M5
to M7 at single width. Release 1.0 also doubled their width on M6 and M7, but a
double-width jog across a layer's direction breaks the kit's rule against even
multiples of the minimum width, and the wide wires extracted with no lower
resistance.

Clock-path transition is limited to 100 ps in both modes, a tenth of the core
period. At the register clock pins the tree is built to about 45 ps at SS on its
estimate (64.9 ps at worst once routed in run signoff 8), and a slower edge costs
skew under the 5% derate, since the derate scales each stage's delay and a slow
edge lengthens the stage that it drives. A tenth of the period still leaves
the long gate-driver wires room without a repeater every few tens of microns. The
tree is built to meet the limit at SS, and the clock report reads the slew at every
pin of the clock tree on the tree stage's database and on the final layout.

Each clock gate, and the ungated registers behind a root buffer of their own, get a
tree of their own. Leaf buffers (BUFx4f) drive clusters of at most 20 registers
within 50 um. A leaf buffer costs about the same energy each cycle whatever its
load, so large clusters on a small buffer save clock power. Release 1.0 let the
builder cluster by capacitance alone, which gave 6 to 9 registers on a BUFx8.
Sign-off also limits the slew at the registers' clock pins to 60 ps at TT. Routed
leaves read about 0.73 of their SS estimate at TT, but leaves beside the kernel
store detour around it and read up to 1.15 of it (run signoff 7), so every leaf
estimated above 45 ps at SS is upsized a step at a time (BUFx6f, BUFx8, BUFx12f).
Branches are balanced by pads of BUFx4f (about 15 ps each at SS) ahead of their
gate or root.

A wire from one tree buffer to the next that runs more than 100 um gets a
repeater (BUFx12f) at its middle, fed from the driver's own input, so that it
stands in for the driver's stage and the far leaf keeps its siblings' arrival.
The SRAMs stand against the north edge, so a wire whose straight path crosses
one is routed round its south end, and the length counts that detour, which the
estimate does not see. In run spares 1, without the repeaters, a zone-unit leaf
east of the zone map was fed over about 155 um round the zone map and saw
115.9 ps of clock slew at SS, and a leaf of six spare flops 120 um from its driver
saw 120.6 ps.

The gate drivers sit at the trunk's end, and a group of gates more than 60 um away
gets a buffer in its middle and buffers along the wire at most 120 um apart. On
the trunk-rule estimate a BUFx16f reads about 60 ps at the far end of 150 um at SS
(59.3 ps at 149 um and 85.6 ps at 191 um on release 1.0's tree), and routed wires
that detour read up to 16 ps more, so 120 um keeps each segment well under the
limit.

The SRAM clock pins have an arrival target of their own, 40 ps ahead of the
registers' mean at SS. The SRAMs' typical views give a hold time of 50 ps on every
input, and the shortest paths into them (the line buffers' write data and
addresses) are a register's clock-to-output and a short wire. On release 1.0's
tree, with the line buffers clocked 5 to 7 ps ahead of the mean at SS, those
inputs missed hold by up to 19.2 ps at FF before repair, and hold repair later put
714 cells on SRAM inputs. Moving an SRAM's clock earlier takes time from the paths
into it, whose setup slack was at least 230 ps at SS, and gives it to the read
paths (at least 650 ps), so neither bounds the target. The skew limit does, since
it spans the SRAM clock pins as well. The registers spread about 22 ps each side
of their mean, so an SRAM at 40 ps ahead keeps the skew near 62 ps and leaves
18 ps for routing. At FF the same target is about 24 ps. Each SRAM gets a branch
of its own from the trunk's end (driver, buffers along the wire, a BUFx12f below
the macro), and BUFx4f pads ahead of the driver bring it to the target.

Wire estimate and repair margins
--------------------------------

Before detailed routing the block is timed on estimated wires, so each repair stage
repairs with a margin that covers the estimate's error against extraction. The
estimate takes each layer's and each via's resistance and capacitance from what
the routed wires extract with (M2 29.7 ohm/um and 0.164 fF/um, for example). Clock
nets that drive no register are estimated at placement as wires under the trunk
rule, at 11.9 ohm/um and 0.100 fF/um on M6 and 19.0 ohm/um and 0.115 fF/um on M5,
so the tree is built to the clock-path transition limit on that estimate, and the
clock report holds the limit on the tree stage's database too.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wires
     - Setup margin (ps)
     - Hold margin (ps)
   * - clock tree repair
     - placement estimate
     - 10
     - 8
   * - global route
     - global route estimate
     - 20
     - 10
   * - ECO
     - extracted
     - 10
     - 8

The global route margins come from comparing that estimate with extraction
endpoint by endpoint on release 1.0's routed database. Extracted hold slack at FF
was 2.2 ps lower on average, with a standard deviation of 3.5 ps, so hold is
repaired to the mean plus two deviations, rounded up to 10 ps. Extracted setup
slack at SS was 21 ps higher on average, but 21 ps lower at the 2.5th percentile,
so setup is repaired to 20 ps. The remaining error is mostly the clock network's,
since the global route estimate gives the trunk-rule wires a signal wire's
capacitance. The ECO stage repairs what is left on extracted wires, and keeps its
margins for the reroute that follows it. The clock tree repair stage's hold margin
only moves hold cells between it and the global route stage, which repairs again.

Spare cells
-----------

The block holds spare cells, so that a small functional change can be made later
in the metal layers alone, with every cell and the fill where they are. A spare is
a cell that serves no function until a metal change connects it. Spares are placed
in modules, each a fixed set of cells that covers the usual forms of a small change.

Likely changes
~~~~~~~~~~~~~~

The changes that this block is likely to need in metal are of the size of the
angle range flag of release 1.2, which took four flops and about twenty gates when
counted by hand (the function's own gates, without the buffers that the flow
adds).

.. list-table::
   :header-rows: 1

   * - Change
     - Flops
     - Gates
   * - a status bit (event, sticky bit, two synchronizer stages)
     - 4
     - a set and clear term (``AO21`` and ``INV``), one read-mux bit
   * - a register field bit with its write enable
     - 1
     - a load mux (``AO22`` and ``INV``), a decode term (``NAND2``, ``NOR2``)
   * - a read-mux bit
     - 0
     - ``AO22`` or ``NAND2`` pairs into the existing ``OR`` tree
   * - an inverted or gated control
     - 0
     - ``INV``, ``NAND2`` or ``NOR2``
   * - a pipeline flop on a chain or pixel path
     - 1
     - a hold mux from the stage's enable (``AO22`` and ``INV``), since the spare
       flop is not behind the stage's clock gate, and a buffer to drive the old
       loads (``BUFx4f``)
   * - a compare or parity bit
     - 0
     - ``XOR2``

Module
~~~~~~

One module holds two flops and ten gates, so two modules hold a change of the flag's
size. All cells are LVT, of drive x1 or x2 except the buffer.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
     - Leakage at TT (nW)
   * - ``SDFHx1`` (scan flop, ``QN`` output)
     - 2
     - 0.729
     - 2.61
   * - ``INVx2``
     - 2
     - 0.117
     - 1.01
   * - ``NAND2x1``
     - 2
     - 0.175
     - 0.85
   * - ``NOR2x1``
     - 2
     - 0.175
     - 0.81
   * - ``AO21x1``
     - 1
     - 0.087
     - 0.59
   * - ``AO22x1``
     - 1
     - 0.131
     - 0.53
   * - ``XOR2x1``
     - 1
     - 0.175
     - 1.13
   * - ``BUFx4f``
     - 1
     - 0.117
     - 1.34
   * - ``TIELOx1``, ``TIEHIx1``
     - 2
     - 0.087
     - 0.00
   * - module
     - 14
     - 1.793
     - 8.86

Leakage is the Liberty's mean over the input states at TT. A module's ``TIELOx1``
drives every gate input and both flops' ``D``. Its ``TIEHIx1`` is left for a change
that needs a constant 1. The gates' outputs are left open. Gates, ties and the tie
net are marked ``dont_touch``, so that repair neither sizes nor removes them and
the tie is not split into one tie a load.

The flops are live. Each is a sink of its clock's ungated root, connected before
the tree is built, so the tree builder puts it on a leaf with the ungated
registers near it, or on a leaf of its own where none is near. The clock tree
stage gives such a leaf's long wire a repeater (Floorplan and clock tree). A
trial that put a module far from ungated registers on its nearest register's
gated clock net instead left 28 spare flops undecided in the equivalence check,
since such a flop's next state then depends on its own state (run spares 2).
Each flop is also stitched into its clock's scan
chain like any other flop, and its ``D`` stays tied low. The chains follow
placement, so a module's two flops are neighbours in a chain only where the
stitching happened to take them in turn. In release 1.3 ``flop0`` shifts
straight into ``flop1`` in modules 01, 07, 09, 10, 13, 19, 21, 23, 25, 29, 31, 33,
34, 37, 38 and 47, and ``flop1`` into ``flop0`` in modules 02, 04, 06, 14, 17, 27,
35, 43 and 44. A change that needs a synchronizer takes its two stages from such
a module, in the chain's order, so that the first stage's ``QN`` feeds only the
second (its ``SI``, and its ``D`` through an inverter). A change moves only ``D``
and the ``QN`` loads, and the new flop is clocked within the tree's skew and
shifts in a chain that already passes the scan shift simulation.

The other choice, a tied clock, would save the leaves' load but would need a new
clock wire and a tree change in metal, and would leave the new flop out of the
chains. Live flops cost their clock pin power and the leaves that the tree builds
for modules far from any ungated register (both measured at sign-off), and untestable
stuck-at faults on the tied inputs of every spare cell. A spare that is later used
becomes testable through its new connections. Most registers of the pixel path
sit behind clock gates, so a spare flop used as a pipeline stage there needs the
hold mux of the table above.

Number and place
~~~~~~~~~~~~~~~~

Modules are placed by unit and clock. A unit's registers are the flops whose
names begin with its instance name (``u_fabric``, ``u_mult_array`` and so on).
Flops of the top level, whose names come from the units' ports (the frame chain,
the host's read data, the gain rows), form one more unit, and the reset
synchronizer is left out. The registers of a unit on one clock form a group, and
the group's modules take that clock. Each group gets one module for every 300
registers, and at least two, so that the smallest unit has a change of the flag's
size within reach on its own clock. The group's registers are split into that
many clusters (k-medians on their placed positions, started from equal shares
along the group's longer side), and a module is placed at each cluster's median.

On the global placement of run spares 1 this gave 48 modules (4 on ``hclk``), 96
flops and 672 cells. The distances below are from that run's stitched database,
each register to the modules of its own clock:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Modules
     - Median / worst distance to the nearest module (um)
     - Worst distance to the second nearest (um)
   * - ``u_mult_array``, ``clk``
     - 2,008
     - 7
     - 11.1 / 26.3
     - 39.1
   * - ``u_kernel_unit``, ``clk``
     - 1,760
     - 6
     - 8.7 / 18.4
     - 30.7
   * - ``u_gain_builder``, ``clk``
     - 1,046
     - 4
     - 10.1 / 21.1
     - 35.2
   * - ``u_zone_unit``, ``clk``
     - 681
     - 3
     - 9.2 / 23.7
     - 27.9
   * - ``u_line_buffers``, ``clk``
     - 659
     - 3
     - 10.1 / 26.1
     - 47.7
   * - ``u_output_fifo``, ``clk``
     - 513
     - 2
     - 10.1 / 20.2
     - 29.0
   * - ``u_fabric``, ``hclk``
     - 352
     - 2
     - 13.8 / 28.8
     - 30.0
   * - ``u_window``, ``clk``
     - 281
     - 2
     - 12.8 / 22.0
     - 36.9
   * - ``u_pixel_input``, ``clk``
     - 195
     - 2
     - 6.9 / 12.6
     - 19.9
   * - ``u_gain_apply``, ``clk``
     - 103
     - 2
     - 7.0 / 17.2
     - 25.3
   * - ``u_gain_interp``, ``clk``
     - 57
     - 2
     - 5.1 / 10.5
     - 20.0
   * - ``u_command``, ``clk``
     - 10
     - 2
     - 5.3 / 14.6
     - 27.5
   * - top level, ``clk``
     - 2,636
     - 9
     - 11.3 / 33.7
     - 37.4
   * - top level, ``hclk``
     - 364
     - 2
     - 13.2 / 33.1
     - 36.2

Distances are Manhattan, between cell centres. A short wire here is one that a
spare gate of drive x1 drives without a repeater: 55 um of M3 and M4 is about
9 fF and 10 ps of wire delay at SS. The floorplan check therefore holds the
placed modules to these bars, on the stitched database in CI and on the final
layout at sign-off:

- one module for every 300 registers of a group and at least two, each of
  exactly the cells above, named ``spare_NN_KIND`` (``NN`` the module, ``KIND``
  one of ``flop0``, ``flop1``, ``inv0``, ``inv1``, ``nand0``, ``nand1``, ``nor0``,
  ``nor1``, ``ao21``, ``ao22``, ``xor``, ``buf``, ``low`` and ``high``), with the
  tie net ``spare_NN_tie``;
- every gate input and flop ``D`` on its module's tie net, gates, ties and tie
  nets ``dont_touch``, and every flop on the ungated root of its group's clock and
  in a scan chain;
- every register of a group within 35 um of a module of its clock and within 55 um
  of a second one.

A metal change that uses spares lists them by name (``CZC_SPARES_USED`` names the
file), and the check then holds the listed cells to their names and cells only.
The 48 modules cost 86.1 um2 of cell area, about 1% of the block's, and 0.43 uW of
leakage at TT. The stage that places them runs after global placement and before
scan stitching (``flow/spares.tcl``), writes the modules, their groups, clocks and
places to ``reports/spares.txt``, and leaves legalization to detailed placement.

ECO 2: late-sync flag in metal
------------------------------

ECO 2 adds ``STATUS`` bit 6, ``LATE_SYNC`` (Late sync in the interface), and sets
``ID`` to 0x435A4303. It is the block's first change in metal alone: it starts
from release 1.3's routed database and is made from release 1.3's spare cells,
with every placed cell, fill included, and every base layer as they are. No port,
pin, other register or port constraint changes.

Function
~~~~~~~~

A copy captures a chain sync on every ``clk`` edge at which ``chain_in_sync`` is
high (Frame chain and fold angle). The pixel input's stream-frame flag
``in_frame`` is high on exactly the edges after the one that accepts a frame's
start-of-frame pixel, up to and including the edge that accepts its last input
pixel; for a frame cut short by an early start of frame, up to and including the
edge that accepts the start of frame that cuts it, since the flag does not fall
between a cut frame and the frame that cuts it. The sticky bit is

.. code-block:: text

   late_sync <= rst ? 0 : (chain_in_sync & in_frame) | (late_sync & ~clear_status)

on the ungated ``clk`` root, with the synchronous reset of the other status
registers, and the clear's rule of ``ANGLE_RANGE``: a set on the clear's own edge
wins. It reaches ``STATUS`` through a two-stage synchronizer on ``hclk`` without
reset, like the other status bits.

The window is release 1.3's own ``in_frame`` register, so the change needs no new
frame state. It differs from a window that ends on a cut frame's last accepted
pixel only for a cut frame: a sync after a cut frame's last pixel, up to and
including the edge that accepts the cutting start of frame, sets the bit. Such a
sync is not in vertical blanking, since the cut frame never reached its end, and
it came after the cut frame's start of frame, so the two rules of the change
hold: a sync that switches a copy on a later frame than the start of frame that
it missed always sets the bit, and a sync in blanking (after a frame's last input
pixel and no later than the next accepted start of frame) never does.

The spare flops have no reset pin and run on their clock's ungated root, so the
RTL describes the bit as the spares build it: a plain register on ``clk`` whose
next state carries the synchronous reset and the hold term, and two plain
registers on ``hclk``. That is the form of the other sticky bits and of the status
synchronizer in the RTL already, so the interface's reset, clear and read rules
for status bits hold for ``LATE_SYNC`` unchanged.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

The change uses two spare modules: ``spare_12`` (``u_command``, ``clk``, beside the
command unit's sticky registers) and ``spare_13`` (``u_fabric``, ``hclk``, beside
the ``STATUS`` synchronizer and the read-data registers). One gate of a third,
``spare_41`` (``u_pixel_input``), buffers the stream-frame flag to ``spare_12``.
The tapped nets were found by query in release 1.3's final netlist (run signoff 14),
by tracing the fan-in of the sticky ``ANGLE_RANGE`` register and of the read-data
registers ``ahb_hrdata[0]`` and ``ahb_hrdata[6]``. Spare flops have only a ``QN``
output, so inverters restore each register's polarity, and every register of the
change stores the RTL's value.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - Spare
     - Function
     - Connections
   * - ``spare_41_buf``
     - buffers ``in_frame`` for the long wire to ``spare_12``
     - ``A`` on ``_22841_`` (``in_frame``, from ``_59897_``, an inverter on the
       flag's ``QN``)
   * - ``spare_12_flop0``
     - the sticky register ``LATE_SYNC`` (core side)
     - ``D`` from ``spare_12_nor0``; ``QN`` to ``spare_12_inv0`` (and, as
       before, the scan chain)
   * - ``spare_12_inv0``
     - the bit's true value
     - ``A`` from ``spare_12_flop0/QN``; output to ``spare_12_ao22/B1`` and the
       synchronizer's first stage
   * - ``spare_12_ao22``
     - set and hold: ``(sync & in_frame) | (late_sync & ~clear)``
     - ``A1`` on ``net1294`` (``chain_in_sync`` after its input buffer ``wire1294``),
       ``A2`` from ``spare_41_buf``, ``B1`` from ``spare_12_inv0``, ``B2`` on
       ``_44452_`` (the inverted clear, from ``_85307_``)
   * - ``spare_12_inv1``
     - inverts the set-or-hold term
     - ``A`` from ``spare_12_ao22``
   * - ``spare_12_nor0``
     - synchronous reset: ``~(~(set | hold) | rst)``
     - ``A`` from ``spare_12_inv1``, ``B`` on ``net2696`` (the core reset, active
       high, from ``place2696``)
   * - ``spare_13_flop0``
     - synchronizer's first stage on ``hclk``
     - ``D`` from ``spare_12_inv0``; ``QN`` to ``spare_13_inv0`` and, as before,
       ``spare_13_flop1/SI``
   * - ``spare_13_inv0``
     - first stage's true value
     - output to ``spare_13_flop1/D``
   * - ``spare_13_flop1``
     - synchronizer's second stage
     - ``QN`` to ``spare_13_inv1`` (and, as before, the scan chain)
   * - ``spare_13_inv1``
     - synchronized ``LATE_SYNC``
     - output to ``spare_13_ao21/A1``
   * - ``spare_13_ao21``
     - read-mux bit 6: ``(late_sync & select_status) | rest``
     - ``A2`` on ``_24188_`` (the ``STATUS`` select, ``HADDR[6:2] = 1``, from
       ``_61839_``), ``B`` on ``_24774_`` (the OR tree of bit 6, from ``_62520_``);
       output to ``_62531_/A1`` in place of ``_24774_``
   * - ``spare_13_ao22``
     - ``ID`` bit 0: ``select_id | rest``
     - ``A1`` and ``A2`` on ``_24185_`` (the ``ID`` select, ``HADDR[6:2] = 0``, from
       ``_61836_``), ``B1`` and ``B2`` on ``_24885_`` (the OR tree of bit 0, from
       ``_62637_``); output to ``_62650_/A1`` in place of ``_24885_``

The read-data registers load from their OR trees through ``OAI21`` cells whose
other inputs carry the load, hold and fabric-reset terms, so a term ORed into
input ``A1`` reaches the register only on a read and never during ``hresetn``;
the two new terms need no other gating. The ``ID`` bit's OR takes both inputs of
each of the ``AO22``'s terms on one net, so it needs no constant and leaves the
module's ``TIEHIx1`` unused. Twelve spare cells are used (three flops and nine
gates), and no cell outside the spares changes.

Clock leaves, scan and wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each used flop is already a sink of its clock's ungated root, so the tree stays:
``spare_12_flop0`` on ``clknet_leaf_8_clk_registers_out``, ``spare_13_flop0`` on
``clknet_4_11__leaf_hclk_registers_out`` and ``spare_13_flop1`` on
``clknet_4_8__leaf_hclk_registers_out``. Their scan positions stay too:
``spare_12_flop0`` shifts from ``u_zone_unit.zm_dest[0]`` into
``u_zone_unit.dest_sampled[0]``; ``spare_13_flop0`` shifts from
``u_fabric.write_index[1]`` into ``spare_13_flop1``, which shifts into
``spare_14_flop1``. In shift mode ``scan_en`` selects ``SI``, so the new ``D``
connections do not touch the chains.

New wires, as Manhattan distances between the cells' centres on release 1.3's
final placement (the router's lengths are in the ECO's record):

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Length (um)
   * - ``_59897_`` (``in_frame``)
     - ``spare_41_buf``
     - 11
   * - ``spare_41_buf``
     - ``spare_12_ao22``
     - 43
   * - ``net1294`` (nearest load ``_85254_``)
     - ``spare_12_ao22``
     - 9
   * - ``_44452_`` (nearest load ``_85308_``)
     - ``spare_12_ao22``
     - 4
   * - ``net2696`` (nearest load ``_85315_``)
     - ``spare_12_nor0``
     - 5
   * - ``spare_12`` gates and flop
     - each other
     - 2 to 4 each
   * - ``spare_12_inv0``
     - ``spare_13_flop0``
     - 38
   * - ``spare_13`` gates and flops
     - each other
     - 1 to 4 each
   * - ``_24188_``, ``_24185_``
     - ``spare_13_ao21``, ``spare_13_ao22``
     - 8 each
   * - ``_62520_`` (``_24774_``), ``_62637_`` (``_24885_``)
     - ``spare_13_ao21``, ``spare_13_ao22``
     - 12, 7
   * - ``spare_13_ao21``, ``spare_13_ao22``
     - ``_62531_``, ``_62650_``
     - 4, 5

Layers
~~~~~~

The ECO routes only the touched nets, incrementally, on release 1.3's signal
layers (M2 to M7; the clock's M5 to M7 are not touched, since no clock net
changes). Cell pins are on M1, so every new connection needs V1 and the router's
pin-access shapes on M1 and M2. The short connections inside a module need M2
and M3 (V2); the wires of about 40 um (``in_frame`` to ``spare_12``, and the
crossing to ``spare_13``) need M4 and M5 (V3, V4), which carry the block's other
wires of that length. The detailed router may move neighbouring signal wires to
make room, on the same layers, and could take a touched net up to M7 where
M4 and M5 are full. No base layer changes (the cells' own shapes, fill and taps),
and nothing above M7. The frozen table's ``layers`` key names the layers whose
wires, vias and fill are held. The routed change used M1 to M6 and V1 to V5
alone (runs eco2 1 and 2), so the table holds M7 to M9 and V6 to V8, and
``base_layers`` holds the cells, taps and fill. The masks that actually differ are measured by an XOR of
release 1.3's and the ECO's GDS, layer by layer, in the ECO's record.

Release 1.4 targets
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.4
   * - Every limit of this specification
     - met on the ECO's layout, with SIGNOFF PASS and every own check passing
   * - Cells added, removed, moved and resized
     - 0 each (frozen table)
   * - Setup and hold slack in every mode and corner
     - at most 5 ps below release 1.3's (run signoff 14), and never negative
   * - Ports, pins, pin order, outline, placement, base layers, clock tree
     - equal to release 1.3's (frozen table); the LEF equal byte for byte
   * - Nets rerouted, spares used and spares left in each unit's region
     - recorded

ECO 3: slots in use and the holding registers' load
---------------------------------------------------

ECO 3 mends two faults of release 1.4's RTL, in metal alone. It starts from
release 1.4's routed database and is made from its spare cells, with every placed
cell, fill included, and every base layer as they are. No port, pin, register or
register value changes, and ``ID`` stays 0x435A4303. The port delays stay as they
are, and the assertion of ``hresetn`` loses its hold check, since it may come at
any time (Fabric reset).

Function
~~~~~~~~

A luminance-map slot is in use while a frame whose slot pair contains it is active
(Table commands). The gain builder keeps a record of the slot pair for each frame
id, which takes the new pair on the edge after ``frame_start``, while the frame's
bit of ``frame_active`` is already set in the ``frame_start`` cycle. In release
1.4 the slots-in-use logic counted that record in the ``frame_start`` cycle with
the pair of the last frame of the same id. A write to a slot of that old pair,
taken on the edge that accepts the start-of-frame pixel, was then refused with
ERROR and not performed although no active frame used the slot. For example,
after a frame X on select 1 (slots 1 and 2) and three frames on select 3 (slots 0
and 0), the fourth frame takes X's id, and a write to word 80 (slot 1) taken on
its start edge was refused. After a core reset every record holds slots 0 and 0,
so the first frame of each id on select 1 refused a write to slot 0 on its start
edge in the same way. ECO 3 leaves the starting id's record out in that cycle:

.. code-block:: text

   in_use(s) = frame_start & (s in the new pair)
             | OR over id of frame_active[id] & ~(frame_start & frame_id == id)
                             & (s in the record of id)

The kernel unit's bank-in-use logic already counts the starting id with its new
bank alone, and the gain builder's other per-frame-id records (the angle weight
and its valid bit) are read two or more edges after a start, when they hold the
new frame's values.

The command holding registers load through a clock gate. In release 1.4 its
enable was ``hold_load & ~hresetn``, and ``command_request`` took ``hresetn`` as
its synchronous reset on the same edge. An assertion of ``hresetn`` inside the
setup and hold window of the edge that raises ``command_request`` could let the
request rise while the gate blocked the load, or passed a runt clock that only
some holding registers took. The core then performed the previous command again,
or a mix of two. ECO 3 takes ``hresetn`` out of the enable, which becomes
``hold_load``. ``hold_load`` needs an idle core and the start state, so the
registers load on every edge on which the request can rise, whatever the reset
does, and no command is using them then (Fabric reset).

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

Both mends are made in the logic that synthesis already built, so they need no
spare flop. In release 1.4's final netlist each of the three slots' terms reads
``frame_active[id]`` through an inverter on the flag's ``QN``, and the decode
``frame_start & frame_id == id`` exists for each id, since it loads the id's
record. One ``NOR2`` a frame id, of the flag's ``QN`` and that decode, gives
``frame_active[id] & ~(frame_start & frame_id == id)`` and takes the slots' three
inputs that read the flag. The clock gate's enable ``u_fabric.hold_enable`` is a
``NOR2`` of the buffered ``~hresetn`` and ``~hold_load``. Its reset input moves onto
``spare_13_tie``, the tie net (logic 0 from ``spare_13_low``) of the ``hclk`` module
beside the fabric, so the gate computes ``hold_load`` and no cell is needed. The
nets were found by query in release 1.4's final netlist, and the gates whose
inputs move reach only the slots-in-use terms (the ``refused`` flag, the luminance
RAM's request and write pins and its ``read_pending`` register) and the holding
registers' clock gate.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - Spare
     - Function
     - Connections
   * - ``spare_20_nor0``
     - frame id 0 counts for the slots in use
     - ``A`` on ``_00478_`` (``frame_active[0]``'s ``QN``), ``B`` on ``_18565_``
       (the id-0 decode, from ``_51761_``); output to ``_79205_/B2``,
       ``_79216_/B2`` and ``_79226_/B2`` in place of ``_39185_``
   * - ``spare_41_nor0``
     - frame id 1
     - ``A`` on ``_00475_``, ``B`` on ``_18559_`` (from ``_51754_``); output to
       ``_79206_/B1``, ``_79214_/B2`` and ``_79227_/B1`` in place of ``_39182_``
   * - ``spare_20_nor1``
     - frame id 2
     - ``A`` on ``_00472_``, ``B`` on ``_18553_`` (from ``_51747_``); output to
       ``_79207_/A1``, ``_79217_/A1`` and ``_79228_/A1`` in place of ``_39178_``
   * - ``spare_41_nor1``
     - frame id 3
     - ``A`` on ``_00469_``, ``B`` on ``_38356_`` (from ``_77880_``); output to
       ``_79206_/A1``, ``_79214_/A2`` and ``_79227_/A1`` in place of ``_39180_``
   * - ``spare_13_low`` (its tie net)
     - logic 0 for the gate enable
     - ``_85360_/A`` moves from ``_24203_`` (``~hresetn``) to ``spare_13_tie``

``spare_20`` is a module of ``u_gain_builder`` on ``clk``, about 8 um south of the
slots' gates, and ``spare_41`` one of ``u_pixel_input``, about 17 um east of them,
which was nearer than the gain builder's other modules. Four gates and one tie
net of modules 13, 20 and 41 are used, and no cell outside the spares changes.
No flop is used, so the clock tree and the scan chains stay as they are.

Wires and layers
~~~~~~~~~~~~~~~~

The ECO routes only the touched nets, incrementally, on release 1.4's signal
layers. The four new nets are 12 to 21 um long and the tie net's new branch about
18 um (cell centres on release 1.4's placement), so they need M2 to M4, and the
router may take one up to M6 where M4 is full. The frozen table holds M7 to M9
and V6 to V8, as ECO 2's does, and ``base_layers`` holds the cells, taps and fill.
The masks that differ are measured by an XOR of release 1.4's and the ECO's GDS,
layer by layer, in the ECO's record.

Release 1.5 targets
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.5
   * - Every limit of this specification
     - met on the ECO's layout, with SIGNOFF PASS and every own check passing
   * - Cells added, removed, moved and resized
     - 0 each (frozen table)
   * - Setup and hold slack in every mode and corner
     - at most 5 ps below release 1.4's (run signoff 15), and never negative
   * - Ports, pins, pin order, outline, placement, base layers, clock tree
     - equal to release 1.4's (frozen table); the LEF equal byte for byte
   * - The two faults
     - the ``start_edge`` bench run and the hold-load check pass on the ECO, and
       both fail on release 1.4's RTL

Release 1.3 targets
-------------------

Release 1.3 is a new implementation on every layer of the RTL with the angle range
flag, at 1.0 GHz, with the spare modules placed. Pins and outline are release
1.1's. Its own targets are:

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.3
   * - Every limit of this specification
     - met, with SIGNOFF PASS and every own check passing
   * - Spare modules
     - count and reach as derived in Spare cells, held by the floorplan check
   * - Setup and hold slack in every mode and corner, final cells without the
       spares, cell area, sign-off power, hold cells, clock insertion, skew and
       clock-pin slew
     - each compared with release 1.1 (run signoff 10), with its cause where it
       moved by more than 2% (5 ps for slack)

Release 1.1 targets
-------------------

Release 1.1 keeps the frozen RTL, the pins and the outline of release 1.0 and
recovers area and power from the implementation. Its own targets are:

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.0
     - Release 1.1
   * - Hold buffers
     - 5,396
     - at most 2,698 (half)
   * - Final cells, without fill, taps and SRAMs
     - 59,112
     - fewer
   * - Cell area
     - 8,714 um2
     - less
   * - Sign-off power at TT
     - 45.53 mW
     - less
   * - Every other target of this specification
     - met
     - still met, with SIGNOFF PASS and every own check passing

No figure of release 1.0 may get worse without a written cause.

Implementation units
--------------------

.. list-table::
   :header-rows: 1

   * - Module
     - Work
   * - ``czc``
     - top: ports, reset synchronizer, units
   * - ``czc_pixel_input``
     - input register, position counters, start-of-frame rule, status events, credits, drain slots, frame records
   * - ``czc_line_buffers``
     - the two line-buffer wrappers, word read-ahead and write assembly
   * - ``czc_window``
     - window column, 3x multiples (``czc_triple``), window registers
   * - ``czc_zone_unit``
     - zone-map wrapper, zone words around the current tile row, zone pair and weight
   * - ``czc_kernel_unit``
     - kernel-store wrapper, kernel prefetch, coefficient blend
   * - ``czc_mult_array``
     - three ``czc_color_tree`` units with their recoding (``czc_booth_recode``)
   * - ``czc_gain_builder``
     - luminance-map wrapper, angle-weight divider with its ``out_of_range`` pulse, row interpolator, two row buffers
   * - ``czc_gain_interp``, ``czc_gain_apply``
     - pixel gain along the row, gain multiply, rounding and saturation
   * - ``czc_output_fifo``
     - 16-entry output FIFO and output register
   * - ``czc_chain``
     - chain register and captured angle, select and anchors
   * - ``czc_fabric``
     - AHB-Lite slave, registers, status synchronizer (six bits; seven with ECO 2), staging register, fabric side of the handshake
   * - ``czc_command``
     - core side of the handshake, commit, status with the four sticky bits (five with ECO 2), table command routing
   * - ``czc_reset_sync``, ``czc_sync``, ``czc_clock_gate``
     - synchronizer and clock-gate wrappers
   * - ``czc_ram_256x128``, ``czc_ram_256x256``, ``czc_ram_64x256``
     - SRAM wrappers
