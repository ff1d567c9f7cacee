Speed grade: first full pass
============================

Run g02 took the speed grade ``kalinite_dpd_40g`` from run g01c's placement
(release 1.1's pins, the late stat_ready select) through scan, both clock
trees, routing and GDS on the 170 x 115 um outline, signed the routed database
off in func and shift at SS, TT and FF, repaired it after routing by mode on
sign-off's extraction and signed the repaired database off again. It ran the
steps of ``make g40-pass`` on eight threads at commit f45097b, with the full
sign-off of the routed database beside the repair, and both full sign-offs
with ``--record``.

Flow
----

.. list-table:: Stage times, eight threads
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis (run g01b)
     - 4.7
   * - Floorplan, power grid and taps
     - 2.1
   * - Placement, pins, scan stitching and repair (run g01c)
     - 12.9
   * - Clock trees and repair
     - 10.5
   * - Global route and repair
     - 12.2
   * - Detailed route (seven passes, 13,265 markers after the first, 0 after the last)
     - 58.6
   * - Fill, final report and GDS
     - 5.1

The clock-tree stage gave three capture registers 62.8 to 63.3 um from the
capture gate's tree their own clock buffer, as for the one-tap slice, inserted
3,711 hold buffers and repaired 58 setup endpoints under its 30 ps margin. The
global-route repair added 137 hold buffers. Global routing had no overflow,
with M2 at 49% and M3 at 31% of their capacity.

.. list-table:: Utilization and SLVT (``make checks`` scripts)
   :header-rows: 1

   * - Database
     - Utilization
     - SLVT share
   * - 3_place.odb (run g01c)
     - 53.0%
     - 25.2% (13,090 of 51,957)
   * - 4_cts.odb
     - 55.1%
     -
   * - 6_final.odb, routed
     - 55.3%
     - 23.3% (13,155 of 56,396)
   * - 6_final.odb, repaired
     - 55.3%
     - 23.3% (13,156 of 56,556)

The tree check on 4_cts.odb (placement parasitics, clock wires on M5) read
59.4 ps of skew and 349.8 ps of insertion at SS, 0.2 ps under the limit, at
the clock pin of ``u_capture.dac_prev_q[15]``, one of the registers with a
buffer of their own. Sign-off's extraction of the routed database gives a
clock latency of 305.1 ps and 57.1 ps of skew.

Sign-off of the routed database
-------------------------------

``signoff run signoff/kalinite_dpd_40g.toml --record`` judged the routed
database in 15 minutes. It failed on the hold goals, which carry the hand-off
margins that only the repair is meant to meet, and on the slew limit at FF:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 210 s
           fail slew/func/FF: 7 pins over; worst place7301/A 0.3216 ns (at most 0.32), _078163_/A 0.3216 ns (at most 0.32)
           fail slew/shift/FF: 7 pins over; worst place7301/A 0.3216 ns (at most 0.32), _078163_/A 0.3216 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 210 s
   PASS  drc          3 of 3 items passed, 767 s
   PASS  ir           2 of 2 items passed, 797 s
   FAIL  goals        6 of 9 items passed, 0 s
           fail hold_slack_func_FF_ns: 0.009524 (at least 0.01)
           fail hold_slack_shift_TT_ns: 0.0047 (at least 0.01)
           fail hold_slack_shift_FF_ns: 0.004155 (at least 0.01)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kalinite_dpd_40g-base (not signed off): 26 passed; failed: electrical, goals

.. list-table:: Misses of the routed database
   :header-rows: 1

   * - Class
     - Worst figure
     - Where
   * - Slew at FF, both modes
     - 321.6 ps against 320 ps, 7 pins
     - place7301/A, a buffer in the gain register bank.gain[1]'s chain,
       and _078163_/A
   * - Hold at FF, func
     - +9.5 ps against +10 ps
     - u_capture.oc_ce_q[3] into the chip enable of capture RAM 3
   * - Hold at TT and FF, shift
     - +4.7 and +4.2 ps against +10 ps
     - scan_in[7] into u_packet_filter.queue[0][173] SI

Every other check passed, among them setup at SS in func (+26.0 ps, from
bank.gain[1] into gain_sum14[39], against the +20 ps goal), the bench, gate
simulation on both netlists, DRC, LVS, routing and the crossings. At TT and
FF the worst setup path starts at stat_ready (+148.4 ps at TT into stat_data,
whose select stays in RTL form).

IR drop
-------

With the macro power scaled to the grade's clock, sign-off's static analysis
at SS reads 2.77% on VDD and 2.83% on VSS, both at capture RAM 1's loopback
memory, against 3% per rail. The plan expected about 2.85% on VSS, so the strap
pitch of the one-tap slice is kept.

Post-route repair
-----------------

``make PRODUCT=kalinite_dpd_40g eco`` timed func with the func and scan SDCs
and shift with the shift and scan SDCs, each in sessions of its own. Its
before-slacks equal sign-off's to 0.1 ps. It moved place7301/A to an earlier
net of the gain register's buffer chain, sized a buffer and the gain register
up, added hold buffers at 147 endpoints under 15 ps in func and mended the
shift endpoints by rounds, and rerouted the touched nets and their neighbours.

.. code-block:: text

   eco: before         func  ss setup    26.0 ps  hold    21.9 ps
   eco: before         func  ff setup   190.6 ps  hold     9.5 ps
   eco: before         shift ff setup   456.0 ps  hold     4.6 ps
   eco: gain chains    func  ss setup    32.5 ps  hold    21.9 ps
   eco: hold repair    func  ff setup   190.6 ps  hold    15.0 ps
   eco: shift round 2  shift ff setup   456.0 ps  hold    15.0 ps
   eco: cells added 160, resized 2, moved 1

The stage rerouted 1,632 nets: those whose pins changed, 843 more with a pin
within four sites and a row of a new cell and 467 with M1 to M3 wiring there,
with the tree's non-default rules set aside on 25 clock nets. Its detailed
router stopped once with DRT-1231 on ``u_learner.weight[362]`` D, a pin
without an access point, and the stage's retry routed again with that net
freed. The second detailed route ended with 98 markers of its own (34
end-of-line keep-out, 27 to recheck, 20 metal spacing, 11 shorts, 5
end-of-line spacing and 1 cut spacing). Sign-off's router check, DRC and LVS
of the repaired database find none of them. The stage took 91 minutes beside
the full sign-off of the routed database.

Sign-off of the repaired database
---------------------------------

``signoff run signoff/kalinite_dpd_40g.toml -D variant=eco --record`` gave
SIGNOFF PASS in 15 minutes, with all nine goals:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 226 s
   PASS  slack        42 of 42 items passed, 231 s
   PASS  routing      5 of 5 items passed, 684 s
   PASS  drc          3 of 3 items passed, 763 s
   PASS  ir           2 of 2 items passed, 840 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kalinite_dpd_40g-eco: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures (ps unless marked)
   :header-rows: 1

   * - Figure
     - Goal or limit
     - Routed
     - Repaired
   * - Setup at SS, func
     - at least +20
     - +26.0 (bank.gain[1] to gain_sum14[39])
     - +33.3 (shaper.last_slot[16] to sum_rows[89])
   * - Setup at SS, shift
     - at least 0
     - +229.8
     - +233.3
   * - Hold at TT, func / shift
     - at least +10
     - +16.2 / +4.7
     - +22.5 / +14.3
   * - Hold at FF, func / shift
     - at least +10
     - +9.5 / +4.2
     - +14.6 / +13.8
   * - Hold at SS, func / shift
     - at least 0
     - +21.9 / +4.8
     - +31.9 / +15.9
   * - Slew at FF, worst pin
     - at most 320
     - 321.6
     - 256.3
   * - Clock skew / latency
     - latency at most 350
     - 57.1 / 305.1
     - 56.8 / 305.2
   * - Clock-pin slew at TT
     - at most 60
     - 22.1
     - 22.1
   * - IR drop VDD / VSS
     - at most 3%
     - 2.77% / 2.83%
     - 2.77% / 2.83%
   * - Power, workload run at SS
     -
     - 84.0 mW
     - 84.0 mW
   * - Placed cells, cell area
     - at most 120,000 cells
     -
     - 56,556, 7,486 um2

The worst setup path at TT and FF, and in shift at every corner, starts at
stat_ready and ends at stat_data (+152.0 ps at TT in func). ``make
setup-groups`` on the repaired database with sign-off's SS extraction puts
stat_ready at +74.4 ps and the shaper's samples at +33.3 ps, the design's
worst path and sign-off's figure. The bench passed
16 of 16 items, coverage was 99.5% of lines and 98.3% of branches, and 29 of 30
mutants and 19 of 20 control mutants were caught; the survivors are
``learner.sv:537`` and ``packet_filter.sv:155``. Gate simulation passed all
eleven runs on both netlists, and the rtl and equiv checks passed.

Project checks
--------------

``make PRODUCT=kalinite_dpd_40g FLOW_VARIANT=eco checks`` passed every check
on the repaired database:

.. code-block:: text

   scan-shift    PASS    200s  PASS scan-shift: 16 chains of 334 to 335 flops (5348 in all), 770 bits each shifted through with the traced length and polarity
   four-state    PASS     16s  PASS four-state: stat_valid known in all 546 cycles after reset, idle and with 9 packets (12 words accepted)
   utilization   PASS      3s  PASS utilization: 55.3% of the core (cells, taps and macros), limit 60%
   clock-tree    PASS    142s  PASS clock-tree: skew at most 56.8 ps (limit 80), insertion at most 328.5 ps (limit 350) at SS, trees within 20 ps, parasitics extracted with rcx_patterns.rules
   slvt          PASS      4s  PASS slvt: 13156 of 56556 standard cells are SLVT, 23.3%, limit 35%
   hold-buffers  PASS      3s  PASS hold-buffers: 4008 hold buffers, 292.2 um2, 3.90% of the standard-cell area, limit 8%

The largest insertion, 328.5 ps at SS in func, is at ``u_capture.out_data_q[47]``,
one of the capture registers with a clock buffer of its own; the clk_obs tree
reaches at most 318.5 ps. ``make site-check`` on the routed database found the
outline, all 232 pin shapes and the nine macros at release 1.1's places.
Utilization at 55.3% is under the plan's 56.5%: the hold buffers take 3.90% of
the cell area, against 3.77% in run r13.

What was not done
-----------------

The clock tree keeps the one-tap slice's rule of a clock buffer for each
register far from its leaf; the derivative's nearest-leaf rules were not tried
on the grade. The routed database's hold and slew misses are left to the
repair, as in the derivative's release. Views, the hold report and the
integration notes were not made for the grade.
