Run signoff 9
=============

Run signoff 9 took run signoff 8's detailed-routed database (commit dbc1171) through
the ECO, ECO route and final stages again with the flow of commit c8977f3, whose
ECO stage upsizes clock leaves near the clock-pin slew limit. A first attempt at
commit c47b9ae stopped in that stage, since ``repair_design`` refused the swapped
leaf's extracted parasitics (``EST-0104``), and the swap now comes after the timing
repairs. The stages up to detailed routing have the same
inputs in both commits, so their databases are run signoff 8's. ``make signoff``
then ran the views, ``signoff run`` and every own check (8 threads).

The ECO stage upsized one leaf::

    eco: 102 hold cells added
    eco: 1 clock leaf upsizing steps
    eco: 5 nets near the slew limit buffered

@R9_BODY@
