Two-tap derivative: first full pass
===================================

Run m02 took the derivative ``kalinite_dpd_mt2`` from its synthesized netlist
through floorplan, placement, scan, both clock trees, routing and GDS on the
170 x 140.4 um outline, signed the routed database off in func and shift at
SS, TT and FF, repaired it after routing on sign-off's extraction with the
timing ECO's rules (``make PRODUCT=kalinite_dpd_mt2 eco``) and signed the
repaired database off again. The flow ran on eight threads at commit
985ce72's flow settings and RTL, which later commits do not change.

Flow
----

.. list-table:: Stage times, eight threads
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 3.7
   * - Floorplan, power grid and taps
     - 1.0
   * - Placement, scan stitching and repair
     - 6.3
   * - Clock trees and repair
     - 6.1
   * - Global route and repair
     - 7.1
   * - Detailed route (five passes, 17,195 markers after the first, 0 after the last)
     - 43.9
   * - Fill, final report and GDS
     - 4.5

The tree builder reached every one of 6,692 clock pins (6,413 on the clk_dsp
tree, 279 on the clk_obs tree). The clock-tree stage inserted 2,441 hold
buffers and the global-route repair 154 more. Global routing had no overflow,
with M2 at 49% and M3 at 35% of their capacity.

Trial tree
----------

Before the outline was fixed, the tree on the candidate outline was measured
with placement parasitics and clock wires on M5 (``make
PRODUCT=kalinite_dpd_mt2 clock-tree`` on 4_cts.odb). Insertion is from the
clock port through the mux to each clock pin, SRAM clock pins included.

.. list-table:: Trial tree, run m02, 4_cts.odb
   :header-rows: 1

   * - Mode, corner
     - clk_dsp skew / insertion (ps)
     - clk_obs skew / insertion (ps)
   * - func, SS
     - 42.6 / 329.8
     - 29.3 / 339.9
   * - shift, SS
     - 42.6 / 341.3
     - 29.3 / 336.6
   * - func, FF
     - 36.2 / 202.8
     - 20.5 / 210.9

The largest insertion, 341.3 ps in shift, is at the clock pin of the capture
RAM of bank 0 in the south-west corner. The one-tap slice's tree read
345.1 ps by the same script at the same stage (run r13) and 316.4 ps once
routed, so the outline was kept.

The derivative's tree bounds leaf clusters to 30 um across and adds no clock
buffer per far register. The builder did not cluster the capture clock gate's
net (155 sinks), which it built as an H-tree without leaf buffers, and
post_cts.tcl listed four registers more than 40 um from their leaf buffer:
three on that net, up to 71.9 um away, and ``u_capture.lb_ren_q[0]``, 49.1 um
from its leaf on the clk_dsp tree.

Sign-off of the routed database
-------------------------------

``signoff run signoff/kalinite_dpd_mt2.toml`` judged the routed database in
14 minutes. Every check passed except the goals, which carry release 1.1's
hand-off margins, and the record, which had no row yet:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 259 s
   PASS  drc          3 of 3 items passed, 764 s
   PASS  ir           2 of 2 items passed, 796 s
   PASS  routing      5 of 5 items passed, 843 s
   FAIL  goals        8 of 10 items passed, 0 s
           fail hold_slack_func_FF_ns: 0.008656 (at least 0.01)
           fail hold_slack_shift_FF_ns: 0.004171 (at least 0.01)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL kalinite_dpd_mt2-base (not signed off): 27 passed; failed: goals, record

A second run with ``--record`` wrote the base figures to runs/signoff.csv and
failed on the goals alone. By class, the misses were:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst figure
     - Where
   * - Hold at FF, shift
     - +4.2 ps against +10 ps
     - scan_in[2] into ``u_predistorter.tributary[1].p12[60]`` SI
   * - Hold at FF, func
     - +8.7 ps against +10 ps
     - ``t_sum7[102]`` into ``shaper.sum_rows[64]`` SI of tributary 0
   * - Record
     - no row
     - first run of this configuration

Post-route repair
-----------------

``make PRODUCT=kalinite_dpd_mt2 eco`` read the routed database and sign-off's
SS, TT and FF extraction of it, found 289 hold endpoints under 15 ps at some
corner and one setup endpoint under 30 ps at SS. That setup endpoint,
``u_capture.dac_prev_q[6]`` SI at -3.1 ps, is a shift hop that the flow SDC
times against clk_dsp with the scan pins free and that sign-off does not
time, and the repair left it as it was. The resizer added 283 BUFx2 hold
buffers and the mending rule 20 more, at endpoints that it had passed with no
new cell on their path. The stage placed only the 303 new cells and rerouted
the 601 nets whose pins changed, in 57 minutes. Its detailed router stopped
once with DRT-1231 on ``u_learner.update_new_q[9]`` SE and finished on the
stage's retry, with 84 markers of its own left at the end. Sign-off's router
check, DRC and LVS found none.

.. code-block:: text

   eco: before         ff setup     0.3 ps  hold     3.1 ps
   eco: 289 hold endpoints under 15 ps
   eco: hold repair    ss setup    -3.1 ps  hold    27.2 ps
   eco: hold repair    tt setup    -5.4 ps  hold    20.6 ps
   eco: hold repair    ff setup     0.3 ps  hold    15.0 ps
   eco: cells added 303, resized 0, moved 0

Sign-off of the repaired database
---------------------------------

``signoff run signoff/kalinite_dpd_mt2.toml -D variant=eco --record`` gave
SIGNOFF PASS in 15 minutes, with all ten goals, and wrote the repaired
database's figures to runs/signoff.csv:

.. code-block:: text

   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kalinite_dpd_mt2-eco: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, run m02
   :header-rows: 1

   * - Figure
     - Routed (base)
     - Repaired (eco)
     - Goal or limit
   * - Setup at SS, func / shift
     - +32.7 / +190.2 ps
     - +30.3 / +189.8 ps
     - at least +20 ps in func
   * - Hold at TT, func / shift
     - +16.5 / +12.7 ps
     - +20.6 / +20.6 ps
     - at least +10 ps
   * - Hold at FF, func / shift
     - +8.7 / +4.2 ps
     - +13.8 / +13.8 ps
     - at least +10 ps
   * - Hold at SS, both modes
     - +24.5 ps
     - +27.1 ps
     - at least 0
   * - Clock skew
     - 75.8 ps
     - 76.0 ps
     - at most 80 ps
   * - Clock latency
     - 305.4 ps
     - 306.1 ps
     - at most 350 ps
   * - Static IR drop, VDD / VSS, SS
     - 2.50 / 2.55%
     - 2.50 / 2.55%
     - within 3%
   * - Placed cells / logic cells
     - 74,076 / 66,417
     - 74,379 / 66,417
     - at most 160,000
   * - Standard-cell area
     - 9,772.7 um2
     - 9,794.8 um2
     -
   * - Utilization
     - 55.1%
     - 55.2%
     - 56% at RTL freeze
   * - Power, workload run, SS
     - 82.2 mW
     - 82.3 mW (51.5 mW in the SRAMs)
     -

The worst setup path in both modes runs from the stat_ready port into
``u_packet_filter.stream_words[4]``, as in the one-tap slice. The static drop
peaks over the loopback RAM of bank 1, as in the one-tap slice, so the strap
pitch was kept.

Sign-off's clock skew is set in shift mode at SS by the lock-up latch
``scan_lockup_0`` (346.5 ps) against ``u_capture.lb_ren_q[0]`` (270.7 ps),
the register that lies 49.1 um from its leaf and hangs on a branch buffer of
the tree, in the sink table of its timing folder. The project's check, which
takes each register's rising edge midway between early and late arrival,
reads 40.8 ps per tree and 46.9 ps over both trees. The clock slew at
``lb_ren_q[0]`` is 56.2 ps at TT, against the 60 ps limit.

Project checks
--------------

``make PRODUCT=kalinite_dpd_mt2 FLOW_VARIANT=eco checks`` on the repaired
database:

.. code-block:: text

   scan-shift    PASS  16 chains of 416 to 417 flops (6662 in all), 934 bits each shifted through with the traced length and polarity
   four-state    PASS  stat_valid known in all 546 cycles after reset, idle and with 9 packets (12 words accepted)
   utilization   PASS  55.2% of the core (cells, taps and macros), limit 60%
   clock-tree    PASS  skew at most 40.8 ps (limit 80), insertion at most 319.8 ps (limit 350) at SS, trees within 20 ps
   slvt          PASS  12073 of 74379 standard cells are SLVT, 16.2%, limit 35%
   hold-buffers  PASS  4524 hold buffers, 329.8 um2, 3.37% of the standard-cell area, limit 8%

Shift hops within one tree take 2,401 of the hold buffers (175.0 um2), SRAM
inputs 890, the coefficient swap fanout 477 and the functional ports 475. Per
tree, mode and corner the routed trees read:

.. list-table:: Routed trees, repaired database, extracted by the check
   :header-rows: 1

   * - Mode, corner
     - clk_dsp skew / insertion (ps)
     - clk_obs skew / insertion (ps)
   * - func, SS
     - 40.8 / 303.6
     - 26.0 / 319.8
   * - shift, SS
     - 40.8 / 311.7
     - 25.9 / 318.0
   * - func, FF
     - 33.9 / 186.2
     - 18.7 / 197.6
   * - shift, FF
     - 33.8 / 193.1
     - 18.8 / 196.2

Not run or not settled
----------------------

- The hand-off views, the standalone SDC files and the setup report by
  startpoint group were not made for the derivative.
- The utilization measured after routing is 55.2%, not 56%. The outline was
  kept, since a smaller one would need another full pass; 504 rows (170 x
  138.2 um) would give about 56.1% on this area.
- The tree's clustering did not reach the capture clock gate's net, and no
  register was buffered after the tree, so four registers remain more than
  40 um from their leaf buffer. They set sign-off's clock skew (76.0 ps of
  80) and the largest clock slew (56.2 ps of 60 at TT).
- The 84 markers that the repair's detailed router left were not traced one
  by one; sign-off's router check, DRC and LVS pass.
