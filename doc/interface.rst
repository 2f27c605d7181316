CZC interface
=============

This is what is seen at the CZC's ports and registers, in enough detail to verify
the block from. Behaviour behind it (filtering, zones, gains, the drain) is in the
specification, and numbers given there are not repeated here.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     - south, southwest corner
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low, low for at least 16 ``clk`` cycles and 5 ``hclk``
       cycles, so that a pending command's request has fallen before the core
       leaves reset (Core reset in the specification)
   * - ``chain_in_angle``, ``chain_in_slot``, ``chain_in_sync``
     - in
     - 12, 2, 1
     - ``clk``
     - west
     - frame chain from the west neighbour
   * - ``chain_out_angle``, ``chain_out_slot``, ``chain_out_sync``
     - out
     - 12, 2, 1
     - ``clk``
     - east, same offsets as the inputs
     - frame chain to the east neighbour, registered
   * - ``pix_in_valid``, ``pix_in_data``, ``pix_in_sor``, ``pix_in_sof``
     - in
     - 1, 30, 1, 1
     - ``clk``
     - north
     - pixel stream in
   * - ``pix_in_ready``
     - out
     - 1
     - ``clk``
     - north
     - registered
   * - ``pix_out_valid``, ``pix_out_data``, ``pix_out_sor``, ``pix_out_sof``
     - out
     - 1, 30, 1, 1
     - ``clk``
     - south
     - pixel stream out, registered
   * - ``pix_out_ready``
     - in
     - 1
     - ``clk``
     - south
     -
   * - ``hclk``
     - in
     - 1
     -
     - north
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - async, released on ``hclk``
     - north
     - fabric reset, active low, asserted at any time, released on an ``hclk``
       edge with the AHB-Lite inputs' timing, low for at least 2 ``hclk`` edges
       (Fabric reset in the specification)
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hready``, ``ahb_hwdata``
     - in
     - 1, 16, 2, 1, 3, 1, 32
     - ``hclk``
     - north
     - AHB-Lite slave
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - ``hclk``
     - north
     -
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - in
     - 1, 1, 8
     -
     - south
     - scan shift enable, test mode, chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - chain outputs, low in the RTL

Pixel data is R in bits 29:20, G in 19:10 and B in 9:0, on both streams. In
functional operation ``scan_en`` and ``scan_mode`` are low.

Bus behaviour
-------------

The slave follows AHB-Lite. An address phase is taken when ``ahb_hsel`` and
``ahb_hready`` are high. ``ahb_hreadyout`` is high and ``ahb_hresp`` low when idle
and in reset. An ERROR response takes the usual two cycles (``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high).

.. list-table::
   :header-rows: 1

   * - Transfer
     - Response
   * - IDLE or BUSY
     - OKAY, no wait state, nothing done
   * - word read or write of a register, word-aligned
     - OKAY, no wait state (except writes of ``COMMAND``)
   * - byte or halfword read of a register, at any byte offset
     - OKAY, ``ahb_hrdata`` carries the whole register word, all byte lanes
   * - byte or halfword write
     - ERROR, nothing written
   * - ``ahb_hsize`` above word
     - ERROR
   * - word access with ``ahb_haddr[1:0]`` not zero
     - ERROR
   * - any access outside the register map
     - ERROR
   * - write of ``ID`` or ``STATUS``
     - ERROR, nothing written
   * - write of ``COMMAND``
     - wait states until the core has finished the command, then OKAY or ERROR

Registers
---------

Offsets are byte addresses on ``ahb_haddr``. Unused bits read 0 and are ignored on
writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Use
   * - 0x00
     - ``ID``
     - RO
     - 31:0
     - 0x435A4303
     - block identifier
   * - 0x04
     - ``STATUS``
     - RO
     - 6:0
     - 0
     - see Status
   * - 0x08
     - ``FRAME_WIDTH``
     - RW
     - 10:0
     - 1024
     - ``W``, input pixels per row, 128 to 1024
   * - 0x0C
     - ``FRAME_HEIGHT``
     - RW
     - 11:0
     - 2400
     - ``H``, rows per frame, 2 to 4095
   * - 0x10
     - ``KERNEL_BANK``
     - RW
     - 1:0
     - 0
     - bank for the following frames
   * - 0x14, 0x18, 0x1C
     - ``ANCHOR0`` to ``ANCHOR2``
     - RW
     - 11:0
     - 0
     - anchor angle of each slot
   * - 0x20
     - ``TABLE_ADDR``
     - RW
     - 9:0
     - 0
     - bits 7:0 word address, bits 9:8 table (0 zone map, 1 kernel store, 2 luminance map)
   * - 0x24
     - ``COMMAND``
     - WO
     - 1:0
     -
     - writing starts a command, reads 0
   * - 0x40 to 0x5C
     - ``STAGING0`` to ``STAGING7``
     - RW
     - 31:0
     - none
     - staging word, ``STAGINGi`` is bits ``32*i+31 : 32*i``

The configuration registers (``FRAME_WIDTH`` to ``ANCHOR2``) and ``TABLE_ADDR`` are
reset by ``hresetn``. The staging register is not reset, so it reads unknown until
written. Release 1.1 and earlier read 0x435A4301 in ``ID`` and have ``STATUS``
bits 4:0 only, without ``ANGLE_RANGE``. Release 1.2 and 1.3 read 0x435A4302 and have
bits 5:0 only, without ``LATE_SYNC``.

Commands
--------

.. list-table::
   :header-rows: 1

   * - ``COMMAND[1:0]``
     - Command
     - OKAY
     - ERROR
   * - 0
     - commit
     - the core holds the six configuration values
     - ``W`` or ``H`` out of range, nothing taken
   * - 1
     - table write
     - the staging word is written at ``TABLE_ADDR``
     - table 3, kernel-store address above 63, or the part is in use; nothing written
   * - 2
     - table read
     - the word at ``TABLE_ADDR`` is in the staging register
     - table 3, or kernel-store address above 63
   * - 3
     - clear status
     - ``EARLY_SOF``, ``LONG_FRAME``, ``FRAMING``, ``ANGLE_RANGE`` and ``LATE_SYNC`` are cleared
     -

Every command is answered with ERROR, and not started, while the core is in reset.
The command's values (command, table, address, staging word and the six
configuration values) are copied into holding registers when the command starts,
so the host can rewrite the registers as soon as the answer has come. A commit
takes the configuration registers as they are when ``COMMAND`` is written.

Status
------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``CORE_READY``
     - the core is out of reset
   * - 1
     - ``FRAME_ACTIVE``
     - some frame is active (Table commands in the specification)
   * - 2
     - ``EARLY_SOF``
     - sticky: a start of frame came during a frame's rows
   * - 3
     - ``LONG_FRAME``
     - sticky: pixels came outside a frame (after its last row, or before the first start of frame) and were discarded
   * - 4
     - ``FRAMING``
     - sticky: a start-of-row flag disagreed with the counted position
   * - 5
     - ``ANGLE_RANGE``
     - sticky: a frame's fold angle lay outside the two anchors of its select (Angle range)
   * - 6
     - ``LATE_SYNC``
     - sticky: a chain sync came during a frame, so this copy took it from the next frame (Late sync)

The bits are kept in the core and reach ``STATUS`` through synchronizers. The core
sets ``EARLY_SOF``, ``LONG_FRAME`` and ``FRAMING`` on the ``clk`` edge after the
one that accepts the pixel that raises them (``ANGLE_RANGE`` and ``LATE_SYNC`` give
their own setting edges below). A read shows a change of any bit, set by the core
or cleared by a clear or a core reset, if its address phase ends on the fourth
``hclk`` edge after the ``clk`` edge of the change or later. It may show it if the
address phase ends on the third, and does not show it if it ends earlier, so a bit
that is set for less than about two ``hclk`` cycles may never be seen. A core reset
clears them all. ``STATUS`` is meaningful once both resets have been applied and
released; before that it shows the power-up state of the synchronizers.

Angle range
~~~~~~~~~~~

``STATUS`` bit 5, ``ANGLE_RANGE``, is sticky. It is set by a frame whose fold angle
lies strictly outside the two anchors that its select names (Angle range flag in
the specification). The frame's angle, select and anchors are the values that it
uses for its weight: those captured on the last chain sync on or before the edge
that accepts its start-of-frame pixel.
A chain sync during a frame therefore counts from the next frame, as it does for
the weight. With ``A0`` and ``A1`` the anchors of the select (Angle weight in the
specification), the flag is set when ``A0 != A1`` and the angle is below
``min(A0, A1)`` or above ``max(A0, A1)``. An angle equal to either anchor, select 3
and two equal anchors never set it. A frame is judged when its weight is
computed, which is the case for every frame except one cut short by a start of
frame accepted on the first or second ``clk`` edge after its own. Such a frame
holds at most two pixels, produces no output row and never sets the bit.

Counted from the ``clk`` edge that accepts the start-of-frame pixel (``E0``), the
core sets the bit on the fourth ``clk`` edge (``E4``, the setting edge). A
``STATUS`` read shows it if its address phase ends on the fourth ``hclk`` edge
after the setting edge or later. A read whose address phase ends on the third may
show it, and one that ends earlier does not.

A clear-status command takes effect on the ``clk`` edge on which the core takes
the command. With no earlier command still finishing, that is the third or fourth
``clk`` edge after the ``hclk`` edge that ends the first cycle of the ``COMMAND``
write's data phase, the edge that takes ``ahb_hwdata`` (the request
synchronizer's first stage may miss the nearest edge). The data phase then goes
on with wait states until the command has finished. After a clear,
``ANGLE_RANGE`` is set exactly when some frame's setting edge is on or after the
clear's edge, so a clear that meets a set leaves the bit set. A setting edge on
the fourth ``clk`` edge after that ``hclk`` edge or later therefore always leaves
the bit set, and one on the second or earlier is always cleared.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - clear status on the same ``clk`` edge as a frame's setting edge
     - ``ANGLE_RANGE`` stays set; the other sticky bits are cleared as usual
   * - clear status between a frame's ``E0`` and its setting edge
     - ``ANGLE_RANGE`` is cleared and then set again by that frame on ``E4``
   * - clear status after the setting edge
     - ``ANGLE_RANGE`` is cleared, and set again only by a later frame
   * - core reset, in a frame or between frames
     - ``ANGLE_RANGE`` is cleared with the other status bits, on the edge after the
       reset synchronizer's output rises (Core reset in the specification). A
       frame whose setting edge comes on or before the edge on which that output
       rises sets the bit from its setting edge until the edge after, which
       clears it. With ``rst_n`` falling in the cycle before edge ``E0+k``, the
       output rises on ``E0+k+1``, or on ``E0+k+2`` if ``rst_n`` fell close to that
       edge. The frame therefore sets the bit for ``k-2`` or ``k-1`` cycles when
       ``k`` is 3 or more, for at most one cycle when ``k`` is 2, and never when
       ``k`` is 1 or less. ``CORE_READY`` is cleared on the same edge, and set
       again on the edge after the output falls
   * - fabric reset alone
     - ``ANGLE_RANGE`` is unchanged; ``STATUS`` shows the core's bit from the first
       read after the reset
   * - frame cut short by an early start of frame
     - the cut frame sets the bit if its angle was outside, unless it was cut on
       the first or second edge after its start (above), and so may the new frame

Late sync
~~~~~~~~~

``STATUS`` bit 6, ``LATE_SYNC``, is sticky. It tells the host that this copy
captured a chain sync too late for the frame in progress, so that the new angle
counts here only from the next frame while the copies before it in the row may
already use it (Frame chain and fold angle in the specification). The panel then
shows a gain step at a crease for one frame.

Counted in ``clk`` edges, let ``S`` be the edge that accepts a frame's
start-of-frame pixel and ``L`` the edge that accepts its last input pixel (that of
row ``H-1``, column ``W-1``). For a frame cut short by an early start of frame,
``L`` is the edge that accepts the start of frame that cuts it. The copy sets the
bit on every edge ``E`` with ``S < E <= L`` at which ``chain_in_sync`` is high, and
on no other edge. A sync on ``S`` itself is in time: the frame uses the values
captured on that edge. Pixels after ``L`` that a long frame brings are outside any
frame, so a sync with them does not set the bit.

Vertical blanking runs from the edge after a frame's counted last pixel (row
``H-1``, column ``W-1``) to the edge that accepts the next start of frame. The
window is the pixel input's own frame state, which stays high from a frame cut
short into the frame that cuts it. A cut frame never reaches its counted last
pixel, so no blanking lies before the start of frame that cuts it, however long
the source idles after the last row that it sent. A sync in that gap sets the bit
in every copy of the row, even though every copy then switches on the next frame,
and the same frame sets ``EARLY_SOF``. So does a sync on the cutting start of
frame's own edge, although the new frame takes it in time. The bit therefore
never marks a sync in blanking, and never misses a sync that came after the start
of the frame in progress.

Clear, reset and read follow the other sticky bits (Status). A clear-status
command clears the bit on the edge on which the core takes it, unless the bit is
set on that same edge, in which case it stays set, as for ``ANGLE_RANGE``. A core
reset clears it on the edge after the reset synchronizer's output rises, and no
sync sets it while that output is high. A fabric reset leaves it unchanged.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - sync in vertical blanking (after ``L``, before the next ``S``)
     - not set
   * - sync on ``S``
     - not set; the frame uses the new values
   * - sync on ``S+1``
     - set on ``S+1``; the new values count from the next frame
   * - sync on ``L``
     - set on ``L``
   * - sync on ``L+1``, with no frame started on it
     - not set
   * - sync during a cut frame, in the gap after its last pixel, or on the edge
       that accepts the cutting start of frame
     - set; ``EARLY_SOF`` is set by the cut frame
   * - sync in the pixels that a long frame brings after ``L``
     - not set
   * - clear status on the edge of a set
     - ``LATE_SYNC`` stays set
   * - clear status on any other edge
     - ``LATE_SYNC`` is cleared, and set again only by a later late sync
   * - core reset alone
     - ``LATE_SYNC`` is cleared with the other status bits; a sync on the edge on
       which the reset synchronizer's output rises sets it for one cycle at most
   * - fabric reset alone
     - ``LATE_SYNC`` is unchanged; ``STATUS`` shows the core's bit from the first
       read after the reset
   * - a row of three copies, sync presented at copy 0 one edge before the ``S``
       shared by the copies
     - copies 0 and 1 capture it on or before ``S`` and switch on that frame; copy
       2 captures it on ``S+1``, switches on the next frame and alone sets the bit
   * - a row of three copies, sync in vertical blanking
     - no copy sets the bit

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - table write to the kernel bank in use, or to a luminance slot in use
     - ERROR, not written; the frame keeps its kernels and gains
   * - table write to the zone map during a frame
     - ERROR, not written
   * - table write to a bank or slot that a later frame will use
     - OKAY; the frame that takes the bank at its start of frame sees the new word
   * - commit of a new bank while a frame runs, followed by frames back to back
     - the running frame, its drained last row included, keeps its bank; the next frame uses the new one
   * - host read of a table during frames
     - OKAY, performed in an idle cycle; the datapath is never delayed
   * - host read of ``STAGING`` during a command
     - cannot happen, because the bus waits for the command
   * - table read while the datapath reads the same memory
     - the datapath goes first; the command waits for an idle cycle
   * - any command while the core is in reset
     - ERROR, not started
   * - core reset while a command is pending
     - ERROR; a table write or commit may have been performed before the reset,
       and is not performed after it
   * - fabric reset while a command is pending, or falling on the edge that raises
       its request
     - the core completes it if it took the request, with the command's own
       values; the answer is lost; a new command waits for it
   * - ``pix_out_ready`` low during the drain
     - the drain waits for credits; row-0 pixels of the next frame wait for the drain
   * - frame with fewer rows than ``H`` (early start of frame)
     - new frame starts; the cut frame's last row is not produced; ``EARLY_SOF``
   * - frame with more rows than ``H``
     - extra pixels accepted and discarded; ``LONG_FRAME``
   * - start-of-row flag in the wrong place
     - pixel used at its counted position; ``FRAMING``
   * - chain sync 0 to 3 cycles before the start of frame reaches copy 0
     - every copy uses the new angle from that frame
   * - chain sync during a frame
     - takes effect from the next frame
   * - commit of new anchors, then a chain sync
     - the sync captures the committed anchors with the angle and select
