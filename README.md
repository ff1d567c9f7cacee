# Kalinite-DPD

Kalinite-DPD is one slice of an adaptive transmit predistortion array, in ASAP7 at 1.125 GHz. It takes two 10-bit samples per clock on the I and Q tributaries of one polarization, shapes them with a 4-tap FIR, predistorts them with a real odd-order memory polynomial and drives four 8-bit DAC codes every cycle without stalls. A capture unit records 2,048 samples per tributary of its output and of the receive-side loopback, and a learner fits new coefficients from that pair by indirect learning with a decimated LMS update. Configuration rides the sample stream, and replies leave on a 32-bit status port. The block is implemented flat as `kalinite_dpd`, with nine fakeram macros.

<img src="doc/images/routed.png" width="420" alt="routed kalinite_dpd, 170 x 115 um">

The picture is the routed database of release run r11, 170 x 115 um, with the coefficient store at the north-west, the capture memories along the south edge and the signal routing on M2 to M7 (`make picture`).

## Release 1.0

Release 1.0 is commit b6f828c. `make signoff` ran in one piece from a clean checkout of it with an empty build folder, in 79 minutes on eight threads (run r11, runs/r11_release.rst). `signoff run signoff/kalinite_dpd.toml --release` gave **SIGNOFF PASS** on its database and GDS in func and shift at SS, TT and FF, with nothing open: 29 checks passed, the record and the locked outline goal among them, and frozen, antenna, rebuilt, levels and faults were not applicable. In the same run the project's own checks (`make checks`), the setup report by startpoint group, the hand-off views and their read-back (`make views views-check`), the hold report and the generated tables of the integration notes all passed or were written. Later commits change only documents and records and add `make picture`.

The outline is the 170 x 115 um fixed at RTL freeze (die 19,550 um2, core 167.8 x 112.9 um). One RTL change was made after freeze, with run r08's worst setup path as its reason: the FIR taps are registered one cycle ahead of the swap strobe, so that neither the reset synchronizer nor the strobe drives the shaper through the tap multiplexer (design review C1, runs/r10_setup_margin.rst, `make formal`).

| target | limit | measured in run r11 | source |
|---|---|---|---|
| clk_dsp and clk_obs met in both modes, SS with OCV | setup and hold slack >= 0 | setup +11.9 ps (func), +203.1 ps (shift); hold +23.5 / +7.1 ps | sign-off |
| hold at FF, both modes | slack >= 0 | +6.8 ps (func), +5.2 ps (shift) | sign-off |
| hold at TT, both modes | slack >= 0 | +16.7 ps (func), +6.3 ps (shift) | sign-off, runs/hold_report.rst |
| throughput | 4 codes per cycle | 4.0 (`bench_samples_per_cycle`) | sign-off |
| latency, sample in to DAC out | at most 18 cycles | 16 (`bench_latency_cycles`) | sign-off |
| outline | at most 19,550 um2 | 19,550 um2 (170 x 115 um) | sign-off, goals |
| SLVT share of cells | at most 35% | 12.8% (7,105 of 55,644) | `make checks` |
| skew per domain | within 80 ps | 55.4 ps (sign-off and `make checks`) | both |
| insertion delay, port through the mux, SS, both modes | at most 350 ps | 316.2 ps | `make checks` |
| hold buffers | at most 8% of cell area | 3.56% (3,615 buffers, 263.5 um2) | `make checks`, runs/hold_report.rst |
| static IR drop per rail, SS | within 3% | 2.50% VDD, 2.55% VSS | sign-off |
| utilization, cells, taps and macros over the core | 56% at RTL freeze | 54.9% | `make checks` |
| placed cells | about 50,000 | 55,644 with buffers and the tree (49,087 logic cells) | sign-off |
| DRC, LVS, routing | no marker | 0 judged DRC markers, LVS clean, 0 router markers | sign-off |
| coverage | 90% of lines and branches | 99.5% lines, 98.3% branches | sign-off |
| mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | sign-off |
| gate-level simulation | every run, synthesized and final netlists | 11 of 11 runs on both | sign-off |
| power, workload run | none set | 74.3 mW (51.5 mW in the SRAMs) | sign-off |

What is closed: the specification and interface documents, the bit-exact model and its cases, the RTL of every unit at MEMORY_TAPS = 1, the self-checking testbench (11 runs, the capture run over eight clk_obs phases), coverage, mutants and the tap-register proof in CI, constraints for both modes, the floorplan, power grid, pin placement, scan with 16 balanced chains, the clock trees, routing, GDS, every sign-off check at the release bars, the project's own checks (each seen to fail on a bad input), the hand-off views, the hold report (runs/hold_report.rst) and the integration notes (doc/integration.rst). Nothing is pending in signoff/. What stays open is listed under Known weaknesses.

## Tools

The project needs the sign-off command `signoff`, installed on the build machine, and OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, SymbiYosys with Yices, Verilator, Icarus Verilog and Python 3 with pytest. `signoff run signoff/kalinite_dpd.toml` is the sign-off; only its SIGNOFF PASS signs the design off. The mode constraints source the sign-off tool's SDC procedures, so a chip team that reads them needs that file too (doc/integration.rst).

## Use

| command | does |
|---|---|
| `make ci` | the test command: model tests, case check, the four-state check, the tap-register proof, `signoff --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, and `signoff --early` on the placed database |
| `make model` | the model's tests and the closed-loop learner run |
| `make bench` | `signoff --only lock,design,bench` |
| `make formal`, `make formal-selftest` | the proof that no shadow FIR word is written on the edge after a swap issue, and the same proof on a sequencer that must fail it |
| `make synth floorplan place` | the flow stages, into build/kalinite_dpd |
| `make check-place check-floorplan check-floorplan-selftest` | constraints, macros, supplies, floorplan and scan targets on the placed database |
| `make timing-place` | worst slack per clock at SS on the placed database |
| `make cts`, `make clock-tree` | the clock-tree stage, and skew and insertion per tree, mode and corner on its database |
| `make route final` | routing, fill, the final database and the GDS |
| `make signoff REPORT_RUN=rNN` | the flow from the sources to GDS, then `signoff run --release` in func and shift at SS, TT and FF, `make checks`, `make setup-groups`, `make views views-check`, and the generated parts of the hold report and the integration notes (79 minutes on this machine) |
| `make checks`, `make checks-selftest` | the project's own checks on the final database (scan shift through every chain, four-state run, utilization, skew and insertion per domain and mode, SLVT share, hold-buffer area and its contributors), and each one on a bad input |
| `make setup-groups` | setup slack at SS by startpoint group, the reset's fanout and the worst paths into the shaper, on sign-off's parasitics |
| `make views`, `make views-check` | the hand-off views in build/views (GDS, LEF, netlists, SPEF, Liberty at SS, TT and FF, each in a session of its own, SDC), read back and compared |
| `make hold-report`, `make integration-tables`, `make reports-selftest` | the generated parts of runs/hold_report.rst and doc/integration.rst from a run's checks, views and sign-off folder, and each generator on a bad input |
| `make picture` | doc/images/routed.png from the final database |

`.ci/run` installs what CI needs and calls `make ci`. It took 14.5 minutes in a clean checkout of commit 4c009bd with an empty HOME and no other environment than PATH, its function and layout halves running side by side.

## Layout of the repository

| folder | holds |
|---|---|
| rtl/ | the SystemVerilog, one module per file |
| tb/ | the testbench and the SRAM models |
| model/ | the reference model, case generator, PA model and closed-loop run |
| formal/ | the SymbiYosys proof of the tap register's rule, with a store memory of free read data |
| tests/cases/ | vector cases written by model/gen_cases.py (generated, do not edit) |
| constraints/ | SDC for func, shift, the scan ports and the flow |
| flow/ | ORFS settings and the project's Tcl hooks |
| scripts/ | the project's own checks, the hand-off views and the layout picture |
| tests/scan_shift/, tests/four_state/ | the benches of the scan-shift and four-state checks, with kit-cell models |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the table of runs, the record of each run that decided something, the release run's hold report and runs/signoff.csv |

## Known weaknesses

- One mutant of the control draw survives the bench: `packet_filter.sv:137`, a store-write pulse that loses its reset. It differs from the RTL only in the first edge of a clk_dsp reset, where a STORE_WRITE decoded in that cycle still reaches the store sequencer. reset_sync holds the reset for two more edges and the sequencer is in reset as well, so the RAM's chip and write enables stay at 0 and only its address and data pins change, for one cycle. Two tests were tried on the mutant netlist, and neither tells it apart, so neither is in the bench. STORE_WRITEs in each of the eight slots around the fall of rst_dsp_n, read back after the reset, return the same words with and without the mutant, and every output of every run matches the unmutated netlist in every cycle. Sign-off sets the mutant aside on its idle-pins rule in some runs and counts it as a survivor in others. The first draw's former survivor, `coef_store.sv:237` (the write-back grant inverted), ends a write-back one cycle early when the port is free. *Kalinite-DPD specification*, section Coefficient store sequencer, now gives the RTL's write-back timing, and test=learn catches the mutant with a STORE_WRITE to the set in the last cycle of a write-back with the port free.
- MEMORY_TAPS is 1, because two taps synthesize to 74,643 cells against the planned 50,000 (runs/r01_synth_memory_taps.rst). The memory polynomial then has no memory term.
- The learn run checks that the cubic error of the loop falls to below 0.85 of its start; it measures 0.79 (-0.0418 to -0.0331), a thin margin.
- The checks of `make check-place` skip the unconstrained-endpoint check in shift mode, because OpenSTA passes no clock edge through a clock gate whose test enable is held at 1; sign-off times those registers itself.
- Setup at SS has 11.9 ps to spare in func mode (run r11). The worst path now starts at the gain register `bank.gain[7]`, which drives about 155 gain-row gates through three buffers (181 ps before the first gate); the shaper has 27.9 ps. Registering copies of the gain per row group would be the next step, and was not taken.
- Hold has 5.2 ps to spare at FF and 6.3 ps at TT in shift mode, on scan-in ports into the first flops of chains, and 6.8 ps at FF in func mode on an SRAM read address. This is thinner than run r08's 7.6 ps.
- Three capture registers that lie far from their leaf buffers get a clock buffer of their own after the tree. They arrive about 17 ps after the rest of the clk_dsp tree and set the skew, 55.4 ps against 40.4 ps in run r08, and the largest insertion delay, 316.2 ps.
- The rtl check pairs the reply queue and the learner's fetch_dest registers with the RTL only through the [[retimed]] entry, because synthesis merges their write ports into wide words and renames their bits; the registers that they feed rest on random cycles where the proof does not reach. In run r11, 2 of 17,344 compare points (`u_learner.gain4_q[*][17]`) rest on 64 random runs of 20,000 cycles rather than a proof.
- The SRAMs have typical-only timing views, so every path that touches them is an estimate at SS and FF (sign-off derates them by 10%). The hold report lists the endpoints that rest on them.
- Hold at TT is taken from sign-off's slack check, which times each mode at TT on its own extraction; the hold report quotes it and the project keeps no separate TT timing script, since it would repeat that check.
- The abstract blocks every layer from M1 to M9 over the whole outline, so the chip cannot route across the slice, M8 and M9 included (doc/integration.rst).
- The scan-shift check is a zero-delay simulation; shift timing rests on sign-off's shift mode.
