# Kalinite-DPD

Kalinite-DPD is one slice of an adaptive transmit predistortion array, in ASAP7 at 1.125 GHz. It takes two 10-bit samples per clock on the I and Q tributaries of one polarization, shapes them with a 4-tap FIR, predistorts them with a real odd-order memory polynomial and drives four 8-bit DAC codes every cycle without stalls. A capture unit records 2,048 samples per tributary of its output and of the receive-side loopback, and a learner fits new coefficients from that pair by indirect learning with a decimated LMS update. Configuration rides the sample stream, and replies leave on a 32-bit status port. The block is implemented flat as `kalinite_dpd`, with nine fakeram macros.


<img src="doc/images/routed.png" width="420" alt="routed kalinite_dpd, 170 x 115 um">

The picture is the ECO's routed database of release run r16, 170 x 115 um, with the coefficient store at the north-west, the capture memories along the south edge and the signal routing on M2 to M7 (`make picture`).

## Products

| product | top and configuration | MEMORY_TAPS | outline | state |
|---|---|---|---|---|
| one-tap slice | `kalinite_dpd`, signoff/kalinite_dpd_eco.toml (release), signoff/kalinite_dpd.toml (base flow) | 1 | 170 x 115 um | release 1.4, signed off |
| two-tap derivative | `kalinite_dpd_mt2`, signoff/kalinite_dpd_mt2.toml with `-D variant=eco` (release) | 2 | 170 x 138.24 um | release 1.3, signed off |
| 40 GS/s speed grade | `kalinite_dpd` from rtl/g40/, signoff/kalinite_dpd_40g.toml with `-D variant=eco` | 1 | 170 x 115 um | release 1.4, signed off |

All three products are built from the same RTL units. The derivative's top, rtl/mt2/kalinite_dpd_mt2.sv, is written by scripts/write_mt2_top.sh from the one-tap top with MEMORY_TAPS = 2, and `make PRODUCT=kalinite_dpd_mt2 TARGET` runs any flow or check target for it, with its own flow settings (flow/kalinite_dpd_mt2.mk) and build folder. The default product is the one-tap slice. CI compares its synthesized netlist with release 1.3's (`make netlist-check`), which release 1.4 keeps.

## Release 1.4

All three products carry the RTL of commit 839492b, which mends four faults in the shared units that releases 1.0 to 1.2 carry (design review F1 to F4): each SRAM's chip and write enables are held off in its domain's reset as well as in shift, so chain data can't be written at the first edge after a scan test; a LEARN is checked for a valid capture before an owner; a STORE_WRITE refused with SET_IN_USE no longer takes the store port from the learner's write-back; and CAPTURE is judged on the state that a STATUS read of the same cycle shows. Leaving a scan test now has a required order (doc/integration.rst, section Test).

Release 1.4 is the one-tap slice laid out again at commit 3e1726c with every signal pin at release 1.1's place (run r16), and the speed grade's first release (run g04, from commit 67463a2, whose RTL and grade flow are 839492b's). The two-tap derivative stays at release 1.3 (run m05, commit 839492b). Release 1.3's one-tap layout, run r15, let the IO placer place the pins, which follows the netlist, and the mended RTL moved 188 of the 232 pin shapes off release 1.1's places; CI's site check found it. The one-tap flow now reads the pins from the site figure, as the grade's does.

`make release REPORT_RUN=r16` (95 minutes) and `make PRODUCT=kalinite_dpd_40g release REPORT_RUN=g04` (109 minutes) ran side by side on eight threads each, from clean clones with empty build folders (runs/r16_g04_release.rst). Run r16's own sign-off failed only its record check, because the pins moved the main figures (wire length +3.5%, setup +23 ps) off runs/signoff.csv. `signoff run --record` of both databases renewed the file, and `signoff run --release` then gave SIGNOFF PASS on the base database and on the ECO's. Run g04 ended with status 0, and its hold report and site check were run afterwards at commit 36b0ce3.

| target | limit or goal | one-tap, run r16 (ECO) | speed grade, run g04 (repaired) | two-tap, run m05 (repaired, release 1.3) | source |
|---|---|---|---|---|---|
| clocks | clk_dsp / clk_obs | 1.125 GHz / 562.5 MHz | 1.25 GHz / 625 MHz | 1.125 GHz / 562.5 MHz | SDC |
| setup at SS, func | slack >= 0, goal +20 ps | +35.1 ps | +34.1 ps | +44.2 ps | sign-off, goals |
| setup at SS, shift | slack >= 0 | +216.6 ps | +229.5 ps | +192.9 ps | sign-off |
| hold at TT, func / shift | slack >= 0, goal +10 ps | +21.5 / +16.7 ps | +20.7 / +18.9 ps | +20.7 / +20.7 ps | sign-off, goals, hold reports |
| hold at FF, func / shift | slack >= 0, goal +10 ps | +14.9 / +14.9 ps | +14.5 / +14.5 ps | +14.9 / +14.9 ps | sign-off, goals |
| hold at SS, func / shift | slack >= 0 | +31.6 / +20.1 ps | +26.5 / +25.1 ps | +30.4 / +30.4 ps | sign-off |
| throughput | 4 codes per cycle | 4.0 | 4.0 | 4.0 | sign-off |
| latency, sample in to DAC out | at most 18 cycles | 16 | 16 | 16 | sign-off |
| outline, pins and macros | 19,550 um2 (one tap and grade, release 1.1's places), 23,501 um2 (two taps) | 19,550 um2, site check passes | 19,550 um2, site check passes | 23,500.8 um2, 170 x 138.24 um | sign-off, goals, `make site-check` |
| placed cells | about 50,000 (one tap), at most 120,000 (grade), 160,000 (two taps) | 55,463 (48,894 logic cells) | 56,233 (48,986 logic cells) | 74,612 (66,852 logic cells) | sign-off, `make checks` |
| SLVT share of cells | at most 35% | 16.6% | 19.5% | 17.9% | `make checks` |
| clock skew | within 80 ps | 57.4 ps | 46.3 ps | 35.2 ps (43.7 ps per tree) | sign-off, `make checks` |
| insertion delay, SS | at most 350 ps | 309.9 ps | 309.5 ps | 313.6 ps | `make checks` |
| hold buffers | at most 8% of cell area | 3.69% (3,739 buffers) | 3.98% (4,077 buffers) | 3.22% (4,346 buffers) | `make checks` |
| static IR drop per rail, SS | within 3% | 2.55% | 2.83% | 2.56% | sign-off |
| utilization | 56% at RTL freeze (grade at most 57.5%) | 54.8% | 55.2% | 56.2% | `make checks` |
| scan | every chain | 16 chains of 334 to 335 flops | 16 chains of 334 to 335 flops | 16 chains of 416 to 417 flops | `make checks` |
| DRC, LVS, routing | no marker | 0 judged DRC markers, LVS clean, 0 router markers | the same | the same | sign-off |
| ECO or repair's own router markers | none | 0, no restart | 381, one DRT-1231 restart; none of its 58 short and spacing markers stands in the database | 201, one DRT-1231 restart, untraced | the stage's log, `make trace-router-markers` |
| coverage | 90% of lines and branches | 99.5% lines, 98.0% branches | 99.5% lines, 98.1% branches | 99.5% lines, 98.1% branches | sign-off |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off |
| hand-off SDC against sign-off, SS and FF | within 5 ps | passed | passed | passed | `make views-check` |
| power, workload run, SS | none set | 74.9 mW | 83.5 mW | 82.7 mW | sign-off |

The bench, coverage and mutant figures in this table are from the bench as each run's commit had it. The bench tests of three of the faults were added after 839492b, and test=learn's pass through an inverted loopback, which catches the grade's former survivor `learner.sv:537`, after 67463a2; both run in CI on every landing. The gate-level scan-exit check of the fourth fault (`make check-scan-exit`, `make check-scan-exit-selftest`, design review F1) passes on the mended netlist and runs in CI beside the netlist comparison.

What is closed for all three products: the specification and interface documents, the bit-exact model and its cases, the RTL, the self-checking testbench, coverage, mutants and the tap-register proof in CI, constraints for both modes, the floorplans, power grid, pin placement, scan, the clock trees, routing, GDS, the one-tap timing ECO and the repair of the derivative and the grade, every sign-off check at the release bars, the project's own checks, the hand-off views with standalone SDC files, the hold reports (runs/hold_report.rst, runs/hold_report_mt2.rst, runs/hold_report_40g.rst) and the integration notes of the one-tap slice and the derivative. What stays open is listed under Known weaknesses.

### Earlier releases

Releases 1.0 (b6f828c, one-tap), 1.1 (43a7ee8, one-tap with the timing ECO) and 1.2 (df84262, two-tap) carry the four faults above. At their own commits, `make signoff` rebuilds release 1.0 and `make release` release 1.1 (run r14 rebuilt both, base 6_final.odb MD5 9ce058ffe91c659c3f22ebce7deab9cc and ECO 6_final.odb ea5b22193ec5ae18d6ac44ae20a263e1), and `make PRODUCT=kalinite_dpd_mt2 release` rebuilds release 1.2 (run m04, repaired 6_final.odb a22f596b7b0ba38445f726c21128e228). Release 1.3 is commit 839492b, whose one-tap layout (run r15, ECO 6_final.odb a6a163d1213f0d609e3eb7399de3330a) signed off but does not fit release 1.1's site; its two-tap layout is current. Their records are runs/r11_release.rst, runs/r13_release.rst, runs/r14_release.rst, runs/m04_release.rst and runs/r15_m05_release.rst.

### Rebuilding release 1.4

Check out commit 3e1726c, or a later one that leaves the RTL and flows as they are, and run `make release REPORT_RUN=rNN` and `make PRODUCT=kalinite_dpd_40g release REPORT_RUN=gNN` with an empty build folder, on eight threads each and about 24 GB of memory each; `make PRODUCT=kalinite_dpd_mt2 release REPORT_RUN=mNN` rebuilds the derivative's release 1.3 from the same checkout. Run r16's databases have the MD5 sums 2e664aa1271a3d3c0e075facec159423 (base 6_final.odb) and 489fd9a353dcffce794fa03d083f8c1a (ECO), run g04's 492fd0a21a766d42d28fb53a309295c7 (routed) and f9cae8337a7718a5847ca70b42947cab (repaired), and run m05's 67c2f5fec9b5bc93c24cfdcf088cc140 (routed) and 5f96912f303d94a7206b170bfd740282 (repaired).

## Two-tap derivative

The two-tap derivative is the same slice at the two memory taps of the plan, for a modulator whose memory the one-tap slice cannot correct: on the model's Wiener modulator, seven learning passes leave 2.655 codes of residual at two taps and 13.859 at one (`python3 model/closed_loop.py --memory-taps N`). Its outline at freeze is 170 x 138.24 um (die area 23,500.8 um2, core 167.84 x 136.08 um, 504 rows), which the locked limits bound at 23,501 um2. Its repair stage (`make PRODUCT=kalinite_dpd_mt2 eco`, flow/eco.tcl and flow/eco_route.tcl under the derivative's variables) times func and shift each in sessions of its own as sign-off does, adds hold buffers and reroutes the touched nets, and post_cts.tcl puts each register on a leaf of its tree within 40 um (design review X5 to X7, runs/m03_mt2_closure.rst).

<img src="doc/images/routed_mt2.png" width="420" alt="routed kalinite_dpd_mt2, 170 x 138.24 um">

The picture is the repaired database of release run m05, 170 x 138.24 um, with the same floorplan as the one-tap slice (`make PRODUCT=kalinite_dpd_mt2 FLOW_VARIANT=eco picture`).

## Speed grade kalinite_dpd_40g at 1.25 GHz

The speed grade is the one-tap slice at clk_dsp 1.25 GHz and clk_obs 625 MHz, for a transmit path of 40 GS/s per tributary. It keeps the one-tap slice's function cycle for cycle, its ports, pin positions, macro places and 170 x 115 um outline, so that the chip takes either grade in the same site, and it runs the one-tap testbench unchanged at its clock periods. Its top is rtl/g40/kalinite_dpd.sv, written by scripts/write_40g_top.sh from the one-tap top with the same module name, which sets packet_filter's READY_SELECT_LAST so that stat_ready selects between precomputed next states with one AO22 cell per bit (design review G1). `make PRODUCT=kalinite_dpd_40g TARGET` builds it with flow/kalinite_dpd_40g.mk in build/kalinite_dpd_40g, and signoff/kalinite_dpd_40g.toml signs it off, with `-D variant=eco` for the repaired database. Its SDCs are written by scripts/write_grade_sdc.py from the one-tap slice's with the clocks of constraints/kalinite_dpd_40g.clocks; the released products' SDCs are unchanged.

**RTL freeze.** The grade's RTL is frozen at the RTL of commit 839492b, release 1.3's, which mends the four faults of design review F1 to F4 in the units that the grade shares (*Kalinite-DPD specification*, section Speed grade at 40 GS/s). A later RTL change needs a reason from a report, a review or a failing test, and must keep release 1.3 as it is.

The grade's release is run g04 (release 1.4 above, runs/r16_g04_release.rst): `make PRODUCT=kalinite_dpd_40g release`, which builds the grade to GDS, runs sign-off's timing group on the routed database, whose extraction the repair reads, repairs it by mode (flow/eco.tcl under the grade's variables) and signs off the repaired database at the release bars with all nine goals. Its figures stand in the release table. The rows that are the grade's own:

| target | limit or goal | run g04, repaired | source |
|---|---|---|---|
| stat_ready, worst path | inside 376 ps | +62.5 ps at SS into stat_data, +159.6 ps at TT | `make setup-groups` at SS, sign-off at TT |
| slew, worst pin, SS / FF | at most 320 ps | 282.5 / 243.5 ps | sign-off |
| clock latency | at most 350 ps | 283.8 ps | sign-off, goals |
| routed database before the repair | hold goals | FF hold +9.6 ps in both modes, the rest met; signoff/pending lists the two misses for a full sign-off of the routed database | sign-off's timing group on the routed database |

<img src="doc/images/routed_40g.png" width="420" alt="routed kalinite_dpd_40g, 170 x 115 um">

The picture is the repaired database of run g04, 170 x 115 um, on the one-tap slice's floorplan and pins (`make PRODUCT=kalinite_dpd_40g FLOW_VARIANT=eco picture`).

The grade's hand-off views carry the top module's name, kalinite_dpd, so that the chip takes either grade, and lie in build/views_40g. Its integration tables are not generated, because its pins, macros and supplies are the one-tap slice's; its clock latencies stand in the hold report and sign-off's clock figures. Runs g01 (runs/g01_40g_synth_place.rst, synthesis and placement, which showed the need for the late stat_ready select) and g02 (runs/g02_40g_first_pass.rst, the first full pass, at the RTL before the mend) led to the release. Run g03 of commit 839492b stopped at sign-off's timing group on the routed database only because signoff/pending still held a row of g02 under which nothing failed.

## Tools

The project needs the sign-off command `signoff`, installed on the build machine, and OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, SymbiYosys with Yices, Verilator, Icarus Verilog and Python 3 with pytest. `signoff run signoff/kalinite_dpd_eco.toml` is the sign-off of the released database and `signoff run signoff/kalinite_dpd.toml` that of the base flow's; `signoff run signoff/kalinite_dpd_mt2.toml` signs off the derivative's routed database, and with `-D variant=eco` its repaired one. Only SIGNOFF PASS signs a database off. The committed mode constraints source the sign-off tool's SDC procedures. The chip reads the standalone SDC files that `make views` writes from them instead (doc/integration.rst, section Constraints for the chip).

## Use

| command | does |
|---|---|
| `make ci` | the test command, six halves side by side: for the one-tap slice, model tests, case check, the four-state check, the tap-register proof and `signoff --only lock,design,bench,coverage,mutants`, and its flow through placement with its checks, the site check, `signoff --early` and the netlist comparison with release 1.3; for the derivative, the checks of its generated top, testbench and cases, its four-state check and its function sign-off, and its flow through placement with the same checks and `signoff --early`; for the speed grade, its SDC and top comparisons, the proof of the late select, its four-state check and its function sign-off, and its flow through placement with the same checks, the site check and `signoff --early`. The three function halves run at a lower priority than the three layout halves |
| `make PRODUCT=kalinite_dpd_mt2 TARGET` | any flow, check or report target for the two-tap derivative, in build/kalinite_dpd_mt2 and its own check folders |
| `make PRODUCT=kalinite_dpd_40g TARGET` | any flow, check or report target for the 40 GS/s speed grade, in build/kalinite_dpd_40g and its own check folders |
| `make g40-pass` | run g02's first full pass of the speed grade: its flow to GDS, `signoff --only timing` and every check on the routed database, the post-route repair by mode, `signoff run -D variant=eco` and `make checks` on the repaired database |
| `make g40-bench`, `make g40-function` | the speed grade's `signoff --only lock,design,bench`, and the same with coverage and mutants |
| `make g40-sdc`, `make g40-sdc-check`, `make g40-sdc-check-selftest` | the speed grade's SDCs written from the one-tap slice's with constraints/kalinite_dpd_40g.clocks, compared with the committed ones, and the comparison on a changed copy and the generator on a one-tap SDC with a bound of another length, both of which must fail |
| `make g40-top-check`, `make g40-equiv` and their selftests | the grade's generated top against its generator, and the proof that the packet filter with the late stat_ready select is register for register equivalent to the released one, each also on a bad input |
| `make site-check`, `make site-check-selftest` | the outline, pin shapes and macro places of a placed database against release 1.1's (flow/kalinite_dpd_release_1v1.site), and the same with a pin or a macro moved, which must fail |
| `make mt2-pass` | run m02's full pass: the derivative's flow to GDS, `signoff run` on it, the post-route repair, `signoff run -D variant=eco` and `make checks` on the repaired database |
| `make mt2-bench`, `make mt2-function`, `make mt2-bench-selftest` | the derivative's `signoff --only lock,design,bench` and with coverage and mutants, and its swap and learn checks on faults in the testbench's reference |
| `make mt2-top-check`, `make mt2-bench-check`, `make mt2-cases-check` | the derivative's top, testbench and cases compared with their generators' output |
| `make netlist-check`, `make netlist-check-selftest` | the one-tap synthesized netlist compared with release 1.3's (flow/kalinite_dpd_release_1v3.netlist), and the same on a copy with one pin rewired |
| `make check-scan-exit`, `make check-scan-exit-selftest` | the one-tap synthesized netlist in Icarus: chain data deposited in the enable, address and data registers of the coefficient store, one capture and one loopback memory, the documented exit from shift and the reset, and the memories read back; the same with a clock edge before the resets, which must write the chain data |
| `make trace-router-markers` | each short and metal-spacing marker of the ECO's or repair's own router report looked up in the final database, printing whether both nets still have overlapping wire segments there (figures only, no verdict) |
| `make cdc-bounds` | the capture unit with both reset synchronizers over 16 clk_obs phases: the clk_dsp edges to STATUS bits 5 and 6, capture completion and handshake idle, printed beside the bounds in the specification, section Capture and alignment (figures only, no verdict) |
| `make model` | the model's tests and the closed-loop learner run |
| `make bench` | `signoff --only lock,design,bench` |
| `make formal`, `make formal-selftest` | the proof that no shadow FIR word is written on the edge after a swap issue, and the same proof on a sequencer that must fail it |
| `make synth floorplan place` | the flow stages, into build/kalinite_dpd |
| `make check-place check-floorplan check-floorplan-selftest` | constraints, macros, supplies, floorplan and scan targets on the placed database |
| `make timing-place` | worst slack per clock at SS on the placed database |
| `make cts`, `make clock-tree` | the clock-tree stage, and skew and insertion per tree, mode and corner on its database |
| `make route final` | routing, fill, the final database and the GDS |
| `make release REPORT_RUN=rNN` | the flow from the sources to GDS and `signoff run --release` on it, the timing ECO and `signoff run --release` of its configuration, then `make checks`, `make setup-groups`, `make views views-check`, the generated parts of the hold report and the integration notes, the picture and the site check, all on the ECO's database (95 minutes in run r16) |
| `make PRODUCT=kalinite_dpd_mt2 release REPORT_RUN=mNN` | the derivative's release (129 minutes in run m05): flow to GDS, `signoff --only timing` on it, the repair and `signoff run -D variant=eco --release`, then checks, setup groups, views and their check, the hold report, the integration tables and the picture on the repaired database, into build/views_mt2, build/checks_mt2, runs/hold_report_mt2.rst and doc/integration.rst |
| `make PRODUCT=kalinite_dpd_40g release REPORT_RUN=gNN` | the speed grade's release (109 minutes in run g04) in the derivative's order: flow to GDS, `signoff --only timing`, the repair, `signoff run -D variant=eco --release`, checks, setup groups, views and their check, the hold report (runs/hold_report_40g.rst), the picture and the site check on the repaired database, into build/views_40g and build/checks_40g; the integration tables are not generated for the grade, whose pins and macros are the one-tap slice's |
| `make eco` | the timing ECO on the base flow's final database, with sign-off's extraction of it (flow/eco.tcl, flow/eco_route.tcl), into the eco variant's folder |
| `make signoff REPORT_RUN=rNN` | release 1.0's target: the flow from the sources to GDS, then `signoff run --release`, the checks, views and reports on the base database (79 minutes in run r11) |
| `make checks`, `make checks-selftest` | the project's own checks on the final database (scan shift through every chain, four-state run, utilization, skew and insertion per domain and mode, SLVT share, hold-buffer area and its contributors), and each one on a bad input |
| `make setup-groups`, `make setup-groups-selftest` | setup slack at SS by startpoint group (ports, shaper, polynomial, gain, coefficient bank and store, swap strobe, packet filter, learner, capture, SRAM outputs, reset synchronizers), the reset's fanout and the worst paths into the shaper, on sign-off's parasitics, or with an empty SETUP_GROUPS_SPEF on a placed database with ideal clocks; the selftest runs it with the ports' setup paths removed and with a worst path that starts outside every group, both of which must fail |
| `make views`, `make views-check`, `make views-check-sdc-selftest` | the hand-off views in build/views (GDS, LEF, netlists, SPEF, Liberty at SS, TT and FF, each in a session of its own, and one standalone SDC per mode), read back and compared, each SDC timed at SS and FF against sign-off within 5 ps, and that timing on an SDC with a shortened clk_dsp period, which must fail |
| `make hold-report`, `make integration-tables`, `make reports-selftest` | the generated parts of runs/hold_report.rst and doc/integration.rst from a run's checks, views and sign-off folder, and each generator on a bad input |
| `make picture` | doc/images/routed.png from the final database |

`.ci/run` installs what CI needs and calls `make ci`. With three products it took 12.2 minutes (729 s) in a clean checkout of commit 0654050 with an empty HOME and no other environment than PATH, on the 15 cores of the current build machine with nothing else running, within the 20-minute aim (design review G4). On an earlier session's machine it took 23.8 minutes (1,430 s) in the same way at commit 1a3087d, 23.2 minutes (1,391 s) at 02a0c36 and 26.2 minutes (1,569 s) at 29b8c21, whose derivative's ABC mapping took 5.4 minutes against 4.9. The stream figures below are from the run at 1a3087d on that machine. The derivative's layout half sets the time: its synthesis ended after 6.3 minutes, its placement after 21.3 and its checks with `signoff --early` after 23.8. The one-tap and speed grade layout halves ended after 19.1 and 19.9 minutes, the three function halves after 8.0 to 10.8. Each layout half runs its checks on the placed database side by side (`make -O -j`), and the one-tap netlist comparison runs beside its placement; at commit a2f24af, where they ran one after another, CI took 32.3 minutes (1,936 s) on the same idle machine, and both runs wrote the same netlists, floorplans and placements for all three products (MD5). The derivative's flow through placement, which stays as released, is one chain of steps that ended after 21.3 minutes in that run: ABC's single-threaded mapping took 4.9 of its 6.1 minutes of synthesis and global placement 8.0 minutes, on one core and about two, so CI can't come under 20 minutes on this machine without changing that flow. The syntheses vary by about a minute from run to run (the derivative's took 6.0 to 7.4 minutes in five runs of the same steps). With two products, CI took 12.5 minutes (747 s) at commit 8cff2f9 on the machine of that session. The placements of the run at 1a3087d equal placements built from clean checkouts of the release commits with `make place` and `make PRODUCT=kalinite_dpd_mt2 place` (one-tap slice at 43a7ee8, release 1.1: 3_place.odb MD5 4797b8a2802b08a2ff705a545bdcc8c0; derivative at df84262, release 1.2: 2f1be40e00d282ae297c7a0de98c1a81), as do the floorplans, so the speed grade's changes to shared RTL, scripts and hooks leave both released products' flows through placement as they were. Commits 839492b (the RTL mend) and 3e1726c (the one-tap pins read from release 1.1's site figure) change the one-tap placement on purpose.

## Layout of the repository

| folder | holds |
|---|---|
| rtl/ | the SystemVerilog, one module per file; rtl/mt2/ and rtl/g40/ hold the derivative's and the speed grade's generated tops |
| tb/ | the testbench and the SRAM models; tb/mt2/ holds the derivative's generated testbench |
| model/ | the reference model, case generator, PA model and closed-loop run |
| formal/ | the SymbiYosys proof of the tap register's rule, with a store memory of free read data |
| tests/cases/, tests/cases_mt2/ | vector cases at one and at two taps written by model/gen_cases.py (generated, do not edit) |
| designs/ | the derivative's and the speed grade's design files for sign-off |
| constraints/ | SDC for func, shift, the scan ports and the flow, and the speed grade's clocks file and SDCs written from it |
| flow/ | ORFS settings, the project's Tcl hooks and the ECO stage |
| scripts/ | the project's own checks, the hand-off views and the layout picture |
| tests/scan_shift/, tests/four_state/ | the benches of the scan-shift and four-state checks, with kit-cell models |
| signoff/ | the base, ECO, derivative and speed grade sign-off configurations, the one-tap slice's shared settings and the locked limits of all three |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the table of runs, the record of each run that decided something, the release run's hold report and runs/signoff.csv |

## Known weaknesses

- One mutant of the one-tap draw survives in runs r15 and r16: `capture.sv:226`, `!cap_req_q` stuck at 1 in cap_ready. cap_req_q is set only while cap_busy_q is (it rises the cycle after a capture starts and falls with cap_busy_q at completion, abort and reset), so the term is redundant and no test can tell the mutant apart. Sign-off's one-tap draw did not decide it; its draw for the speed grade, whose capture unit is the same, proved the same mutant equivalent in a CI run of commit 67463a2.
- One mutant of the control draw survives the bench: `packet_filter.sv:155` (line 137 before the speed grade's select was added above it), a store-write pulse that loses its reset. It differs from the RTL only in the first edge of a clk_dsp reset, where a STORE_WRITE decoded in that cycle still reaches the store sequencer. reset_sync holds the reset for two more edges and the sequencer is in reset as well, so the RAM's chip and write enables stay at 0 and only its address and data pins change, for one cycle. Two tests were tried on the mutant netlist, and neither tells it apart, so neither is in the bench. STORE_WRITEs in each of the eight slots around the fall of rst_dsp_n, read back after the reset, return the same words with and without the mutant, and every output of every run matches the unmutated netlist in every cycle. Sign-off sets the mutant aside on its idle-pins rule in some runs and counts it as a survivor in others. The first draw's former survivor, `coef_store.sv:237` (the write-back grant inverted), ends a write-back one cycle early when the port is free. *Kalinite-DPD specification*, section Coefficient store sequencer, now gives the RTL's write-back timing, and test=learn catches the mutant with a STORE_WRITE to the set in the last cycle of a write-back with the port free.
- The one-tap slice has MEMORY_TAPS = 1, because two taps synthesize to 74,643 cells against the planned 50,000 (runs/r01_synth_memory_taps.rst), so its memory polynomial has no memory term. The two-tap derivative has one.
- Derivative: the capture clock gate's own clock pin is 41.3 um from the buffer that drives it on the tree builder's tree for macros and gates. post_cts.tcl keeps registers within 40 um of their leaf, and sign-off's sink table holds no clock gate, so neither measures the gate. The lock-up latch hangs on a branch net 33 um from its buffer by design (design review X5).
- Derivative: the tree builder clusters only nets with more sinks than a fixed count (155 and 54 sinks were not clustered, 275 and more were), so the registers of the capture gate's and the packet filter's nets sit on the leaves of plain H-trees, placed by post_cts.tcl's nearest-leaf rule rather than by clustering.
- Derivative: the repair stage reroutes every signal net beside a new cell (1,977 of 2,485 nets in run m03), which its own session does not time; their slack comes from sign-off's extraction of the repaired database. It mends shift hold with one buffer per 8 ps at the endpoint and checks the result only in its shift session. Three shaper endpoints stay at +28.2 to +29.5 ps of setup at SS, under the repair's 30 ps margin and over the +20 ps goal.
- Derivative: the repair sets the tree's non-default rules aside while it routes, which cleared the 58 clock-net spacing markers of run m02's repair; it is a router setting, not a traced cause. Clock nets keep their wires through the repair.
- Until commit 6bd8d60, `make setup-groups` took the first path that OpenSTA listed for each group, which was the set_max_delay group's, so on release runs r13 and m04 its input-port group read +680.5 ps from the scan ports while sign-off's worst path ran from stat_ready at +30.0 ps. The report now sorts by slack and fails when the groups miss the design's worst path; it has been run on the speed grade's placements and on its repaired database, where its worst group equals sign-off's +33.3 ps, and not again on the released products' databases, so runs/r13_release.rst and runs/m04_release.rst keep the old report.
- Speed grade: stat_data keeps release 1.0's select of stat_ready in RTL form, and synthesis puts three cells after stat_ready there; it is the worst stat_ready path (+53.8 ps placed in run g01, +159.6 ps at TT in the repaired database of run g04). Moving stat_data onto the kit-cell select changed the one-tap default netlist in both forms tried, so it was left as released.
- Speed grade: the late select changed ABC's mapping of the whole netlist, whose SLVT share rose from 20.6% to 31.6% of the synthesized cells without a setting changing; the share after the repair is 19.5% in run g04, under the 35% limit. ABC's speed script gives the same netlist at 800 ps as at 888.9 ps, so the synthesis period is no lever in this flow.
- Speed grade: in run g02 the clock-tree check read 349.8 ps of insertion at SS after the tree on placement parasitics, 0.2 ps under the limit, at a capture register that gets a clock buffer of its own; on the repaired database of run g04 it reads 309.5 ps, and sign-off's extracted latency is 283.8 ps. The derivative's nearest-leaf rules were not tried on the grade.
- Speed grade: the repair's detailed router stopped once on DRT-1231 in run g04 (`u_capture.lb_wdata_q[25]` SI, `u_learner.weight[362]` D in g02) and ended its second run with 381 markers of its own (98 in g02), which sign-off's router check, DRC and LVS do not find. `make PRODUCT=kalinite_dpd_40g trace-router-markers` found that at none of its 58 short and metal-spacing markers do both nets still have overlapping wire segments in the repaired database; vias, and the other 323 markers (200 of them recheck markers), were not traced.
- Speed grade: its mutant draw left `learner.sv:537` (one bit of the replicated sign stuck at 0 in saturate16's range test, which saturates every negative coefficient in range to 0x8000) surviving in run g04, because the bench's compressive loop gave only positive coefficients. test=learn now also learns through an inverted loopback, whose a1, a3 and a5 come out negative, and checks the written-back set exactly. In CI at commit 0654050 test=learn catches the mutant, and the grade's draw reads 30 of 30 and 20 of 20. The release runs r16 and g04 ran the bench before that phase. `packet_filter.sv:155` is the one-tap draw's survivor below.
- Speed grade: placement g01a, which shows the need for the late select, ran on four threads, so it is not the project's pinned run.
- The learn run checks that the cubic error of the loop falls to below 0.85 of its start; it measures 0.79 (-0.0418 to -0.0331), a thin margin.
- The checks of `make check-place` skip the unconstrained-endpoint check in shift mode, because OpenSTA passes no clock edge through a clock gate whose test enable is held at 1; sign-off times those registers itself.
- Setup at SS has 35.1 ps to spare in func mode after the ECO (run r16), on a path from the stat_ready port into `u_packet_filter.stream_words[0]` (`make setup-groups`). The gain register's buffer chain was flattened by the ECO, not by registering copies of the gain, which would change the RTL.
- Hold has 14.9 ps to spare at FF in both modes after the ECO (run r16), 4.9 ps above its own target. Flat timing of the slice at a chip was not run, so the 4 to 6 ps that flat timing has cost a block elsewhere is taken from that measurement and not from this design.
- The ECO's hold repair relies on a rule of its own for the endpoints that the resizer passes without a new cell on their path (its estimate of a changed net reads slower than the extraction): one BUFx2 for every 8 ps that the endpoint lacked. In run r12's first round the resizer alone left three SRAM inputs at +7.2 to +8.0 ps while reading them as repaired; the rule added 19 buffers at 18 endpoints in release run r13.
- The one-tap ECO's detailed router stops once with DRT-1231, a pin without an access point next to a new cell (`u_packet_filter.payload[28]` D in run r15, `u_coef_store.ram_address[5]` SI in r13), and the stage starts it again with that net routed afresh; in run r16 it did not stop and ended with 0 markers. Its own report ended with 64 markers in runs r13 and r15, which were sorted on r13 (49 spacing markers of clock nets under the tree's non-default rule, 11 between new buffers' nets and untouched M2 wires, one M4 short against VDD, 3 not sorted) and not on r15. The derivative's repair in run m05 ended the same way, on `u_predistorter.tributary[1].shaped7[5]` SI, with 201 markers, not traced. Sign-off's router check, which holds those nets to the LEF's spacing, finds none, and DRC and LVS pass.
- Each standalone SDC refers to one reference register per clock for all three corners, where sign-off picks one per corner; their timing differs from sign-off's by up to 3.9 ps on run r11's database and stays within the 5 ps that views-check allows. OpenSTA skips the clock gates' CLK to GCLK arc in shift mode with the platform's libraries, so a chip timer must be checked for that (doc/integration.rst).
- Three capture registers that lie far from their leaf buffers get a clock buffer of their own after the tree. They arrive about 17 ps after the rest of the clk_dsp tree and set the skew, 57.4 ps in run r16 (61.3 ps in r15, 55.2 ps in r13) against 40.4 ps in run r08, and the largest insertion delay.
- The rtl check pairs the reply queue and the learner's fetch_dest registers with the RTL only through the [[retimed]] entry, because synthesis merges their write ports into wide words and renames their bits; the registers that they feed rest on random cycles where the proof does not reach. In runs r11 and r13, 2 of 17,344 compare points (`u_learner.gain4_q[*][17]`) rest on 64 random runs of 20,000 cycles rather than a proof.
- The SRAMs have typical-only timing views, so every path that touches them is an estimate at SS and FF (sign-off derates them by 10%). The hold report lists the endpoints that rest on them.
- Hold at TT is taken from sign-off's slack check, which times each mode at TT on its own extraction; the hold report quotes it and the project keeps no separate TT timing script, since it would repeat that check.
- The abstract blocks every layer from M1 to M9 over the whole outline, so the chip cannot route across the slice, M8 and M9 included (doc/integration.rst).
- The scan-shift check is a zero-delay simulation; shift timing rests on sign-off's shift mode.
