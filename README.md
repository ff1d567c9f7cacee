# Kalinite-DPD

Kalinite-DPD is one slice of an adaptive transmit predistortion array, in ASAP7 at 1.125 GHz. It takes two 10-bit samples per clock on the I and Q tributaries of one polarization, shapes them with a 4-tap FIR, predistorts them with a real odd-order memory polynomial and drives four 8-bit DAC codes every cycle without stalls. A capture unit records 2,048 samples per tributary of its output and of the receive-side loopback, and a learner fits new coefficients from that pair by indirect learning with a decimated LMS update. Configuration rides the sample stream, and replies leave on a 32-bit status port. The block is implemented flat as `kalinite_dpd`, with nine fakeram macros.

<img src="doc/images/placed.png" width="360" alt="placed kalinite_dpd, 170 x 125 um">

The picture is the placed database of run r03, 170 x 125 um, with the coefficient store at the north-west and the capture memories along the south edge (`scripts/layout_picture.tcl`).

## State

The design is **not signed off**. The RTL, testbench, model, constraints and the flow through detailed placement are in place, the clock-tree stage has run once (r04), and global routing once (r05, no overflow). Detailed routing was stopped in its second pass while converging, so there is no routed database, GDS or full sign-off run yet. The bench and mutant figures come from commit 6ac06f5 the placement figures from run r03 on commit e4c2933 and the clock-tree figures from run r04 on commit df837d0, all with the same RTL; see runs/runs.rst.

| target | limit | measured | run |
|---|---|---|---|
| clk_dsp setup at SS, placed, ideal clocks | WNS at least -44 ps (5% of 888.9 ps) | +8.3 ps | r03 |
| clk_obs setup at SS, placed, ideal clocks | WNS at least -89 ps | +644.3 ps | r03 |
| clk_dsp and clk_obs met in both modes, routed | slack >= 0 at SS and FF | not yet run | |
| throughput | 4 codes per cycle | 4.0 (`bench_samples_per_cycle`) | bench, 6ac06f5 |
| latency, sample in to DAC out | at most 18 cycles | 16 (`bench_latency_cycles`) | bench, 6ac06f5 |
| SLVT share of cells | at most 35% | 14.4% placed | r03 |
| placed cells | about 50,000 | 53,508 (2,682 taps besides) | r03 |
| utilization, cells, taps and macros over the core | 56% after tree and repair | 49.5% before the tree | r03 |
| skew per domain, insertion delay, SS, both modes | 80 ps, 350 ps | 37 ps, 348 ps (placement parasitics; shift mode is the worst) | r04 |
| hold buffers | at most 8% of cell area | 3.7% (3,847 buffers, 280 um2, after the tree) | r04 |
| hold at TT, both modes | met | not yet run | |
| static IR drop per rail | within 3% | not yet run | |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | function, 6ac06f5 |
| gate-level simulation, synthesized netlist | every run, random and all-ones starts | 11 of 11 runs | gatesim, 6ac06f5 |

What is closed: the specification and interface documents, the bit-exact model and its cases, the RTL of every unit at MEMORY_TAPS = 1, the self-checking testbench (11 runs, all passing), mutants, constraints for both modes, the floorplan, power grid, pin placement, scan insertion with 16 balanced chains and placement with timing met at SS. What is open: routing and everything after it (signoff/pending lists each sign-off check that waits for it), the final outline (fixed at RTL freeze), and the weaknesses listed below.

## Tools

The project needs the sign-off command `signoff`, installed on the build machine, and OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator and Python 3 with pytest. `signoff run signoff/kalinite_dpd.toml` is the sign-off; only its SIGNOFF PASS signs the design off.

## Use

| command | does |
|---|---|
| `make ci` | the test command: model tests, case check, `signoff --only lock,design,bench,mutants`, the flow through placement with its checks, and `signoff --early` on the placed database |
| `make model` | the model's tests and the closed-loop learner run |
| `make bench` | `signoff --only lock,design,bench` |
| `make synth floorplan place` | the flow stages, into build/kalinite_dpd |
| `make check-place check-floorplan check-floorplan-selftest` | constraints, macros, supplies, floorplan and scan targets on the placed database |
| `make timing-place` | worst slack per clock at SS on the placed database |
| `make cts`, `make clock-tree` | the clock-tree stage, and skew and insertion per tree, mode and corner on its database |

`.ci/run` installs what CI needs and calls `make ci`. The layout half takes about 40 minutes on 8 threads (39 minutes in a clean checkout of commit de7900a), so CI runs for about that long.

## Layout of the repository

| folder | holds |
|---|---|
| rtl/ | the SystemVerilog, one module per file |
| tb/ | the testbench and the SRAM models |
| model/ | the reference model, case generator, PA model and closed-loop run |
| tests/cases/ | vector cases written by model/gen_cases.py (generated, do not edit) |
| constraints/ | SDC for func, shift, the scan ports and the flow |
| flow/ | ORFS settings and the project's Tcl hooks |
| scripts/ | the project's own checks and the layout picture |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the table of runs and the record of each run that decided something |

## Known weaknesses

- Two mutants survive the bench: `coef_store.sv:237` (the write-back grant inverted, which only starts a write-back one cycle earlier; the specification leaves write-back timing free, so no test at the ports can see it) and `packet_filter.sv:137` (a store-write pulse that loses its reset, blocked by the sequencer's own reset; the prover did not finish).
- MEMORY_TAPS is 1, because two taps synthesize to 74,643 cells against the planned 50,000 (runs/r01_synth_memory_taps.rst). The memory polynomial then has no memory term.
- The learn run checks that the cubic error of the loop falls to below 0.85 of its start; it measures 0.79 (-0.0418 to -0.0331), a thin margin.
- The outline is 170 x 125 um (49.5% before the tree); its final height is set at RTL freeze from the area after the tree and repair.
- The checks of `make check-place` skip the unconstrained-endpoint check in shift mode, because OpenSTA passes no clock edge through a clock gate whose test enable is held at 1; sign-off times those registers itself.
