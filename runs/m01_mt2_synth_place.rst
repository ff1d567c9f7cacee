Two-tap derivative: first synthesis and placement
=================================================

Run m01 is the first synthesis of the two-tap derivative ``kalinite_dpd_mt2``
with the one-tap slice's synthesis settings (``make PRODUCT=kalinite_dpd_mt2
synth``: slow corner, ABC mapping for delay, no adder map, LVT, RVT and SLVT
cells), at commit 985ce72's RTL, followed by floorplan and placement on a
trial outline of 170 x 145 um. Run m02 placed the same netlist on the outline
that the count below gave, 170 x 140.4 um, and went on to the first full pass
(*Two-tap derivative: first full pass*).

Size
----

.. list-table:: Synthesis (``synth_stat.txt``) and placement (``check_utilization.tcl``, ``check_slvt.tcl``)
   :header-rows: 1

   * - figure
     - one tap, release run r13
     - two taps
   * - cells after synthesis, macros excluded
     - 54,192
     - 73,438 (run m01)
   * - standard-cell area after synthesis (um2)
     -
     - 9,147 (run m01)
   * - SLVT share after synthesis
     -
     - 24.1% (run m01)
   * - cells after placement, taps excluded
     - 51,627
     - 69,542 (run m02)
   * - SLVT share after placement
     -
     - 17.3% (run m02)

The synthesized count is 1.6% under run r01's 74,643 cells at two taps,
because the RTL has changed since. The plan's estimate of about 80,000 placed
cells assumed 9,566 um2 after synthesis; the derivative has 9,147 um2, and the
placement's repair removes more buffers than it adds, so the count after
placement is 69,542 cells.

Placed timing
-------------

Timing is at SS in func mode with scan flops, clock gates, 5% OCV derates,
the specification's uncertainty, ideal clocks and placement parasitics
(``make PRODUCT=kalinite_dpd_mt2 timing-place``).

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - utilization
     - setup clk_dsp (ps)
     - setup clk_obs (ps)
     - hold (ps)
   * - m01
     - 170 x 145
     - 51.6%
     - -14.6 (TNS -17.1)
     - +751.2
     - +10.7
   * - m02
     - 170 x 140.4
     - 53.3%
     - +2.4
     - +757.4
     - +9.9

The worst clk_dsp endpoint in both runs is ``u_packet_filter.stream_words[9]``,
the reply path from stat_ready, which the one-tap slice shares; neither the
tap sum at stage 13 nor the coefficient fanout reaches the worst paths. The
-14.6 ps of run m01 is 1.6% of the period, within the 5% that the RTL must
meet at placement, so no RTL change was made for timing.

Outline
-------

The one-tap slice grew from 52.8% at placement to 54.9% routed (run r13,
5.6% more cell area, by the same check). At that growth, the 9,448 um2 of
cells and taps placed in run m01 need a core of about 23,200 um2 for 56%,
so the outline was set to 512 rows of 0.27 um (core 167.84 x 138.24 um,
die 170 x 140.4 um). Run m02 measured 53.3% at placement on it.
