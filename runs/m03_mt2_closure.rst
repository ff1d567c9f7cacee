Two-tap derivative: closure on 170 x 138.24 um
==============================================

Run m03 took the derivative ``kalinite_dpd_mt2`` through its second full pass,
on the 504-row outline fixed at RTL freeze, with every fix that run m02 called
for: the outline, the clock tree's far and early registers, the repair stage's
constraints and its router markers. It ran on eight threads in the working
checkout, one stage at a time, with the flow settings and scripts that commit
98b262f holds. The RTL is the frozen RTL of commit 985ce72.

Outline
-------

Run m02 measured 55.2% of its 512-row core in cells, taps and macros (12,801
um2 of 23,201 um2). The same area on 504 rows is 56.0%, so the die is now
170 x 138.24 um (23,500.8 um2) and the core 1.08 1.08 168.92 137.16. The macro
placement, pin sides and power grid are written from the core's edges and
needed no change: the coefficient store moves down with the north edge, and
the M8 and M9 straps keep their 16 um pitch over the shorter height.

.. list-table:: Placement, SS, func mode, scan, clock gates, OCV and uncertainty
   :header-rows: 1

   * - Run
     - Outline
     - clk_dsp worst slack
     - Placement density reported by the placer
   * - m02
     - 170 x 140.4 um
     - +2.4 ps
     - 53.3%
   * - m03
     - 170 x 138.24 um
     - +12.1 ps
     - 54.0%

Clock tree
----------

The tree builder clusters a net's sinks only when the net has more than a
fixed number of them. In both runs' logs the nets of 275 sinks and more were
clustered (CTS-0019, sinks after clustering), while the capture gate's net
(u_capture.cap_clk, 155 sinks) and the packet filter's register net (54
sinks) were built as plain H-trees from their original sink region (CTS-0023).
An H-tree hands each register to a leaf of a fixed topology, and on the capture
gate's net, whose registers spread 77 um along the south macro row, three of
them ended 70 to 73 um from their leaf. On the clk_dsp tree, the builder hung
u_capture.lb_ren_q[0], a register on its own beside the loopback memories, on
a branch net beside eleven leaf buffers, so its clock came one buffer early.

A first try clustered the capture gate's registers ahead of the tree, with a
clock buffer for each group of at most 15 within 30 um. The builder then
built a tree below each of those buffers as well, three buffers each, and
balanced the whole clk_dsp tree to the deeper capture branch: mean insertion at
SS rose from 310.0 to 339.7 ps and the largest to 357.7 ps, over the 350 ps
limit. That try was dropped.

The kept fix works on the builder's tree after it is built, in post_cts.tcl,
under KALINITE_REGISTERS_TO_NEAREST_LEAF (set for the derivative only). Each
register that hangs on a branch net, or lies more than 30 um from its leaf
buffer, moves to the nearest leaf net of the same tree, so it keeps the
leaves' depth. A register with no leaf within 40 um gets a leaf buffer of its
own beside it, fed from the net that feeds the nearest leaf buffer. In m03
this moved 17 registers (three of the capture gate's from 70 to 73 um to under
2 um) and gave u_capture.lb_ren_q[0] its own leaf buffer, 47.3 um from the
nearest leaf. post_cts.tcl then listed no register more than 40 um from its
leaf buffer.

The lock-up latch scan_lockup_0 opens on the falling edge, and in run m02 that
edge reached it 33 ps after the latest rising edge at any flop (shift, SS),
which set sign-off's skew with lb_ren_q[0]. Under KALINITE_LOCKUP_CLOCK_AHEAD
the latch is clocked from the net ahead of its leaf buffer, one buffer earlier.

.. list-table:: Clock trees on 4_cts.odb, placement parasitics, clock wires on M5 (``make PRODUCT=kalinite_dpd_mt2 clock-tree``)
   :header-rows: 1

   * - Figure
     - Run m02
     - Run m03
   * - clk_dsp tree skew, SS, func / shift
     - 42.6 / 42.6 ps
     - 45.4 / 45.5 ps
   * - clk_obs tree skew, SS, func / shift
     - 29.3 / 29.3 ps
     - 35.2 / 35.1 ps
   * - insertion at SS, largest (an SRAM clock pin)
     - 341.3 ps
     - 331.1 ps
   * - skew over both trees, shift, SS
     - 42.6 ps
     - 59.3 ps
   * - registers more than 40 um from their leaf buffer
     - 4 (up to 71.9 um)
     - 0
   * - worst clock-pin slew, clk_dsp tree, SS / TT / FF
     - not measured
     - 37.3 / 33.8 / 33.2 ps
   * - worst clock-pin slew, clk_obs tree, SS / TT / FF
     - not measured
     - 33.6 / 29.6 / 28.8 ps

The slew rows come from the same script at a later commit, which gained a
slew column and a TT session; skew and insertion are unchanged by it, and
both modes read the same slews. The project's check takes each clock pin's
rising edge, so it puts the
lock-up latch, now clocked a buffer early, at the bottom of the clk_obs tree
in shift. That is why its skew over both trees rose while sign-off's, which
takes each register's active edge, fell. post_cts.tcl also prints each clock's
spread of active-edge arrivals on placement parasitics; on m03's 4_cts.odb
that was 39.4 ps for clk_scan and 8.2 ps for clk_obs at SS.

Routing
-------

Global routing had no overflow, with M2 at 51% and M3 at 36% of capacity.
Detailed routing took 46.5 minutes in seven passes (16,914 markers after the
first, 0 after the last), with a peak of 23.7 GB.

.. list-table:: Stage times, eight threads
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 4.1
   * - Floorplan, power grid and taps
     - 1.3
   * - Placement, scan stitching and repair
     - 7.9
   * - Clock trees and repair
     - 6.7
   * - Global route and repair
     - 7.1
   * - Detailed route
     - 46.5
   * - Fill, final report and GDS
     - 4.7

Sign-off of the routed database
-------------------------------

The routed database is judged by sign-off's timing group, ``signoff run
signoff/kalinite_dpd_mt2.toml --only timing --out
build/signoff/kalinite_dpd_mt2-base``, whose extraction the repair reads. It
passed its eight checks (SIGNOFF PARTIAL, since the other groups were left
out), with setup +28.2 ps at SS in func and hold +6.9 ps at FF in func and
+6.2 ps in shift, under the hand-off margin of +10 ps as expected before the
repair. Sign-off's clock skew was 37.2 ps and the clock slew 43.0 ps at TT.

Repair
------

The repair (``make PRODUCT=kalinite_dpd_mt2 eco``) timed func with the func
and scan SDCs in its own session and shift with the shift and scan SDCs in
sessions of its own on a copy of the database. Its figures before any edit
were those of sign-off to within 1.3 ps:

.. list-table:: Worst slack before the repair, setup / hold (ps)
   :header-rows: 1

   * - Mode, corner
     - Repair's session
     - Sign-off (timing group)
   * - func, SS
     - 28.2 / 22.3
     - 28.2 / 22.3
   * - func, TT
     - 165.9 / 16.8
     - 166.1 / 16.8
   * - func, FF
     - 239.7 / 6.9
     - 238.4 / 6.9
   * - shift, SS
     - 196.7 / 11.8
     - 196.5 / 11.7
   * - shift, TT
     - 398.0 / 7.9
     - 398.0 / 7.7
   * - shift, FF
     - 507.1 / 6.9
     - 505.8 / 6.2

Run m02's repair, with the flow SDC, had read -3.1 ps of setup at SS on the
shift hop into ``u_capture.dac_prev_q[6]`` SI, through the lock-up latch,
which borrows from an input that is late only while scan_en and scan_mode are
free. Under the mode SDCs no such hop is timed in func, and the repair found
only three setup endpoints under its 30 ps margin, all in the shaper's row
sums of tributary 1 (28.2 to 29.5 ps), which it left after sizing found
nothing to gain. It added 255 hold buffers (148 placements by the resizer
and 14 endpoints mended at the pin, 11 of them from the shift sessions) and
resized one buffer.

Routing the repair
------------------

The repair rerouted 2,485 nets: those whose pins changed and, for the
derivative, every signal net with a pin within four sites and a row of a new
cell (1,212) or with M1 to M3 wiring there (765). The tree's non-default
rules were set aside on 24 clock nets while routing. Detailed routing ran
once, with no DRT-1231 stop, in five passes (5,124 markers after the first,
289, 145, 2, then 0), and left no marker. Run m02's repair had stopped once
with DRT-1231 and left 84 markers.

.. list-table:: Repair times, eight threads
   :header-rows: 1

   * - Step
     - Minutes
   * - Timing in both modes, edits, placement and global routing
     - 8
   * - Detailed routing, fill and supply connection
     - 22
   * - Final report and GDS
     - 4

Sign-off of the repaired database
---------------------------------

``signoff run signoff/kalinite_dpd_mt2.toml -D variant=eco --record`` gave:

.. code-block:: text

   SIGNOFF PASS kalinite_dpd_mt2-eco: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable because ``--record`` wrote the figures
to runs/signoff.csv, replacing run m02's rows.

.. list-table:: Repaired database, run m02 against run m03
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Run m02
     - Run m03
   * - Die
     - at most 23,501 um2
     - 23,868 um2
     - 23,500.8 um2
   * - Utilization, cells, taps and macros (``make checks``)
     - 56% at freeze
     - 55.2%
     - 56.0%
   * - Setup at SS, func
     - at least +20 ps
     - +30.3 ps
     - +30.0 ps
   * - Setup at SS, shift
     - slack >= 0
     - +189.8 ps
     - +195.6 ps
   * - Hold at TT, func / shift
     - at least +10 ps
     - +20.6 / +20.6 ps
     - +19.3 / +19.3 ps
   * - Hold at FF, func / shift
     - at least +10 ps
     - +13.8 / +13.8 ps
     - +13.1 / +13.1 ps
   * - Clock skew (sign-off)
     - at most 60 ps
     - 76.0 ps
     - 37.4 ps
   * - Clock slew at TT, worst pin (sign-off)
     - at most 54 ps
     - 56.3 ps
     - 43.0 ps
   * - Clock slew at SS, worst pin (sign-off's sink table)
     - 320 ps (Liberty)
     - not read
     - 46.6 ps
   * - Clock latency (sign-off)
     - at most 350 ps
     - 306.1 ps
     - 295.4 ps
   * - Skew per tree, insertion at SS (``make checks``)
     - 80 ps, 350 ps
     - 40.8 ps, 319.8 ps
     - 43.3 ps, 305.6 ps
   * - Worst clock-pin slew per tree at SS / TT / FF, clk_dsp and clk_obs (``make checks``)
     - none set
     - not measured
     - 46.6 / 43.0 / 42.3 ps and 34.9 / 29.8 / 29.3 ps
   * - Registers over 40 um from their leaf buffer
     - none
     - 4
     - 0
   * - Hold buffers (``make checks``)
     - at most 8% of cell area
     - 3.37% (4,524)
     - 3.38% (4,537)
   * - SLVT share (``make checks``)
     - at most 35%
     - 16.2%
     - 16.2%
   * - IR drop at SS, VDD / VSS
     - within 3%
     - 2.50 / 2.55%
     - 2.50 / 2.55%
   * - Placed cells
     - at most 160,000
     - 74,379
     - 74,394
   * - Repair's router markers, retries
     - none
     - 84, one DRT-1231 stop
     - 0, none
   * - Power, workload run at SS
     - none set
     - 82.3 mW
     - 82.4 mW

``make checks`` on the repaired database passed: scan shift through 16 chains
of 416 to 417 flops, the four-state run, utilization 56.0%, the clock trees
(43.3 ps per tree, 47.3 ps over both, insertion at most 305.6 ps at SS), SLVT
16.2% and hold buffers 3.38% of the standard-cell area (4,537 buffers; the
check counted 4,548 once it had learned the hold_shift<N> names of the
repair's shift buffers). ``make PRODUCT=kalinite_dpd_mt2 FLOW_VARIANT=eco
checks-selftest`` then showed each of these checks fail on its bad copy of
the repaired database.

Not done or open
----------------

- The capture clock gate's own clock pin is 41.3 um from the buffer that
  drives it on the builder's tree for macros and gates. post_cts.tcl lists
  registers only, and sign-off's sink table holds no clock gate.
- The lock-up latch hangs on a branch net by design, 33 um from its buffer.
- The repair's rule on neighbouring nets rerouted 1,977 nets that it had not
  changed; their slack is taken from sign-off's extraction of the repaired
  database, not from the repair's session.
- Three shaper endpoints stay between +28.2 and +29.5 ps of setup at SS,
  under the repair's own 30 ps margin and over the +20 ps goal.
- The repair mends shift hold with one buffer per 8 ps at the endpoint and
  checks the result only in its shift session.
