================================
Hold report, 40 GS/s speed grade
================================

Hold on the routed speed grade is repaired by the resizer at SS and FF
together, with 15 ps of margin, once after the clock tree and once after
global routing, as on the one-tap slice. The post-route repair stage
(``make PRODUCT=kalinite_dpd_40g eco``, which runs flow/eco.tcl on sign-off's
extraction) then repairs the routed database again at SS, TT and FF together,
with 15 ps of margin, timing func with the func and scan constraints and shift
with the shift and scan constraints, each in sessions of its own, as on the
two-tap derivative. Every one of these steps inserts BUFx2 cells named
hold<N> (those that mend shift endpoints hold_shift<N>), and the count, the
area and the breakdown below are of those cells in the repaired database. The
limit of 8% of the standard-cell area and the goals of at least +10 ps of hold
at TT and FF in both modes are the grade's (*Kalinite-DPD specification*,
section Speed grade at 40 GS/s, Size, hold and power).

The buffers are sorted by the chain that they sit in, with the rules and the
order given in *Hold report* for the one-tap slice. The check and the
generator are the same for all three products.

Figures
=======

.. begin of the part written by scripts/write_hold_report.py
.. end of the part written by scripts/write_hold_report.py
