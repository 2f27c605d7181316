Radix trial of one color tree
=============================

We synthesized one color tree (``czc_color_tree`` at TAPS = 9) in two forms and
chose radix-8 recoding of the coefficient for the multiply array.

- Radix 8: three partial products per tap, with the 3x pixel multiple made once in the
  window and carried with the pixel.
- Radix 4: five partial products per tap and no hard multiple.

Both forms have the same four stages, the same row order and the same carry-save
reduction (to eight rows in the second stage and two in the third), and both passed
the unit testbench bit for bit. The radix-4 form and the trial scripts were written
for this comparison only and are not in the repository.

What was run
------------

Synthesis was Yosys 0.69 with ``read_slang``, ``synth -flatten``, ``dfflibmap`` with
``DFFHQx4_ASAP7_75t_L`` as dont_use, and ``abc -D 650`` with a ``BUFx2_ASAP7_75t_L``
driver and a 3.9 fF load. The libraries were the ASAP7 LVT SS NLDM files (AO, OA,
SIMPLE, INVBUF and SEQ). Timing was OpenSTA 3.1.0 at SS with a 1000 ps period and
ideal clocks. Each stage's clock port got a clock of its own, all in phase, so that
every stage reports on its own. Inputs had ``BUFx4_ASAP7_75t_L`` drivers and zero
delay, and outputs a 4 fF load.

Radix 8 also costs the window its 3x registers and adders, which we added by hand. The
window holds TAPS pixels per color, so that is 3 x TAPS x 12 = 324 flip-flops for the
array (108 per color, at 0.2916 um2 each for ``DFFHQNx1_ASAP7_75t_L``). Three new
pixels per color enter the window each cycle, so nine ``czc_triple`` adders serve the
array (three per color, 45 cells and 4.05 um2 each).

Results
-------

Lines from the reports::

   radix 8:  3476  431.393 cells
             _6236_/D (DFFHQNx1_ASAP7_75t_L)       978.88  559.71  419.17 (MET)
   radix 4:  4112  478.457 cells
             _7655_/D (DFFHQNx1_ASAP7_75t_L)       979.05  589.22  389.83 (MET)

Both endpoints are in the second stage (partial products and the first carry-save
levels, four at radix 8 and five at radix 4), which is the longest stage in both forms.

=========================================  ==================  ==================
Per color tree, TAPS = 9                   Radix 8             Radix 4
=========================================  ==================  ==================
Tree cells                                 3476                4112
Tree area (um2)                            431.4               478.5
Tree flip-flops                            502                 389
Window 3x flip-flops and adders            108 and 3           none
Cells with the window's share              3719                4112
Area with the window's share (um2)         475.0               478.5
Same, flip-flops counted as SDFHx1 (um2)   519.5               506.8
Stage arrivals 1, 2, 3, 4 (ps)             111, 560, 333, 469  48, 589, 345, 463
Worst slack at 1000 ps (ps)                419.2               389.8
=========================================  ==================  ==================

Two further settings show how much of this follows the mapping. The first bars the
``*xp*`` and ``*x1p*`` cells, as the ASAP7 platform of OpenROAD-flow-scripts does by
default. The second maps for 500 ps in place of 650.

=============  =====  ===========  =============  ==============  =====  ===========
Setting        Radix  Cells with   Area with      With SDFHx1     Stage  Worst slack
                      window       window (um2)   flops (um2)     2      (ps)
=============  =====  ===========  =============  ==============  =====  ===========
no xp cells    8      3643         553.2          597.6           525    391.4
no xp cells    4      4080         571.1          599.5           575    409.4
``-D 500``     8      3719         475.6          520.1           492    487.0
``-D 500``     4      4112         479.8          508.2           513    466.8
=============  =====  ===========  =============  ==============  =====  ===========

The worst slack of radix 8 without xp cells comes from the final 23-bit adder (593 ps),
which is the same logic in both forms. ABC traded its speed for area up to the delay
target, so that figure says little about the radix.

Choice
------

We chose radix 8. With the window's share counted, radix 8 is the smaller form in all
three settings, by 0.7 to 3.2%. It has 10% fewer cells and a second stage 21 to 50 ps
faster, and that stage sets the timing of the whole array. Radix 4 comes out 2.3 to
2.5% smaller only when every flip-flop is counted as a scan flop (in two of the three
settings), because radix 8 carries 221 more flip-flops per color.

Note that both forms register their pixels again beside the recoded coefficients,
because the array takes pixels and coefficients from the same clock edge. Those
registers hold 22 bits per tap at radix 8 and 10 at radix 4. Without them, radix 8
would be 417 um2 per color against 452 um2 in the first setting.

What was not checked
--------------------

Nothing was placed, so wires, scan flops and clock gates are not in the timing.
Power was not analysed. Radix 8 has about 57% more flip-flops per color (610 with the
window's share against 389), so its clock load is the higher one. Only TAPS = 9 was
compared.
