==========================
Kalinite-DPD design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and
had only the requirements and the plan. Each finding below was shown with a
failing case, and the plan was corrected as stated in its fix. A second review
of the plan then worked five more cases through it (S1 to S5). All five held
against the plan, and each was fixed in the specification before the RTL was
written.

A test named test=NAME is a run of the self-checking testbench. All eleven runs
(workload, swap, identity, datapath, replies, capture, reset_obs, reset_dsp,
learn, owners and resets) passed in the release sign-offs of runs r11 and r13,
on the RTL and on the synthesized and final netlists, which also caught 30 of
30 mutants and 19 of 20 control mutants. A flow run is named by its record in
the runs table, and routed figures come from sign-off on run r11's database
(extracted parasitics, 5% OCV) or from ``make checks`` on it, except where a
row names run r08, r10 or r13. The State column marks a finding as passed when
a run that exists covers it, and the Test or run column says where that run
covers less than the test that the finding asked for.


Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 23 30 12

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - State
   * - R1
     - With clk_obs edges 0.4 clk_dsp cycles after the even clk_dsp edges, one
       CAPTURE sent on an even or an odd slot shifted the two captures by 2
       samples against each other, and by 4 more when the synchronizer
       resolved late.
     - high
     - Free-running sample counters per domain. The output capture starts at a
       start count T held under the request, the loopback capture at T + DELAY,
       whose low two bits shift the write path.
     - test=capture: eight clk_obs phases, with clk_obs rising 0.23 + k/8
       of its period (k = 0 to 7, modulo one period) after a clk_dsp rising
       edge, so that no clk_obs edge comes within 0.02 of its period (about
       36 ps) of a clk_dsp edge. At the first phase rst_obs_n is held 10 µs after
       rst_dsp_n, and the loop delay steps through the four residues modulo 4
       with CAPTURE on both slot parities. Every later phase resets both
       domains, releases rst_obs_n about 40 cycles before rst_dsp_n (odd k)
       or rst_dsp_n about 25 cycles before rst_obs_n (even k), calibrates again
       and takes one aligned capture, so that each release order meets both
       slot parities. Every capture is found in the output history, all 2,048
       pairs match at the calibrated delay, and the start keeps its residue
       modulo 4 until a reset.
     - passed
   * - R2
     - At two taps the first new output uses x(n−1) shaped with the old taps,
       so a model written from the claim that no sample mixes two sets
       disagreed with the RTL at every swap.
     - medium
     - The swap boundary is defined by slot, with the pipeline history not
       recomputed, and the model follows it.
     - test=swap: three sets that differ from each other and from the
       identity set in every field, compared sample by sample with the
       model's vectors. At one tap the polynomial has no history, so the run
       checks the FIR's history on raw inputs only. The model's own tests
       check the boundary at one, two and three taps.
     - passed, FIR history only
   * - R3
     - LOAD 6 and SWAP one slot later. The load needs about 18 cycles of the
       single port, but the strobe copied the FIR taps after 2 cycles and the
       gains after 12, so a mixed set became active. Stream and learner
       writes met the port in no order.
     - high
     - One sequencer owns the port and the shadow bank, in the order stream,
       load, write-back. A swap waits for the load, and a load waits until the
       previous strobe has passed the last stage. A reset mid-load is defined.
     - test=swap: SWAP from −20 to +20 cycles around a LOAD, stream writes
       and reads that take port cycles from a load, and a write to the set
       being loaded refused. test=owners: loads while the learner writes back.
       test=resets: rst_dsp_n during a load with a swap waiting and during a
       fit with write-back requested. Every output matches one whole set. A
       reset inside the write-back itself is not aimed at.
     - passed
   * - R4
     - Set B loaded, then rst_dsp_n while idle. The shadow bank's clock gate
       was closed, so its synchronous reset saw no edge, and a SWAP right after
       reset installed B instead of the identity set.
     - high
     - Every clock gate enable is ORed with its domain's synchronized reset.
     - test=reset_dsp: reset while idle after a LOAD, SWAP in the first slot
       after reset, identity set expected and checked over 300 slots.
     - passed
   * - R5
     - With stat_ready low, more reads than the queue holds arrived on
       consecutive slots. Two replies vanished, and every later reply was
       paired with the wrong request. A register reply inside a readout
       shifted every later sample word.
     - high
     - Every reply has a header with type, tag, status and length, and replies
       never interleave. One 16-word queue, and a command whose reply does not
       fit is dropped whole and counted in DROPS.
     - test=replies: 19 reads with stat_ready low, of which 8 are answered
       and 11 dropped and counted, then a queue filled to its last word. A
       512-word readout under random stat_ready and one 5,000-cycle stall,
       with 16 reads issued while it streams and 4 after it. Every reply once
       and in order, the readout unbroken, DROPS right.
     - passed
   * - R6
     - A CAPTURE during a fit overwrote output words that the learner had not
       read and collided with its reads on the single-port macros. A readout
       overlapping a capture returned mixed data.
     - medium
     - Capture, learner and readout own the memories one at a time, and a
       conflicting command is refused with BUSY.
     - test=owners: CAPTURE, LEARN and READOUT during a capture, a readout
       and a fit are refused. The output capture is unchanged after the
       refusals, and the fit writes back the expected set.
     - passed
   * - R7
     - rst_obs_n for 8 clk_obs cycles at word 300 of 512. The clk_obs side
       restarted on the still-high request about 312 words late and
       acknowledged, and the learner fitted pairs 1,250 samples apart. After a
       one-cycle rst_dsp_n, a stale acknowledge completed the next request at
       once.
     - high
     - Each domain's reset state is synchronized into the other. The clk_dsp
       side aborts with ERRORS bit 0, which blocks the learner, and the
       clk_obs side aborts when the request falls. A new request waits for the
       acknowledge to fall and the other side to leave reset.
     - test=reset_obs: rst_obs_n for 8 clk_obs cycles at word 300, CAPTURE
       in the first slot after refused (BUSY or NOT_READY), ERRORS bit 0,
       capture valid 0, LEARN refused with NOT_READY and ERRORS bit 2, next
       capture aligned once DELAY is rewritten. test=reset_dsp: a one-cycle
       rst_dsp_n at word 300 and another as a capture completes, CAPTURE
       repeated from the first slot after, and the first accepted capture is
       a clean window.
     - passed
   * - R8
     - A 60 ps early SRAM clock tap is about 33 ps at FF, which leaves about
       12 ps against 50 ps macro hold and 10 ps uncertainty, so repair still
       buffered all SRAM inputs. At SS the same tap is about 104 ps and broke
       the 80 ps skew target.
     - high
     - SRAM clock pins stay balanced with the flops, and one hold buffer per
       SRAM input (about 70 µm²) is budgeted in the channels.
     - Run r11: the 13 SRAM clock pins hang on leaves of their register
       trees. Routed and extracted, skew at SS over every sink including them
       is at most 55.4 ps per domain (``make checks``), set by three capture
       registers with clock buffers of their own. Hold at FF in func mode is
       +6.8 ps over all endpoints, on an SRAM read address
       (``u_capture.g_bank[3].u_loopback_ram.u_ram``). The 3,615 hold buffers
       are 3.56% of cell area, 909 of them on paths into SRAM inputs.
     - passed
   * - R9
     - In shift, clk_scan reached the clk_obs sinks at about 265 ps and the
       clk_dsp sinks at about 385 ps, a skew of about 120 ps. Crossing paths
       became same-clock paths and missed hold by about 25 ps at FF at the
       synchronizer first stages.
     - high
     - The clk_obs tree is padded to the clk_dsp tree's insertion within
       20 ps at SS and FF, with matched clk_scan feeds to both muxes and
       insertion counted through the mux. Crossing paths get ordinary hold
       repair, with no exception.
     - Run r11, routed and extracted (``make checks``): in shift the two
       trees' means are within 20 ps at SS and FF (−1.5 and +4.0 ps), skew
       is at most 55.3 ps and insertion at most 315.7 ps from the port
       through the mux. Run r06 missed the match by 1.9 ps (+21.9 ps at SS)
       with six pads, and r08 and r11 stop one pad earlier. Sign-off hold in
       shift, with no exception on the crossings: +7.1 ps at SS, +6.3 ps at
       TT, +5.2 ps at FF.
     - passed
   * - R10
     - 888.9 − 26.7 uncertainty − 88 clock-to-output − 21 setup, then the 5%
       derate and 20 ps of skew leave about 690 ps, so a stage filled to
       740 ps missed setup by 23 to 68 ps.
     - high
     - 680 ps of LVT and RVT logic per stage, SLVT kept for repair, and the
       two spare cycles used where a stage cannot fit.
     - Run r11 sign-off: clk_dsp setup met at SS with +11.9 ps, the worst
       path being the gain register's fanout into the gain rows, the shaper
       at +27.9 ps, and 12.8% SLVT cells. Run r08 met with +6.4 ps through
       the tap multiplexer (review C1). Placement (r02) had +26.6 ps with
       ideal clocks.
     - passed, 11.9 ps to spare
   * - R11
     - Registering all 17 rows of a 16 × 16 product left the second stage
       with 6 compressor levels and a 32-bit carry-propagate add (830 to
       910 ps) and added 2,100 to 4,200 flops.
     - high
     - The first stage reduces products and addend to two rows, and only those
       two rows are registered.
     - Run r11 sign-off: every stage meets setup at SS, with at least
       +11.9 ps, with 5,350 scan flops in the design. The learner's
       multiply-add stages are not among the worst paths.
     - passed
   * - R12
     - 100.3 µm of macros and four 12 µm channels need 148 to 154 µm against
       an outline of 155 µm, and a rescale for area at 10% less cell area
       gave 145 µm.
     - medium
     - The width is set by the macro row (at least 160 µm, 170 µm as built)
       and the height by area.
     - Placement runs r02 (170 × 145 µm) and r03 (170 × 125 µm), and the
       routed runs r06, r08, r10 and r11 at the frozen 170 × 115 µm: four channels of
       13.9 µm, no global-route overflow and no router marker.
     - passed
   * - R13
     - The macros' fixed 17 mW draw more current at 0.63 V while 3% falls from
       21.0 to 18.9 mV, so a 2.5% pass at TT is 3.1% at SS.
     - medium
     - The locked limits set the power corner to SS with 3% per rail. A share
       for the chip grid is not taken, because the 3% is the slice's own at
       its pins, and the integration notes state that the chip grid's drop
       comes on top.
     - Run r11 sign-off, static IR at SS with the stated SRAM power and the
       SRAMs' Liberty power: 2.50% on VDD and 2.55% on VSS.
     - passed
   * - R14
     - SDFHx1 at FF gives about 32 ps clock-to-output into SI against 4 to 6 ps
       hold and 10 ps uncertainty, so hops with a later capture clock need
       buffers. Half of 7,000 hops is about 255 µm².
     - medium
     - Chains are stitched in placement order, hop hold is counted in the
       hold-buffer budget, and the chain order is revisited after the tree if
       the count is high.
     - Run r11: hold repair at SS and FF covered the shift hops, and
       sign-off hold in shift is +5.2 ps at FF and +6.3 ps at TT. All 3,615
       hold buffers, hops and SRAM inputs together, are 263.5 µm² (3.56% of
       cell area, ``make checks``), against the 8% budget. 2,042 of them sit
       on shift hops inside one tree and none between the trees
       (runs/hold_report.rst).
     - passed


Second review of the plan
=========================

.. list-table::
   :header-rows: 1
   :widths: 4 26 10 24 26 10

   * - ID
     - Case
     - Held against the plan
     - What the specification now says
     - Test
     - State
   * - S1
     - Each sample counter was cleared only by its own reset. Releasing
       rst_obs_n 10 µs after rst_dsp_n leaves the loopback counter 22,500
       samples behind, so the two 2,048-sample captures share nothing and
       correlation finds no peak. In the other order the loopback counter has
       passed the start and the capture holds the memories until it wraps. An
       idle reset of one domain voids the calibrated delay without an error.
     - Yes. Nothing related the two counters.
     - After every reset, once both domains run, cnt_obs is loaded from
       cnt_dsp through one handshake (STATUS bit 6). Any reset clears STATUS
       bits 6 and 7, CAPTURE is refused with NOT_READY until the counters are
       synchronized, and writing DELAY sets bit 7 again.
     - test=capture: rst_obs_n released 10 µs after rst_dsp_n, CAPTURE and
       LEARN refused with NOT_READY meanwhile, calibration invalid until
       DELAY is written. Two idle clk_obs resets clear calibration valid
       again. The opposite order is run only with short rst_dsp_n pulses
       (test=reset_dsp, test=resets), and the idle reset is in test=capture,
       not test=reset_obs.
     - passed, one order at 10 µs
   * - S2
     - The output capture holds codes taken after the gain g, so the learner
       fits g times the chain, and the predistorter applies g again to what
       it loads. With g = 0.5 and a modulator y − 0.2y³ the cubic error grows
       from −0.025x³ to 0.075x³, and further passes repeat the fit. A model
       written from the plan has the same fault.
     - Yes. The plan's learner fitted the chain alone.
     - The write-back multiplies a3 by g² and a5 by g⁴ with the destination
       set's gains, and the unscaled weights stay in the learner.
     - test=learn: one pass of the closed loop through a cubic modulator
       model in the bench (y = 0.5x − 0.025x³) with gains of 0.5, the
       gain-scaled write-back checked word for word, and the loop's cubic to
       linear ratio below 0.85 of its start. model/closed_loop.py runs seven
       passes in the model at two taps: the cubic term falls below a quarter
       with the scaling and grows without it.
     - passed
   * - S3
     - The learner had written three of six words of its result to set 3 when
       LOAD 3 arrived. The load had priority, read three new and three old
       words, and the next swap drove a polynomial that nobody produced,
       without an error.
     - Yes. Only a write-back waited for a load, not the reverse.
     - A load of a set whose write-back has begun waits for its last word, so
       a load returns the whole old or the whole new set. Stream writes to a
       set being loaded or written back are refused with SET_IN_USE.
     - test=owners: LOAD of the set being written back, repeated through a
       fit (117 loads in the passing run), each returning the whole old or
       the whole new set, and STORE_WRITE to the loading set refused with
       SET_IN_USE. test=learn: STORE_WRITE to the destination set refused
       with SET_IN_USE in one stretch during the write-back and accepted
       before and after it.
     - passed
   * - S4
     - With set A in the shadow bank the host sent SWAP, LOAD B and SWAP on
       consecutive slots. The load waited for the first strobe, the second
       swap saw no load in progress and activated A again, and B stayed in
       the shadow bank.
     - Yes. A swap waited only for a load in progress.
     - A swap waits for every load received before it, started or not. One
       load and one swap may wait, and a further one is refused with BUSY.
       B is active from the 32nd slot after the first swap.
     - test=swap: SWAP, LOAD and SWAP on consecutive slots, then three LOADs
       and two SWAPs on consecutive slots, where the third LOAD and the second
       SWAP find the waiting place full. Codes and replies match the model's
       vectors slot by slot.
     - passed
   * - S5
     - cnt_dsp advances by 2 samples a cycle and cnt_obs by 4, so a start
       count T could be 2 modulo 4. With DELAY 8 and T = 102 the target 110
       never equals the loopback counter, so an equality compare hangs and a
       greater-or-equal compare starts 2 samples late. A calibrated delay
       then held for only about half the captures.
     - Yes. The plan fixed neither T modulo 4 nor the source of the shift.
     - T = (cnt_dsp + 128) & ~3. The loopback capture starts at the word that
       contains T + DELAY and shifts by (T + DELAY) & 3, which is DELAY & 3.
     - test=capture: DELAY stepped through all four residues with CAPTURE
       on both command parities at the first clk_obs phase, then one
       calibrated capture at each of seven more phases. Every capture
       completes, aligned at the calibrated delay, with its start on one
       residue modulo 4. The run takes one capture per residue, not many.
     - passed, one capture per residue


Changes after RTL freeze
========================

One change to the architecture was made after RTL freeze, and its case was
worked through the same way before the RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 4 26 10 24 26 10

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
     - State
   * - C1
     - Run r08's worst setup path at SS, +6.4 ps, runs from the clk_dsp
       reset synchronizer through the OR of reset and swap strobe into the
       select of the 96-bit FIR tap multiplexer, and on into the shaper. 209
       of its 753 ps lie before the shaper's first gate, and the strobe alone
       reaches the shaper with 13.1 ps to spare. A derate that the chip adds
       breaks this path first.
     - medium
     - The bank loads the taps from the shadow bank on the edge that ends the
       swap start cycle and in reset cycles, so the shaper reads them from a
       register. The taps in use are the same in every cycle outside reset,
       because a swap starts only while no load is active and so no shadow
       FIR word is written on that edge.
     - ``make formal`` proves the rule on the sequencer, and its selftest (a
       sequencer that may swap during a load) fails. test=swap and
       test=identity check the swap slot by slot against the model, and
       test=resets the output after reset. Run r10: setup +12.8 ps, the
       shaper +33.1 ps (runs/r10_setup_margin.rst).
     - passed

Release 1.1 timing ECO
======================

Release 1.0 was signed off with thin margins for a slice that the chip places
32 times and times flat. Four findings on it were worked through the same way
and fixed by a timing ECO on the routed database of release 1.0, which
changes no RTL and relaxes no target (specification, section Hold budget).
Release run r13 rebuilt the base database and the ECO from a clean checkout
and signed both off.

.. list-table::
   :header-rows: 1
   :widths: 4 26 10 24 26 10

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
     - State
   * - E1
     - Hold at release 1.0 is +5.2 ps at FF and +6.3 ps at TT in shift mode,
       on scan_in ports into the first flop of a chain, and +6.8 ps at FF in
       func mode on a loopback RAM's read address, whose view is typical
       only. Flat timing at a top reads hold inside a block 4 to 6 ps worse
       than the block alone, so these paths can fail at the chip.
     - high
     - The ECO adds hold buffers on every endpoint under 15 ps at SS, TT or
       FF on sign-off's extraction, and BUFx2 cells at the pins of those
       that the resizer's estimate passed with no new cell on their path.
       The ECO's sign-off configuration holds hold at TT and FF in both
       modes to at least +10 ps as goals.
     - Run r13 (``make release``): hold at TT +22.6 ps in both modes and at
       FF +12.6 ps in both modes, the loopback RAM's read address among the
       mended endpoints. The hold buffers take 3.77% of the standard-cell
       area (``make checks``). Flat timing of 32 copies at a chip was not
       run, so the 4 to 6 ps rests on the measurement that the
       specification cites.
     - passed
   * - E2
     - Setup at SS in func mode is +11.9 ps. The worst path starts at the
       gain register bank.gain[7], whose output reaches about 155 gates
       through three buffers in series, so 181 ps pass before the first
       gate. A derate that the chip adds breaks this path first.
     - medium
     - The ECO moves the second and third buffer of that chain onto the
       register's own output, sizes the register from SDFHx1 to SDFHx3 and
       takes the three buffers to SLVT. It then sizes and swaps the
       remaining paths under 30 ps at SS within their footprints, and keeps
       the hold buffers off paths under that margin. Goals: setup at SS at
       least +20 ps in func, and no worse than release 1.0's +203.1 ps in
       shift.
     - Run r13: setup at SS +31.5 ps in func (now stat_ready into
       u_packet_filter.stream_words[0]) and +207.7 ps in shift. SLVT is 12.7%
       of the cells.
     - passed
   * - E3
     - The flow has no ECO stage, although the deliverables list ECO
       scripts, so a late timing fix would mean a new run from synthesis
       and a new database to sign off in full.
     - medium
     - ``make eco`` (flow/eco.tcl, flow/eco_route.tcl) edits the routed
       database with only new and resized cells placed and only touched
       nets rerouted, and writes the eco variant's database and GDS.
       signoff/kalinite_dpd_eco.toml signs it off with a [frozen] table
       against the base database that keeps the ports, pins, pin order,
       outline, clock tree, logic and placement.
     - Run r13: the ECO's sign-off gave SIGNOFF PASS at the release bars
       with the frozen table passing (218 cells added, 6 resized, none
       moved, 481 nets rerouted), and the base configuration passed on the
       base database in the same run.
     - passed
   * - E4
     - The mode SDCs source the sign-off tool's SDC procedures from its
       install path, so the chip team cannot read the constraints that
       ``make views`` hands over.
     - medium
     - ``make views`` writes one standalone SDC per mode
       (scripts/write_mode_sdc.tcl) with every port budget resolved to its
       reference register on the final database.
     - Run r13: ``make views-check`` read both files into OpenSTA without
       the sign-off tool and timed the ECO database at SS and FF within
       5 ps of sign-off. Its selftest, a func file with a shorter clk_dsp
       period, fails. No timer other than OpenSTA read them.
     - passed

Two-tap derivative
==================

The derivative ``kalinite_dpd_mt2`` builds the same RTL at MEMORY_TAPS = 2 on
an outline of its own, beside the released one-tap slice. Its plan was
reviewed once before design work, by a reviewer who had no part in it, and
four findings (D1 to D4) came out. Rows X1 to X7 are decisions taken while
building the derivative that a reviewer would question. Run m01 is its first
synthesis and placement, run m02 its first full pass, run m03 its closure
pass on the outline at freeze and run m04 its release run
(*Two-tap derivative: first synthesis and placement*, *Two-tap derivative:
first full pass*, *Two-tap derivative: closure on 170 x 138.24 um*,
*Release 1.2*).

.. list-table::
   :header-rows: 1
   :widths: 4 26 10 24 26 10

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
     - State
   * - D1
     - A flow change made for the derivative in a shared hook, such as the
       handling of far registers at the tree's clustering, changes the
       one-tap base database, so make no longer rebuilds release 1.0 and
       release 1.1's ECO starts from another database. Protecting only the
       synthesized netlist misses this.
     - high
     - The derivative's flow differences sit in flow/kalinite_dpd_mt2.mk
       and in variables that only it sets (KALINITE_FAR_CLOCK_BUFFERS,
       its CTS_ARGS, its outline); the Makefile selects it with
       PRODUCT=kalinite_dpd_mt2, and every default is the one-tap
       slice's. The one-tap RTL files are unchanged.
     - CI runs ``make netlist-check``, which compares the one-tap netlist
       with release 1.1's figure, and its selftest. At commit 3b98c4c a
       clean clone rebuilt the one-tap base flow with the changed hooks:
       1_synth.odb, 3_place.odb and 4_cts.odb have release run r13's MD5
       sums, and its route and final stages gave 6_final.odb with
       release 1.0's MD5 sum 9ce058ffe91c659c3f22ebce7deab9cc. At release
       1.2's commit df84262, with the derivative's tree and repair changes
       in the shared hooks, run r14 rebuilt release 1.1 from a clean
       checkout beside release run m04: base 6_final.odb
       9ce058ffe91c659c3f22ebce7deab9cc and ECO 6_final.odb
       ea5b22193ec5ae18d6ac44ae20a263e1, release 1.0's and 1.1's, with
       SIGNOFF PASS of both configurations at the release bars.
     - passed
   * - D2
     - The flow's repair reads placement and global-route estimates and
       left the one-tap slice at +5.2 ps hold and +11.9 ps setup after
       routing; only the ECO on sign-off's extraction reached the hand-off
       margins. At two taps there are more flops, shift hops and
       coefficient fanout, and the locked limits carry no goal on these
       margins.
     - high
     - The derivative's flow has a post-route repair stage, ``make
       PRODUCT=kalinite_dpd_mt2 eco``, which runs flow/eco.tcl and
       flow/eco_route.tcl on sign-off's SS, TT and FF extraction of its
       routed database. signoff/kalinite_dpd_mt2.toml carries the margins
       as goals: hold at least +10 ps at TT and FF in both modes, setup at
       SS at least +20 ps in func.
     - Run m02: the routed database missed the hold goals at FF (+8.7 ps
       in func, +4.2 ps in shift, SIGNOFF FAIL on the goals alone). The
       repair added 303 hold buffers and rerouted 601 nets, and
       ``signoff run signoff/kalinite_dpd_mt2.toml -D variant=eco`` gave
       SIGNOFF PASS with all ten goals: hold +20.6 ps at TT and +13.8 ps at
       FF in both modes, setup +30.3 ps at SS in func. The hold buffers
       take 3.37% of the standard-cell area (``make checks``).
     - passed
   * - D3
     - Insertion delay grows with the reach from the clock muxes at the
       middle of the die to its farthest corner; a 200 x 125 um outline
       adds about 35 um of reach and lands near the 350 ps limit with 25%
       more sinks.
     - medium
     - The width stays at the 170 um that the south macro row sets, and
       the extra area goes into height. A trial tree on the candidate
       outline was measured before it was fixed.
     - Run m02's tree on 170 x 140.4 um, placement parasitics, clock wires
       on M5 (``make PRODUCT=kalinite_dpd_mt2 clock-tree`` on 4_cts.odb):
       skew 42.6 ps for clk_dsp and 29.3 ps for clk_obs, insertion up to
       341.3 ps at SS in shift at an SRAM clock pin (u_capture_ram of bank
       0), 329.8 ps in func; the one-tap slice's tree read 345.1 ps by the
       same script at the same stage. Routed and repaired (``make checks``): skew 40.8 ps per tree,
       insertion at most 319.8 ps at SS; sign-off's clock latency figure
       306.1 ps.
     - passed
   * - D4
     - The one-tap slice's CI takes 15.0 minutes with its two halves side
       by side; the derivative's bench, mutants and a larger placement add
       15 to 20 minutes if run after it.
     - medium
     - ``make ci`` runs four halves side by side: each product's function
       checks and its flow through placement with the floorplan, scan and
       early sign-off checks. The one-tap netlist comparison runs in the
       one-tap layout half.
     - ``.ci/run`` in a clean checkout of commit 8e62d5d with an empty HOME
       passed in 19.2 minutes with all four halves, against the 20-minute
       aim, and at commit 8cff2f9, on the 504-row outline, in 12.5 minutes
       (README).
     - passed
   * - X1
     - The derivative's top could be a wrapper that instantiates
       kalinite_dpd with MEMORY_TAPS = 2, but every instance name would
       then gain a prefix, and each hook, constraint, sign-off entry and
       check that names an instance would need a second form.
     - decision
     - rtl/mt2/kalinite_dpd_mt2.sv is written by scripts/write_mt2_top.sh
       from the one-tap top, with only the module's name and the
       MEMORY_TAPS default changed, and is committed as generated.
     - CI's ``make mt2-top-check`` compares it with its generator's output;
       its selftest writes a top from a changed one-tap top and sees the
       comparison fail.
     - passed
   * - X2
     - The two-tap testbench must run all eleven tests through the
       derivative's top while the one-tap testbench stays as released, and
       a second hand-kept copy of it would drift.
     - decision
     - scripts/write_mt2_bench.py derives tb/mt2/kalinite_dpd_mt2_tb.sv
       from the one-tap testbench with anchored edits: the top, the case
       folder, the swap boundary's history sample and a learn phase on a
       loopback with memory.
     - CI's ``make mt2-bench-check`` compares it with the generator's
       output. ``make mt2-bench-selftest`` shows the history, memory-tap
       learning and memory-tap application checks fail on faults in the
       testbench's reference. ``make mt2-function``: all eleven runs pass,
       coverage 99.54% of lines and 98.31% of branches, mutants 30 of 30
       and 20 of 20.
     - passed
   * - X3
     - The plan expected about 80,000 placed cells and a 170 x 145 um
       outline. The derivative synthesized to 73,438 cells and 9,147 um2,
       so that outline would end near 53%, not 56%.
     - decision
     - Run m02 sized the outline from run m01's placed area and the one-tap
       slice's growth: 170 x 140.4 um, 512 rows, which measured 55.2% routed
       and repaired. The outline at freeze is the same area on 504 rows,
       170 x 138.24 um, and the locked limits bound the die at 23,501 um2.
     - Run m03 on 170 x 138.24 um: 56.0% of the core routed and repaired by
       the project's check (sign-off 56.05%), die 23,500.8 um2, SIGNOFF
       PASS with every goal. Release run m04 rebuilt the same database
       and passed at the release bars.
     - closed
   * - X4
     - The plan expected the tap sum at stage 13 and the doubled
       coefficient fanout to need RTL changes for timing at two taps.
     - decision
     - No RTL change was made for timing. Placed timing at SS in func, with
       scan flops, clock gates, OCV and uncertainty, was within 5% of the
       clk_dsp period without one, and its worst path is the reply path
       that the one-tap slice shares.
     - Run m01: clk_dsp -14.6 ps on 170 x 145 um; run m02: +2.4 ps on
       170 x 140.4 um, clk_obs +757.4 ps. Routed: setup at SS +30.3 ps in func after the repair, on the
       same reply path.
     - passed
   * - X5
     - The one-tap flow gives each register more than 40 um from its leaf
       buffer a clock buffer of its own after the tree. The derivative is
       to handle such registers at the tree's clustering. In run m02 the
       builder did not cluster the capture clock gate's net (155 sinks,
       under the count at which it clusters), four registers stayed more
       than 40 um from their leaf, up to 71.9 um, and
       ``u_capture.lb_ren_q[0]`` hung on a branch net. With the lock-up
       latch, whose falling edge came 33 ps after the latest rising edge,
       it set sign-off's skew at 76.0 ps, and its clock slew was 56.2 ps at
       TT against 60.
     - high
     - post_cts.tcl, for the derivative: each register on a branch net or
       over 30 um from its leaf moves to the nearest leaf net of its tree,
       a register with no leaf within 40 um gets a leaf buffer of its own
       fed like the nearest leaf, and the lock-up latch is clocked one
       buffer earlier. Clustering the gate's registers ahead of the tree
       was tried first and dropped: the builder balanced the whole tree to
       the deeper branch, and insertion reached 357.7 ps.
     - Run m03: 17 registers moved and one given its own leaf buffer, none
       left more than 40 um from its leaf. On 4_cts.odb: skew 45.5 ps per
       tree, insertion at most 331.1 ps at SS. Repaired and signed off:
       sign-off's clock skew 37.4 ps (goal at most 60 ps), clock slew 43.0
       ps at TT (goal at most 54 ps) and 46.6 ps at SS, clock latency 295.4
       ps; ``make checks``: 43.3 ps per tree, insertion at most 305.6 ps.
     - closed
   * - X6
     - The repair timed func and shift in one session with the flow SDC,
       which leaves scan_en and scan_mode free. In run m02 it reported a
       shift hop into ``u_capture.dac_prev_q[6]`` SI at -3.1 ps, through
       the lock-up latch borrowing from a late input, which sign-off does
       not time, and its slack figures differed from sign-off's by up to
       9 ps.
     - medium
     - The derivative's repair times func with the func and scan SDCs in its
       own session and shift with the shift and scan SDCs in separate
       sessions on a copy of the database (this OpenSTA stops with ORD-2018
       when two modes with reference-pin input delays share a session), and
       mends shift hold at the endpoints. The ICG clock arcs' conditions are
       dropped in a run-time copy of the sequential libraries, as sign-off
       drops them, so registers behind a clock gate are timed in shift.
     - Run m03: the repair's slack before its edits was within 1.3 ps of
       sign-off's in each mode at SS, TT and FF (hold at FF in shift 6.9
       against 6.2 ps), it timed no hop through the lock-up latch, and it
       found three setup endpoints under its 30 ps margin, all real shaper
       paths. The repaired database met every hold goal (+19.3 ps at TT, +13.1
       ps at FF, both modes).
     - passed
   * - X7
     - The repair's detailed router left 84 markers in run m02 (58 of them
       spacing between clock nets with the tree's non-default rule and the
       rails on M1 and M2, 21 shorts and end-of-line rules between new
       buffers' nets and untouched M2 wires over their pins) and stopped
       once with DRT-1231 on an untouched pin 12 um from the nearest new
       cell. Sign-off's DRC judged none of them. The one-tap ECO's 64
       markers fall into the same classes.
     - medium
     - The derivative's repair sets the tree's non-default rules aside while
       routing, and destroys the wires of every signal net with a pin
       within four sites and a row of a new or resized cell, or with M1 to
       M3 wiring there, so the router can move them. The retry on DRT-1231
       stays. The one-tap ECO is unchanged.
     - Run m03: 2,485 nets rerouted, of which 1,977 were neighbours;
       detailed routing ran once with no DRT-1231 stop and left 0 markers,
       and sign-off's routing, DRC and LVS checks passed.
     - passed

Speed grade at 40 GS/s
======================

The speed grade ``kalinite_dpd_40g`` builds the one-tap slice at clk_dsp
1.25 GHz and clk_obs 625 MHz in the released outline, beside releases 1.1 and
1.2. Its plan was reviewed once before design work, by a reviewer who had no
part in it, and four findings (G1 to G4) came out. The reviewer recomputed the
budgets and worked the limits and the mode changes through it. Run g01 is the
grade's first synthesis and placement and run g02 its first full pass.

.. list-table::
   :header-rows: 1
   :widths: 4 26 10 24 26 10

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
     - State
   * - G1
     - The first plan cut every port delay by 0.9 (dac_* 396 ps), which
       leaves the slice 380 ps. The grade's routes to the DAC interface are
       the one-tap slice's, and their delay does not shrink with the clock,
       so the chip still needs 440 ps and the path comes to 380 + 440 + 24
       = 844 ps against 800 ps. The deficit would only move into the chip. A further step of the
       finding, that 350 ps of insertion leaves no room for a 336 ps
       output path, does not hold, because the port budgets count from the
       mean clock arrival at the port registers.
     - high
     - The grade keeps the one-tap slice's port delays (360, 440, 400 and
       900 ps, scan 400 ps), and the slice takes the whole cut. stat_ready
       now has 376 ps to its registers, where run r13 used about 431 ps,
       so the reply queue computes both next states ahead and stat_ready
       selects between them in the last logic level (packet_filter's
       READY_SELECT_LAST, set only in the grade's generated top).
     - Sign-off's port budgets and setup slack in func at SS on the grade's
       routed database, and test=replies of the locked testbench, whose
       reads run with random stat_ready. ``make g40-equiv`` proves the late
       select cycle-exact against READY_SELECT_LAST = 0. Run g01: stat_ready
       to stream_words[1] at −29.5 ps placed with the RTL as released, and
       the worst stat_ready path at +53.8 ps (into stat_data, whose select
       stays in RTL form) with the late select; the locked bench passed all
       eleven runs on the grade's top. Run g02: sign-off's port budgets and the setup goal pass on the routed and the repaired database, and stat_ready's worst path has +152.0 ps at TT and is not the worst at SS.
     - passed
   * - G2
     - The first plan gave a stage 610 ps of logic, 0.9 of the released
       680 ps. Clock-to-output, setup and the OCV of the clock paths (about
       148 ps) do not shrink with the period, so such a stage takes
       640.5 + 148 + 24 = 812.5 ps, a slack of −12.5 ps and 32.5 ps short
       of the +20 ps margin.
     - medium
     - The stage budget is (800 − 24 − 20 − 148) / 1.05, about 580 ps
       (specification, section Speed grade at 40 GS/s). Run r13's worst
       stages, about 650 ps, must get at least 11% faster, and that figure
       is the minimum with no margin in it.
     - Placed timing at SS with scan flops, clock gates, OCV and
       uncertainty on the grade's first placement, by startpoint group
       (``make setup-groups`` on the placed database), and sign-off's setup
       goal at SS in func. Run g01: −33.6 ps in the shaper with the RTL as
       released, +8.8 ps with the late select (every group in
       runs/g01_40g_synth_place.rst). Run g02: setup at SS in func +26.0 ps routed and +33.3 ps repaired, against +20 ps.
     - passed
   * - G3
     - The core is 18,942 µm², and run r13 uses 10,410 µm² of it (55.0%).
       The first plan read its estimate of 60,000 cells against 50,000,
       which adds 10,000 cells and lands at 57.3% to 58.8% by cell type,
       above its own cap of 57%. Hold buffers grown to the allowed 8% would
       alone reach 56.8%.
     - medium
     - The estimate starts from run r13's 55,862 placed cells. About 2,000
       more buffers and 150 µm² of sizing give about 58,000 cells and
       56.5%, since SLVT swaps keep the footprint. Utilization is a result
       in the fixed outline and is reported at every stage. Above 57.5%
       the cause is found and recovered before freeze.
     - The project's utilization check at placement, after the clock tree
       and on the grade's routed database: 53.0% placed and 55.1% after the
       tree in runs g01 and g02., 55.3% routed.
     - passed
   * - G4
     - The plan added the grade's function and layout halves to the four
       CI streams that already share the cores. At the one-tap slice's
       15 minutes alone, six streams take 22.5 to 30 minutes against the
       20-minute aim.
     - low
     - CI runs the grade's two halves like the other products'. If three
       products take more than 20 minutes, the streams are arranged by
       their measured times, and no check is dropped for time. Two products
       measured 12.5 minutes at commit 8cff2f9.
     - CI's measured time, stated in the README. The grade's first
       landing measured 32.4 minutes with three products at commit
       ba0979f, with the layout halves' checks after placement run one
       after another. Those checks now run side by side and the one-tap
       netlist comparison beside placement, and the function halves get
       three jobs each: 23.8 minutes at commit 1a3087d (23.2 at 02a0c36,
       26.2 at 29b8c21) on an idle machine, against 32.3 minutes at
       a2f24af on the same machine, with the same databases. No check was
       dropped. The derivative's layout half sets the time: its flow
       through placement as released is one chain of
       steps that ended after 21.3 minutes (ABC's mapping 4.9 minutes,
       global placement 8.0), so the aim was not met on that machine.
       In a clean checkout of commit 0654050 with an empty HOME, on the
       idle 15 cores of a later build machine, CI took 12.2 minutes
       (729 s), within the aim.
     - met at 0654050

Faults found in the shared RTL after release 1.2
================================================

Four faults were shown with failing cases in the RTL units that all three
products share. Each was mended at its cause in commit 839492b, and releases
1.3 and 1.4 (runs r15, m05, r16 and g04) laid out the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 26 10 24 26 10

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
     - State
   * - F1
     - Chain data left by a shift in the coefficient store's enable, address
       and data registers is written into the store at the first clk_dsp edge
       after shift, before the registers take their reset value. The capture
       memories are built the same way.
     - high
     - Each SRAM wrapper holds its chip and write enables off while its
       domain's synchronized reset is asserted as well as in shift, and the
       integration notes give the exit order (section Test).
     - ``make check-scan-exit`` on the one-tap synthesized netlist deposits
       chain data into the enable, address and data registers of the store,
       one capture and one loopback memory, leaves shift in the documented
       order and reads the memories back. It fails on the netlist of the RTL
       before the mend (store word 0x35 = 0xdeadbeef) and passes after it,
       and its selftest (a clock edge before the resets) fails. Both run in
       CI.
     - passed
   * - F2
     - A LEARN during a capture, or during a readout with no valid capture, is
       answered BUSY instead of NOT_READY with ERRORS bit 2.
     - medium
     - The packet filter checks for a valid capture, counting a capture
       accepted in the slot before as none, before it checks for an owner.
     - test=owners: LEARN 200 slots into a capture, in the slot after an
       accepted CAPTURE, and during a readout with no valid capture, each
       NOT_READY with ERRORS 0006. Fails on the RTL before the mend.
     - passed
   * - F3
     - STORE_WRITEs to the set being written back, refused with SET_IN_USE,
       take the store port from the write-back and stall it.
     - medium
     - The write-back is arbitrated against the accepted port accesses, not
       the decoded commands.
     - test=learn: a STORE_WRITE to the set in every slot for 2,000 slots
       from w - 2 is refused from w to w + 79 and accepted from w + 80, at
       one and two taps. Fails on the RTL before the mend.
     - passed
   * - F4
     - A CAPTURE in the slot after a STATUS read that shows the clk_obs domain
       in reset is accepted, because cap_ready is one cycle older than STATUS.
     - medium
     - cap_ready is computed from the same-cycle state that STATUS shows.
     - test=reset_obs: a STATUS read and a CAPTURE in the next slot, swept
       over the slots around the fall of rst_obs_n; a read that shows bit 5
       set or bit 6 clear must be followed by NOT_READY. Fails on the RTL
       before the mend.
     - passed

