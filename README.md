# Kalinite-DPD

Kalinite-DPD is one slice of an adaptive transmit predistortion array, in ASAP7 at 1.125 GHz. It takes two 10-bit samples per clock on the I and Q tributaries of one polarization, shapes them with a 4-tap FIR, predistorts them with a real odd-order memory polynomial and drives four 8-bit DAC codes every cycle without stalls. A capture unit records 2,048 samples per tributary of its output and of the receive-side loopback, and a learner fits new coefficients from that pair by indirect learning with a decimated LMS update. Configuration rides the sample stream, and replies leave on a 32-bit status port. The block is implemented flat as `kalinite_dpd`, with nine fakeram macros.

<img src="doc/images/routed.png" width="420" alt="routed kalinite_dpd, 170 x 115 um">

The picture is the routed database of run r08, 170 x 115 um, with the coefficient store at the north-west, the capture memories along the south edge and the signal routing on M2 to M7 (`scripts/layout_picture.tcl`).

## State

`signoff run signoff/kalinite_dpd.toml` gives **SIGNOFF PASS** on the routed database and GDS of run r08 (28 checks passed, five not applicable), and the project's own checks (`make checks`) all pass on it. The database was built by the committed flow at commit 672c344, from synthesis to GDS, with the RTL of commit c45127a; the sign-off configuration gained one [[retimed]] entry after that run (runs/r08_signoff.rst). `make signoff` then ran in one piece from a clean checkout of commit d565839 in 82 minutes (run r09): its final database equals run r08's byte for byte, sign-off gave SIGNOFF PASS again (29 checks passed, the record among them), and `make checks` and `make views views-check` passed. The design is flat, so there is no timing step across levels.

RTL freeze is declared at commit d565839: the RTL is that of commit c45127a, and no run called for a change to it (the worst setup path, the shaper's Booth rows into its carry-save tree, met at SS in runs r06 and r08). The outline is fixed at 170 x 115 um (die 19,550 um2, core 167.8 x 112.9 um), sized for 56% utilization from run r04's area after the tree and repair, with the width set by the south macro row. From here an RTL change needs a reason from a report, a review or a failing test.

| target | limit | measured | run |
|---|---|---|---|
| clk_dsp and clk_obs met in both modes, SS with OCV | setup and hold slack >= 0 | setup +6.4 ps (func, clk_dsp), +202.6 ps (shift); hold +29.3 / +16.0 ps | r08, sign-off |
| hold at FF, both modes | slack >= 0 | +10.5 ps (func), +7.6 ps (shift) | r08, sign-off |
| hold at TT, both modes | slack >= 0 | +18.4 ps (func), +10.4 ps (shift) | r08, sign-off |
| throughput | 4 codes per cycle | 4.0 (`bench_samples_per_cycle`) | r08, sign-off |
| latency, sample in to DAC out | at most 18 cycles | 16 (`bench_latency_cycles`) | r08, sign-off |
| SLVT share of cells | at most 35% | 13.4% (7,820 of 58,312) | r08, `make checks` |
| skew per domain | within 80 ps | 42.3 ps (sign-off); 40.4 ps per domain in both modes (`make checks`) | r08 |
| insertion delay, port through the mux, SS, both modes | at most 350 ps | 298.9 ps | r08, `make checks` |
| hold buffers | at most 8% of cell area | 3.67% (3,856 buffers, 281.1 um2) | r08, `make checks` |
| static IR drop per rail, SS | within 3% | 2.50% VDD, 2.55% VSS | r08, sign-off |
| utilization, cells, taps and macros over the core | 56% at RTL freeze | 56.2% | r08 |
| placed cells | about 50,000 | 58,312 with buffers and the tree (50,536 logic cells) | r08 |
| DRC, LVS, routing | no marker | 0 judged DRC markers, LVS clean, 0 router markers | r08, sign-off |
| coverage | 90% of lines and branches | 99.5% lines, 98.1% branches | r08, sign-off |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | r08, sign-off |
| gate-level simulation | every run, synthesized and final netlists | 11 of 11 runs on both | r08, sign-off |

What is closed: the specification and interface documents, the bit-exact model and its cases, the RTL of every unit at MEMORY_TAPS = 1, the self-checking testbench (11 runs), coverage and mutants in CI, constraints for both modes, the floorplan, power grid, pin placement, scan with 16 balanced chains, the clock trees, routing, GDS, every sign-off check, the project's own checks (`make checks`, each seen to fail on a bad input) and the hand-off views. Nothing is pending in signoff/. What stays open is listed under Known weaknesses.

## Tools

The project needs the sign-off command `signoff`, installed on the build machine, and OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and Python 3 with pytest. `signoff run signoff/kalinite_dpd.toml` is the sign-off; only its SIGNOFF PASS signs the design off.

## Use

| command | does |
|---|---|
| `make ci` | the test command: model tests, case check, the four-state check, `signoff --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, and `signoff --early` on the placed database |
| `make model` | the model's tests and the closed-loop learner run |
| `make bench` | `signoff --only lock,design,bench` |
| `make synth floorplan place` | the flow stages, into build/kalinite_dpd |
| `make check-place check-floorplan check-floorplan-selftest` | constraints, macros, supplies, floorplan and scan targets on the placed database |
| `make timing-place` | worst slack per clock at SS on the placed database |
| `make cts`, `make clock-tree` | the clock-tree stage, and skew and insertion per tree, mode and corner on its database |
| `make route final` | routing, fill, the final database and the GDS |
| `make signoff` | the flow from the sources to GDS, then `signoff run` in func and shift at SS, TT and FF, `make checks` and `make views` (82 minutes on this machine) |
| `make checks`, `make checks-selftest` | the project's own checks on the final database (scan shift through every chain, four-state run, utilization, skew and insertion per domain and mode, SLVT share, hold-buffer area), and each one on a bad input |
| `make views`, `make views-check` | the hand-off views in build/views (GDS, LEF, netlists, SPEF, Liberty at SS, TT and FF, SDC), read back and compared |

`.ci/run` installs what CI needs and calls `make ci`. It took 13 minutes in a clean checkout of commit d565839 with an empty HOME, its function and layout halves running side by side.

## Layout of the repository

| folder | holds |
|---|---|
| rtl/ | the SystemVerilog, one module per file |
| tb/ | the testbench and the SRAM models |
| model/ | the reference model, case generator, PA model and closed-loop run |
| tests/cases/ | vector cases written by model/gen_cases.py (generated, do not edit) |
| constraints/ | SDC for func, shift, the scan ports and the flow |
| flow/ | ORFS settings and the project's Tcl hooks |
| scripts/ | the project's own checks, the hand-off views and the layout picture |
| tests/scan_shift/, tests/four_state/ | the benches of the scan-shift and four-state checks, with kit-cell models |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the table of runs and the record of each run that decided something |

## Known weaknesses

- One mutant of the control draw survives the bench: `packet_filter.sv:137`, a store-write pulse that loses its reset. It differs from the RTL only in the first edge of a clk_dsp reset, where a STORE_WRITE decoded in that cycle still reaches the store sequencer. reset_sync holds the reset for two more edges and the sequencer is in reset as well, so the RAM's chip and write enables stay at 0 and only its address and data pins change, for one cycle. Two tests were tried on the mutant netlist, and neither tells it apart, so neither is in the bench. STORE_WRITEs in each of the eight slots around the fall of rst_dsp_n, read back after the reset, return the same words with and without the mutant, and every output of every run matches the unmutated netlist in every cycle. Sign-off sets the mutant aside on its idle-pins rule in some runs and counts it as a survivor in others. The first draw's former survivor, `coef_store.sv:237` (the write-back grant inverted), ends a write-back one cycle early when the port is free. *Kalinite-DPD specification*, section Coefficient store sequencer, now gives the RTL's write-back timing, and test=learn catches the mutant with a STORE_WRITE to the set in the last cycle of a write-back with the port free.
- MEMORY_TAPS is 1, because two taps synthesize to 74,643 cells against the planned 50,000 (runs/r01_synth_memory_taps.rst). The memory polynomial then has no memory term.
- The learn run checks that the cubic error of the loop falls to below 0.85 of its start; it measures 0.79 (-0.0418 to -0.0331), a thin margin.
- The checks of `make check-place` skip the unconstrained-endpoint check in shift mode, because OpenSTA passes no clock edge through a clock gate whose test enable is held at 1; sign-off times those registers itself.
- Setup at SS has 6.4 ps to spare in func mode (run r08). The worst paths run from the clk_dsp reset synchronizer and the input registers through the shaper's Booth rows and 7-level carry-save tree into `sum_rows`; a later change near the shaper can take that margin.
- Hold has 7.6 ps to spare at FF in shift mode, on scan-in ports into the first flops of chains.
- The rtl check pairs the reply queue and the learner's fetch_dest registers with the RTL only through the [[retimed]] entry, because synthesis merges their write ports into wide words and renames their bits; the registers that they feed rest on random cycles where the proof does not reach, and two compare points (`u_learner.gain4_q[*][17]`) rest on 20,000 random cycles.
- The SRAMs have typical-only timing views, so every path that touches them is an estimate at SS and FF (sign-off derates them by 10%).
- Hold at TT is taken from sign-off's slack check, which times each mode at TT on its own extraction; the project keeps no separate TT timing script, since it would repeat that check.
- The scan-shift check is a zero-delay simulation; shift timing rests on sign-off's shift mode.
