Integration notes
=================

The CZC is placed as a row of identical copies, one per panel section, abutted west
to east: three on a tri-fold panel, two on a book fold. These notes are for the
engineer who places the copies in the image engine and connects them. Figures come
from run place 1 unless a later run is named.

Placing the copies
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 270.000 x 122.040 um
   * - Core
     - 267.840 x 119.880 um, 1.08 um inside the die on every side
   * - Orientation
     - R0 for every copy; copy ``m+1`` is placed at ``x + 270.000 um`` of copy ``m``
   * - Signal layers
     - M1 to M7 inside the block; pins on M4 (west and east) and M5 (north and south)
   * - Supply
     - ``VDD`` and ``VSS`` straps on M8 and M9 are the block's supply pins

The die width is a whole number of placement sites and of the 10.8 um period of the
vertical straps, so rows and straps run on across the abutment without a gap or an
offset. Nothing of the block reaches beyond its die.

Pins
----

The west and east edges carry the 15 frame-chain bits and nothing else. Each
``chain_in_*`` pin on the west edge has its ``chain_out_*`` twin on the east edge at
the same height on M4, at a 0.96 um pitch in the south strip, so abutted copies
connect without routing. The other pins sit on the north and south edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - South, southwest corner
     - ``clk``, then ``rst_n`` beside it
   * - South, west half
     - ``scan_mode``, ``scan_en``, ``scan_in``
   * - South
     - ``pix_out_*``, ``pix_out_ready``
   * - South, under the line buffers (east)
     - ``scan_out``
   * - North, over the line-buffer channel (east)
     - ``pix_in_*``, ``pix_in_ready``
   * - North, over the table channel (west)
     - ``hclk``, ``hresetn``, ``ahb_*``

The engine's clock spine taps each copy's ``clk`` at its southwest corner, next to
the west neighbour's east edge.

Frame chain
-----------

Copy 0's ``chain_in_*`` is driven by the engine; each further copy takes its west
neighbour's ``chain_out_*``. Each copy adds one register stage, so copy ``m`` sees a
sync ``m`` cycles after copy 0. The chain is timed with 350 ps of outside delay at
each end and a 2 fF load on ``chain_out_*``, which is the twin's input. The
east outputs leave the latest-clocked corner of one copy and land next to the clock
entry of the next, so the pair is also timed flat (``make abutment``, below).

The engine must present a fold-angle change (``chain_in_sync`` with angle and slot
select) no later than the first cycle in which it presents the next frame's
start-of-frame pixel to every copy. Every copy then uses the new angle on that
frame.

Resets and configuration
------------------------

``rst_n`` may be asserted at any time and must stay low for at least 16 ``clk``
cycles. ``hresetn`` follows the AHB-Lite rules (released on an ``hclk`` edge) and
must stay low for at least 2 ``hclk`` edges. After both resets the host:

1. writes the zone map, the kernel banks and the luminance slots through the
   staging register and ``COMMAND`` (table write), one word per command;
2. writes ``FRAME_WIDTH``, ``FRAME_HEIGHT``, ``KERNEL_BANK`` and ``ANCHOR0`` to
   ``ANCHOR2`` and commits them;
3. lets the engine send a chain sync and start the first frame.

A core reset clears the committed configuration, so the host commits again after
one. Table contents survive either reset.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside delay, in and out
     - Clock
   * - ``pix_in_*``
     - 400 ps
     - ``clk``
   * - ``pix_out_*``
     - 450 ps
     - ``clk``
   * - ``chain_*``
     - 350 ps
     - ``clk``
   * - ``ahb_*``, ``hresetn``
     - 1.25 ns
     - ``hclk``

Port delays are counted from the mean clock arrival at the block's registers, not
from the ``clk`` pin. Drivers are ``BUFx4_ASAP7_75t_L`` and loads 4 fF (2 fF on the
chain outputs). In scan shift both clocks run at 100 MHz and every port has 40% of
the period.

Power
-----

The requirements give 2% static IR drop per rail for the engine. The block's grid
is sized to use at most 1% of it, so the engine keeps the rest for its own grid. The
drop analysis adds 3 mW for each 256x256 SRAM and 1.5 mW for each smaller one. Run
signoff 3 measured 0.80% (5.6 mV) at 45.8 mW on the workload, fed over the top
straps (sign-off's default feed), not from the engine's bumps, which are not known here.

Hand-off views
--------------

``make views`` writes the views from the routed database into ``build/czc/views``.
The final netlist (``6_final.v``), the SPEF (``6_final.spef``) and the GDS come
from the final stage.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``czc.lef``
     - abstract with the pins and the obstructions of M1 to M7
   * - ``czc.sdc``
     - the functional constraints as read at SS
   * - ``czc_ss_late.lib``, ``czc_tt_late.lib``, ``czc_ff_late.lib``
     - timing models for setup at each corner
   * - ``czc_ss_early.lib``, ``czc_tt_early.lib``, ``czc_ff_early.lib``
     - timing models for hold at each corner

Each corner has two models, and both already contain the block's own 5% on-chip
variation (10% on the SRAMs). The clock-to-output arcs come from the late analysis
in the late model and from the early analysis in the early model. The input setup
and hold values are the same in both, and each already compares a late data path
against an early clock or the reverse. Read the two files as the max and min
library of one corner, for example in OpenSTA with ``define_scene ss -liberty_min
{... czc_ss_early.lib} -liberty_max {... czc_ss_late.lib}``, and set the derate on
the CZC instances to 1.0 (``set_timing_derate -early 1.0 -late 1.0 -cell_delay``)
so that the block's variation is not counted twice. A tool that takes one library
per analysis can time setup on the late model and hold on the early one. The chain
inputs are characterized with the slew of a twin's chain output. The other inputs
see an ideal edge and the outputs are unloaded, so the engine's own drivers and
loads apply.

The models are written one corner a session, from the functional constraints
without driving cells and loads. With several corners loaded, the fast view would
get the slow clock-to-output delays, and the driving cell of the clock port would
be counted into every arc. Because ``write_timing_model`` leaves the constraints'
derates out, the views are written from derated run-time copies of the kit's
libraries and of the SPEF (``flow/derate_liberty.py``, ``flow/derate_spef.py``).
The SRAM paths rest on the SRAMs' typical-only views, so their figures are
estimates at SS and FF.

Abutment check
--------------

``make abutment`` places two copies side by side, both R0, and checks that every
west and east pin of the LEF meets its twin on the same layer and touches no pin of
another name. It then times the 15 chain paths from the west copy's registers into
the east copy's, flat (both final netlists, a SPEF for each copy) and on the models,
at SS, TT and FF, one session each, and fails where the two differ by more than
10 ps in setup or hold. The engine's clock spine is taken as ideal, with the same
arrival at both ``clk`` pins. ``make abutment-fault`` shows that a copy moved by one
M4 track and a model made 20 ps slower both fail.
