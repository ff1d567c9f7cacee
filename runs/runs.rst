Runs
====

Each row is one run of the flow, named by its record where one exists.
Slack is at SS with 5% OCV derates and the specification's uncertainty,
ideal clocks and placement parasitics unless the stage says otherwise.
Hold is the worst hold slack at SS in func mode, or the worst over both
modes and all corners where the row says so. Overflow, DRC and routing
columns stay empty until a run reaches global and detailed routing.
Routed rows give sign-off's figures, on parasitics that it extracts.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS clk_dsp / clk_obs (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - result
   * - r01 (MEMORY_TAPS = 2)
     - 8b43557
     - synthesis
     - not timed
     - not timed
     - not timed
     -
     -
     - 9,566 (74,643 cells)
     - too large, MEMORY_TAPS set to 1
   * - r01 (MEMORY_TAPS = 1, 3)
     - 8b43557
     - synthesis
     - not timed
     - not timed
     - not timed
     -
     -
     - 6,872 / 11,553
     - one tap nearest 50,000 placed cells
   * - r02
     - bc43b1d
     - detailed placement, 170 x 145 um
     - +26.6 / +627.5
     - 0
     - +10.0
     -
     -
     - 7,303 (53,548 cells)
     - placed timing met, utilization 42.6%
   * - r03
     - e4c2933
     - detailed placement, 170 x 125 um
     - +8.3 / +644.3
     - 0
     - +10.0
     -
     -
     - 7,287 (53,508 cells)
     - outline adopted, utilization 49.5%
   * - r04
     - df837d0
     - clock tree and repair, 170 x 125 um
     - +1.9 (both clocks, flow SDC)
     - 0
     - +12.6 at FF
     -
     -
     - 7,634 (3,847 hold buffers, 3.7%)
     - trees within 80 ps skew and 350 ps insertion
   * - r05
     - 1edf5aa
     - global route; detailed route stopped in its second pass
     - +0.02 (flow SDC, global-route parasitics)
     - 0
     - +15.0 at FF
     - 0
     - 16,899 after the first pass, 5,249 at 80% of the second
     - 115 more hold buffers
     - global route clean; detailed route converging
   * - r06
     - b7e4375
     - GDS and full sign-off, 170 x 115 um
     - +8.1 / met (worst of both modes and all corners)
     - 0
     - +9.8 (shift, FF)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 7,663 (58,340 cells, 3,883 hold buffers)
     - routed clean, timing met; netlist checks blocked by a cell and a net
       of one name
   * - r07
     - b91b5bc
     - stopped at global route
     -
     -
     -
     -
     -
     -
     - replaced by r08, which also changes the clk_obs padding
   * - r08
     - 672c344
     - GDS and full sign-off, 170 x 115 um
     - +6.4 / met (worst of both modes and all corners)
     - 0
     - +7.6 (shift, FF)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 7,661 (58,312 cells, 3,856 hold buffers)
     - every sign-off check passed once two recoded register arrays were
       listed for the rtl check
   * - r09
     - d565839
     - ``make signoff`` from a clean checkout, GDS, sign-off, checks, views
     - +6.4 / met (worst of both modes and all corners)
     - 0
     - +7.6 (shift, FF)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 7,661 (58,312 cells, 3,856 hold buffers)
     - SIGNOFF PASS; final database equal to r08's
   * - r08 (outline goal)
     - d2230e7
     - sign-off of r08's database against the limits with the outline goal
     - +6.4 / met (worst of both modes and all corners)
     - 0
     - +7.6 (shift, FF)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 7,661 (58,312 cells, 3,856 hold buffers)
     - SIGNOFF PASS, die_area_um2 19,550 (at most 19,550)
   * - r10
     - 8418869 (RTL), 23dc103 (flow)
     - GDS and full sign-off with the FIR taps registered
     - +12.8 / met (worst of both modes and all corners)
     - 0
     - +2.6 (shift, FF)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 7,400 (3,654 hold buffers)
     - setup margin doubled; sign-off failed on slew at TT and FF
       (runs/r10_setup_margin.rst)
   * - r11 (release 1.0)
     - b6f828c
     - ``make signoff`` from a clean checkout, GDS, sign-off at the release
       bars, checks, views, hold report and integration tables
     - +11.9 / met (worst of both modes and all corners)
     - 0
     - +5.2 (shift, FF)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 7,401 (55,644 cells, 3,615 hold buffers)
     - SIGNOFF PASS with nothing open (runs/r11_release.rst)
   * - r12
     - b3a96a9 (first round), f97bf4b (second round)
     - timing ECO on r11's database, GDS and sign-off of the ECO
       configuration
     - +31.5 / met (worst of both modes and all corners)
     - 0
     - +12.6 (func and shift, FF)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 7,417 (55,862 cells, 218 cells added by the ECO)
     - first round failed three goals; second round SIGNOFF PASS
       (runs/r12_eco.rst)
   * - r13 (release 1.1)
     - f97bf4b, fast-forwarded to c7b4b35 before the ECO's sign-off
     - ``make release`` from a clean checkout: base flow and its sign-off,
       the ECO and its sign-off at the release bars, checks, views, hold
       report and integration tables on the ECO's database
     - +31.5 / met (worst of both modes and all corners)
     - 0
     - +12.6 (func and shift, FF)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 7,417 (55,862 cells)
     - SIGNOFF PASS of both configurations at the release bars; hold
       check and report ran again after two script fixes
       (runs/r13_release.rst)
   * - r14 (release 1.1 rebuilt)
     - df84262 (release 1.2)
     - ``make release`` from a clean checkout beside the derivative's
       release run m04
     - +31.5 / met (worst of both modes and all corners)
     - 0
     - +12.6 (func and shift, FF)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 7,417 (55,862 cells)
     - base and ECO databases equal to releases 1.0 and 1.1 by MD5;
       SIGNOFF PASS of both configurations at the release bars
       (runs/r14_release.rst)

Two-tap derivative
------------------

Runs of ``kalinite_dpd_mt2`` (``make PRODUCT=kalinite_dpd_mt2``) are named
mNN. The columns are those of the table above.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS clk_dsp / clk_obs (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - result
   * - m01
     - 985ce72
     - synthesis; detailed placement on a 170 x 145 um trial outline
     - -14.6 / +751.2
     - -17.1
     - +10.7
     -
     -
     - 9,147 after synthesis (73,438 cells); 9,364 placed
     - within 5% of the period without an RTL change; utilization 51.6%
       (runs/m01_mt2_synth_place.rst)
   * - m02
     - 985ce72
     - full pass on 170 x 140.4 um: flow to GDS, sign-off, post-route
       repair and its sign-off, checks
     - +2.4 / +757.4 placed; +30.3 / met repaired (worst of both modes
       and all corners)
     - 0
     - +4.2 routed, +13.8 repaired (shift, FF)
     - 0
     - 0 router markers, 0 judged DRC markers
     - 9,795 (74,379 cells, 4,524 hold buffers)
     - routed SIGNOFF FAIL on FF hold goals; repaired SIGNOFF PASS
       (runs/m02_mt2_first_pass.rst)
   * - m03
     - 98b262f
     - full pass on 170 x 138.24 um with the clock-tree and repair fixes:
       flow to GDS, sign-off's timing group, repair by mode and its
       sign-off with record, checks
     - +12.1 / met placed; +30.0 / met repaired (worst of both modes and
       all corners)
     - 0
     - +6.2 routed, +13.1 repaired (FF)
     - 0
     - 0 router markers in flow and repair, 0 judged DRC markers
     - 9,796 (74,394 cells, 4,537 hold buffers)
     - repaired SIGNOFF PASS with all twelve goals, skew 37.4 ps
       (runs/m03_mt2_closure.rst)
   * - m04 (release 1.2)
     - df84262
     - ``make PRODUCT=kalinite_dpd_mt2 release`` from a clean checkout, 176
       minutes
     - +30.0 / met repaired
     - 0
     - +6.2 routed, +13.1 repaired (FF)
     - 0
     - 0 router markers in flow and repair, 0 judged DRC markers
     - 9,796 (74,394 cells, 4,548 hold buffers)
     - SIGNOFF PASS at ``--release`` with record and twelve goals; both
       databases equal run m03's (runs/m04_release.rst)
   * - g01a (speed grade, RTL as released)
     - 6bd8d60
     - floorplan and placement at 800 ps on four threads, from the grade's
       synthesis at READY_SELECT_LAST = 0 (release 1.1's netlist)
     - −33.6 / +587.7
     - −548.4
     - +9.9
     -
     -
     - 9,612 Yosys chip area (54,201 cells synthesized), 53.1% utilization
     - inside the −40 ps bar; stat_ready −29.5 ps
       (runs/g01_40g_synth_place.rst)
   * - g01b (speed grade)
     - 6bd8d60
     - synthesis and placement with the late stat_ready select
     - +12.2 / +583.9
     - 0
     - +9.9
     -
     -
     - 9,638 Yosys chip area (54,456 cells synthesized), 53.0% utilization
     - stat_ready +53.8 to +59.2 ps; 187 of 210 signal pins away from
       release 1.1's places
   * - g01c (speed grade)
     - f45097b
     - placement of g01b's netlist with release 1.1's pins
     - +8.8 / +595.5
     - 0
     - +10.0
     -
     -
     - as g01b, 53.0% utilization
     - site check passes; run g02 continues from it
   * - g02 (speed grade)
     - f45097b
     - first full pass from g01c: trees, routing, GDS, sign-off of the
       routed database, repair by mode and its sign-off, checks
     - +26.0 / met routed; +33.3 / met repaired
     - 0
     - +4.2 routed, +13.8 repaired (FF, shift)
     - 0
     - 0 router markers in the flow, 98 in the repair's own report, 0
       judged DRC markers
     - 7,486 (56,556 cells), 55.3% utilization routed
     - routed SIGNOFF FAIL on hold goals and FF slew (signoff/pending);
       repaired SIGNOFF PASS with nine goals (runs/g02_40g_first_pass.rst)
   * - r15 (release 1.3, one-tap)
     - 839492b
     - ``make release`` from a clean checkout, mended RTL, 106 minutes
     - +25.7 base; +30.9 / met ECO
     - 0
     - +5.0 base, +12.9 ECO (FF)
     - 0
     - 0 router markers in the flow, 64 in the ECO's own report, 0 judged
       DRC markers
     - 7,393 (55,520 cells, 3,873 hold buffers)
     - base and ECO SIGNOFF PASS at ``--release`` (runs/r15_m05_release.rst)
   * - g03 (speed grade)
     - 839492b
     - ``make PRODUCT=kalinite_dpd_40g release`` from a clean checkout,
       mended RTL, stopped after the flow to GDS
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``signoff --only timing`` on the routed database failed only on
       run g02's slew row in signoff/pending, under which nothing failed;
       the row was removed in 36bec3c and the release run again as g04
   * - m05 (release 1.3, two-tap)
     - 839492b
     - ``make PRODUCT=kalinite_dpd_mt2 release`` from a clean checkout,
       mended RTL, 129 minutes
     - +44.2 / met repaired
     - 0
     - +14.9 repaired (FF)
     - 0
     - 0 router markers in the flow, 201 in the repair's own report, 0
       judged DRC markers
     - 9,835 (74,612 cells, 4,346 hold buffers)
     - repaired SIGNOFF PASS at ``--release`` (runs/r15_m05_release.rst)
   * - r16 (release 1.4, one-tap)
     - 3e1726c
     - ``make release`` from a clean checkout, pins read from release 1.1's
       site figure, 95 minutes
     - +35.1 base; +35.1 / met ECO
     - 0
     - +3.3 base, +14.9 ECO (FF)
     - 0
     - 0 router markers in the flow and in the ECO's own report, 0 judged
       DRC markers
     - 7,391 (55,463 cells, 3,739 hold buffers)
     - base and ECO SIGNOFF FAIL only on record; after ``--record``, base and
       ECO SIGNOFF PASS at ``--release`` (runs/r16_g04_release.rst)
   * - g04 (release 1.4, speed grade)
     - 67463a2
     - ``make PRODUCT=kalinite_dpd_40g release`` from a clean checkout,
       mended RTL, 109 minutes
     - +34.1 / met routed; +34.1 / met repaired
     - 0
     - +9.6 routed, +14.5 repaired (FF)
     - 0
     - 0 router markers in the flow, 381 in the repair's own report (none of
       its 58 short and spacing markers stands), 0 judged DRC markers
     - 7,469 (56,233 cells, 4,077 hold buffers)
     - repaired SIGNOFF PASS at ``--release`` with nine goals
       (runs/r16_g04_release.rst)
