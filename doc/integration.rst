==========================
Kalinite-DPD integration
==========================

Kalinite-DPD is delivered as a hard macro that the chip places 32 times,
16 per polarization. This note tells you what the chip must provide around
each copy. The port formats, commands and registers are in
*Kalinite-DPD interface*, and the arithmetic and timing of the slice are in
*Kalinite-DPD specification*. Figures that come from data are written by the
generators named in each part, from the run that the part names.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Notes
   * - clk_dsp
     - 1.125 GHz
     - transmit PLL
     - The main clock. Samples, codes and the status port are timed on it.
   * - clk_obs
     - 562.5 MHz
     - receive-side clocking
     - Asynchronous to clk_dsp. Only the loopback input and the capture
       write side use it.
   * - clk_scan
     - 100 MHz
     - test controller
     - Shift mode only. Both clock muxes pass it when scan_mode is 1.

Each clock port drives a clock buffer at the port, which feeds the clock mux
of its tree, and the slice builds its own trees from the muxes. clk_scan has
one buffer that feeds both muxes, which stand side by side, so you deliver it
to one pin and have nothing to match inside the slice. Deliver each clock
with the slew that the sign-off driver gives (a BUFx4 at the port).

Insertion delay
---------------

The table gives the delay from each clock port to the register clock pins
and to the SRAM clock pins, at every corner. clk_dsp and clk_obs are measured
in func mode and clk_scan in shift mode, where it runs down both trees. The
SRAM clock pins hang on the leaves of the register trees, so they sit near
the registers' delay. Balance the chip's tree to the mean of the registers'
row of each clock. In shift mode the slice holds the means of its two trees
within 20 ps of each other at SS and FF.

.. begin of the clock latency part written by scripts/write_integration_tables.py
.. Written from data of the run, so edit the generator instead.

This part is written by scripts/write_integration_tables.py from
build/reports/clock_latency.tsv, which scripts/report_clock_latency.tcl
measured on the database of run r16 with the sign-off parasitics of each
corner. Each cell gives the mean and, in parentheses, the earliest and latest
pin, in ps from the clock port. Every register's latency is taken midway
between its early and late arrival, which takes out the on-chip variation
derates. The register means agree with the sign-off report's mean clock
arrival within 0.1 ps.

.. list-table:: Clock insertion delay in ps, run r16
   :header-rows: 1
   :widths: 8 10 26 8 16 16 16

   * - Mode
     - Clock
     - Sinks
     - Pins
     - SS
     - TT
     - FF
   * - func
     - clk_dsp
     - registers, clk_dsp tree
     - 5091
     - 269.7 (252.5 to 309.9)
     - 197.7 (185.5 to 228.5)
     - 158.4 (148.5 to 184.0)
   * - func
     - clk_dsp
     - SRAM clock pins, clk_dsp tree
     - 9
     - 278.3 (268.1 to 281.6)
     - 206.2 (198.3 to 209.2)
     - 166.7 (160.2 to 170.2)
   * - func
     - clk_obs
     - registers, clk_obs tree
     - 275
     - 280.9 (275.8 to 286.6)
     - 210.3 (205.8 to 215.4)
     - 171.2 (166.9 to 176.2)
   * - func
     - clk_obs
     - SRAM clock pins, clk_obs tree
     - 4
     - 293.4 (291.1 to 295.2)
     - 220.2 (217.7 to 222.1)
     - 179.6 (177.1 to 181.6)
   * - shift
     - clk_scan
     - registers, clk_dsp tree
     - 5091
     - 268.2 (251.0 to 308.4)
     - 197.0 (184.8 to 227.7)
     - 157.9 (148.0 to 183.5)
   * - shift
     - clk_scan
     - SRAM clock pins, clk_dsp tree
     - 9
     - 276.8 (266.6 to 280.1)
     - 205.5 (197.6 to 208.5)
     - 166.3 (159.7 to 169.7)
   * - shift
     - clk_scan
     - registers, clk_obs tree
     - 275
     - 271.9 (266.8 to 277.6)
     - 202.3 (197.8 to 207.5)
     - 164.0 (159.7 to 169.0)
   * - shift
     - clk_scan
     - SRAM clock pins, clk_obs tree
     - 4
     - 284.3 (282.1 to 286.2)
     - 212.2 (209.8 to 214.1)
     - 172.5 (170.0 to 174.4)

.. end of the clock latency part written by scripts/write_integration_tables.py

Port timing
===========

The port budgets are counted from the mean clock arrival at the slice's
registers and not from the clock edge at the port. In the chip's timing a
budget therefore starts one mean insertion delay (table above) after the
edge at the slice's clock pin. The timing models (section Timing models)
carry this delay in their arcs.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Clock
     - Budget left to the chip
   * - West
     - samp_data, samp_type
     - clk_dsp
     - 360 ps input delay
   * - East
     - dac_code
     - clk_dsp
     - 440 ps output delay
   * - South
     - obs_data
     - clk_obs
     - 900 ps input delay
   * - North
     - stat_data, stat_valid, stat_ready
     - clk_dsp
     - 400 ps in and out
   * - North
     - scan_in, scan_out
     - clk_scan
     - 400 ps in shift mode

Every input except stat_ready goes straight into a register, and every
output comes straight from one. The minimum input and output delay is 0 ps,
so hold at the ports holds for a launch at the mean clock arrival. The
resets are asynchronous at the ports. Each reaches its synchronizer within
one clk_dsp period, so the chip needs no timing relation between a reset and
the clocks.

Constraints for the chip
------------------------

Time the slice at the chip with the two SDC files that ``make views`` writes
into build/views/sdc, kalinite_dpd_func.sdc in functional mode and
kalinite_dpd_shift.sdc in scan shift. Each holds the mode's clocks, case
analysis, derates, port budgets and exceptions, with the scan ports, and
sources no other file. scripts/write_mode_sdc.tcl writes them from the
committed mode constraints on the final database. Every port budget there
refers to one register clock pin by -reference_pin, the register whose
clock arrival lies nearest the mean of its clock's registers at SS, TT and
FF together. Apply them to each copy with its instance path. The committed
constraints in constraints/ are the sign-off's own and call the sign-off
tool's procedures, so the chip does not read them.

``make views-check`` reads both files back into OpenSTA without the sign-off
tool, times the final database at SS and FF on the sign-off parasitics, and
requires the worst setup and hold slack to lie within 5 ps of the sign-off's.
The sign-off picks the reference register one corner at a time, and that
choice is the only difference between the two timings. Its selftest
shortens the clk_dsp period in a copy of the func file and must fail.

OpenSTA disables the clock gates' unconditional CLK to GCLK arc in shift mode
when it reads the platform's sequential libraries, whose arc carries the
condition ENA or SE. The sign-off reads a copy without that condition, so a
shift hold path through a clock gate is timed there. Check that your timer
times those paths.

Timing margins
--------------

The table gives the slice's worst slack in each mode and at each corner.
Flat timing at a top has read hold inside a block 4 to 6 ps worse than the
block alone, and the last column takes the 6 ps off. The slice's own target
is at least +10 ps of hold at TT and FF in both modes (specification,
section Hold budget).

.. begin of the slack part written by scripts/write_integration_tables.py
.. Written from data of the run, so edit the generator instead.

This part is written by scripts/write_integration_tables.py from the sign-off
report of run r16, which times the slice alone with its extracted parasitics
and the mode constraints.

.. list-table:: Worst slack inside the slice, run r16
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Hold less 6 ps (ps)
   * - func
     - SS
     - +35.1
     - +31.6
     - +25.6
   * - func
     - TT
     - +170.7
     - +21.5
     - +15.5
   * - func
     - FF
     - +244.8
     - +14.9
     - +8.9
   * - shift
     - SS
     - +216.6
     - +20.1
     - +14.1
   * - shift
     - TT
     - +415.4
     - +16.7
     - +10.7
   * - shift
     - FF
     - +524.2
     - +14.9
     - +8.9

.. end of the slack part written by scripts/write_integration_tables.py

Pins
====

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges. clk_dsp is placed near the middle of the west edge and clk_scan
near the middle of the north edge, close to the clock muxes.

.. begin of the signal pin part written by scripts/write_pin_table.py
.. Written from the abstract, so edit the generator instead.

This part is written by scripts/write_pin_table.py from
build/views/kalinite_dpd.lef of run r16. The outline of kalinite_dpd is 170 x
115 um, with its origin at the south-west corner. Spans run along the edge, x
on the north and south edges and y on the west and east edges. The bits of a
bus are spread over its span in no fixed order, so take each bit's place from
the abstract.

.. list-table:: Signal pins, run r16
   :header-rows: 1
   :widths: 9 7 30 10 8 20 16

   * - Side
     - Layer
     - Pins
     - Direction
     - Count
     - Span (um)
     - Shape (um)
   * - West
     - M4
     - clk_dsp
     - input
     - 1
     - 54.528 to 54.552
     - 0.084 x 0.024
   * - West
     - M4
     - rst_dsp_n
     - input
     - 1
     - 58.656 to 58.68
     - 0.084 x 0.024
   * - West
     - M4
     - samp_data[39:0]
     - input
     - 40
     - 65.28 to 69.816
     - 0.084 x 0.024
   * - West
     - M4
     - samp_type
     - input
     - 1
     - 67.776 to 67.8
     - 0.084 x 0.024
   * - East
     - M4
     - dac_code[31:0]
     - output
     - 32
     - 24.768 to 27.768
     - 0.084 x 0.024
   * - South
     - M5
     - clk_obs
     - input
     - 1
     - 15.072 to 15.096
     - 0.024 x 0.084
   * - South
     - M5
     - obs_data[63:0]
     - input
     - 64
     - 46.08 to 54.552
     - 0.024 x 0.084
   * - South
     - M5
     - rst_obs_n
     - input
     - 1
     - 55.872 to 55.896
     - 0.024 x 0.084
   * - North
     - M5
     - scan_mode
     - input
     - 1
     - 15.168 to 15.192
     - 0.024 x 0.084
   * - North
     - M5
     - scan_out[15:0]
     - output
     - 16
     - 46.464 to 54.072
     - 0.024 x 0.084
   * - North
     - M5
     - stat_valid
     - output
     - 1
     - 65.376 to 65.4
     - 0.024 x 0.084
   * - North
     - M5
     - stat_ready
     - input
     - 1
     - 65.664 to 65.688
     - 0.024 x 0.084
   * - North
     - M5
     - stat_data[31:0]
     - output
     - 32
     - 73.056 to 97.944
     - 0.024 x 0.084
   * - North
     - M5
     - clk_scan
     - input
     - 1
     - 82.08 to 82.104
     - 0.024 x 0.084
   * - North
     - M5
     - scan_in[15:0]
     - input
     - 16
     - 167.616 to 169.176
     - 0.024 x 0.084
   * - North
     - M5
     - scan_en
     - input
     - 1
     - 168.192 to 168.216
     - 0.024 x 0.084

.. end of the signal pin part written by scripts/write_pin_table.py

Routing over the slice
======================

The flow routes the slice's signals on M2 to M7 (its top routing layer is
M7), and M1 holds the cells' own shapes and the followpin rails. M8 and M9
hold the power grid alone. On each of them VDD and VSS straps 1.6 um wide
run in pairs, 0.4 um apart, at a pitch of 16 um, horizontal on M8 and
vertical on M9. That leaves 12.4 um between neighbouring pairs, but the
abstract does not offer it. It blocks every layer from M1 to M9 over the
whole outline:

.. begin of the blockage part written by scripts/write_pin_table.py
.. Written from the abstract, so edit the generator instead.

This part is written by scripts/write_pin_table.py from
build/views/kalinite_dpd.lef of run r16.

.. list-table:: Blockages of the abstract, run r16
   :header-rows: 1
   :widths: 50 30 20

   * - Layers
     - Rectangle (um)
     - Covers
   * - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9
     - 0 0 170 115
     - the whole outline

.. end of the blockage part written by scripts/write_pin_table.py

A chip router that reads the abstract will therefore put no wire across the
slice on any layer, M8 and M9 included, and you must route around the 32
copies. The only shapes inside the outline that you may touch are the pins.
Crossing on M8 or M9 between the straps would need an abstract that blocks
only the straps, and none is delivered.

Power
=====

The supply pins are the M9 straps of VDD and VSS:

.. begin of the supply pin part written by scripts/write_pin_table.py
.. Written from the abstract, so edit the generator instead.

This part is written by scripts/write_pin_table.py from
build/views/kalinite_dpd.lef of run r16.

.. list-table:: Supply pins, run r16
   :header-rows: 1
   :widths: 8 9 7 8 10 10 24 24

   * - Net
     - Use
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - x of the straps (um)
     - y (um)
   * - VSS
     - ground
     - M9
     - 11
     - 1.6
     - 16
     - 4.28 to 164.28
     - 1.071 to 113.949
   * - VDD
     - power
     - M9
     - 11
     - 1.6
     - 16
     - 6.28 to 166.28
     - 1.071 to 113.949

.. end of the supply pin part written by scripts/write_pin_table.py

Join them from the layer above through V9, or with M9 straps of the same net
laid on the pin shapes. The pins stop short of the north and south edges, so
a chip strap cannot meet them at the edge.

The static drop inside the slice must stay within 3% of each rail at SS
(18.9 mV), fed ideally at its own pins. The drop of the chip's grid down to
those pins comes on top of it, so the chip's grid may take at most its total
static budget less the slice's 3%. The sign-off figures of the run are:

.. begin of the supply part written by scripts/write_integration_tables.py
.. Written from data of the run, so edit the generator instead.

This part is written by scripts/write_integration_tables.py from the sign-off
report of run r16 and the limit of 3% per rail at SS in the sign-off limits.

.. list-table:: Static IR drop at SS inside the slice, run r16
   :header-rows: 1
   :widths: 8 10 8 8 54 12

   * - Rail
     - Drop
     - Limit
     - mV
     - Worst instance (x, y in um)
     - Sign-off
   * - VDD
     - 2.50%
     - 3%
     - 15.8
     - u_capture.g_bank[1].u_loopback_ram.u_ram (27.508, 18.048)
     - pass
   * - VSS
     - 2.55%
     - 3%
     - 16.1
     - u_capture.g_bank[1].u_loopback_ram.u_ram (27.508, 17.664)
     - pass

The drop is taken with ideal supplies at the M9 pins, at 0.63 V. The slice
therefore leaves at least 0.45% of its own 3% unused in this run. In the
sign-off workload (test=workload, func mode, SS) the slice draws 74.9 mW, of
which 51.5 mW is in the SRAMs (their Liberty power at the workload's activity
plus the stated draw of the limits' power table), that is about 119 mA per
rail and 3.8 A for 32 copies.

Sign-off notes on these figures:

- static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its
  11 pin shapes on M9.
- activity comes from a run without cell delays, so glitch power is left out.
- the power of fakeram7_128x64, fakeregfile_128x64, fakeram7_256x32 is only
  what Liberty and power.macro_mw state, if anything, so power and IR drop are
  estimates.

.. end of the supply part written by scripts/write_integration_tables.py

Resets
======

rst_dsp_n and rst_obs_n are active low. Each is asserted asynchronously at
its port and released through a two-stage synchronizer in its own clock. The
registers take their reset values at the clock edges while the reset is
asserted, because no ASAP7 scan flop has an asynchronous reset, so keep both
clocks running while you reset. To reset the slice:

#. Hold scan_mode and scan_en at 0 and clk_scan low, as in functional use.
   After a scan test, leave shift in the order of section Test.
#. Pull rst_dsp_n and rst_obs_n low. dac_code is 0 from the first clk_dsp
   edge after rst_dsp_n falls, and stat_valid is 0.
#. Release each reset. If E0 is the first rising edge of a domain's clock
   after its reset rises, its inputs at E0 and E1 are discarded and the
   slot at E2 is the first that is accepted. The codes of slot E2 are
   sampled at edge E2 + 16.
#. Wait until STATUS bit 5 is 0 (clk_obs domain out of reset) and bit 6 is 1
   (counters synchronized) before you send CAPTURE.

You may reset either domain alone, in any order. After a reset of either
domain the slice synchronizes its two sample counters again, clears STATUS
bits 6 and 7 and refuses CAPTURE with NOT_READY until bit 6 is set again.
A clk_dsp reset returns both coefficient banks to the identity set, the
learner to identity weights, and drops queued replies and a running load,
write-back or readout. A clk_obs reset alone aborts a running capture (ERRORS
bit 0) and leaves the sample stream and the replies running. The coefficient
store and the capture memories are not reset, so write every set that you
will load after power-up. The outcome at each port is tabled in
*Kalinite-DPD interface*, section Reset.

Calibration
===========

The loop delay changes at every reset of either domain, because the offset
between the two sample counters is set anew each time. Calibrate after each
reset:

#. Wait for STATUS bit 6 (counters synchronized).
#. Send CAPTURE. Wait until STATUS bit 2 (capture busy) is 0 and bit 8
   (capture valid) is 1.
#. Read the output capture (READOUT with source 0) and the loopback capture
   (source 1), 512 words each. Each word arrives as two data words, the low
   32 bits first.
#. Find the lag at which the loopback samples match the output samples by
   correlation, and write that lag in samples to DELAY (12 bits).
#. Check that STATUS bit 7 (calibration valid) is set. From the next
   CAPTURE on, loopback sample n of a capture belongs to output sample n.

The calibration stays valid for every capture until the next reset of either
domain, because both captures start from a start count that the slice picks
on its synchronized counters and not from the arrival of the command. A
DELAY written while a capture runs applies to the next capture. After the
calibration, LEARN with write back and then LOAD and SWAP of the written set
make the fitted coefficients active.

Timing models
=============

``make views`` writes a Liberty model of the slice at each corner, in an
openroad session with only that corner's cell libraries and the SRAMs'
typical libraries loaded. Note these limits when you time the chip:

- The models are of func mode only (the functional and scan-port
  constraints). clk_scan is stopped there, so time scan shift with the
  netlist, the parasitics and the shift-mode constraints.
- The SRAM libraries have a typical view only, so every path from or to an
  SRAM pin is timed at TT in all three models. The constraints derate the
  SRAM cells by 10% instead of 5% to cover part of this.
- The constraints were read without set_driving_cell, because
  write_timing_model would add the clock port's driver to every arc. Give
  the ports your own drivers.
- The arcs are measured from the clock ports and include the insertion
  delay. The inputs show a hold requirement near the insertion delay, and
  the outputs a clock-to-output delay near the insertion delay plus the
  register's.
- VDD and VSS are listed as input pins of the cell.
- The three parasitics files are equal, because the kit has one set of RC
  rules.
- The models were written from the committed mode constraints. Time the
  chip with the standalone files of section Constraints for the chip.

Hand-off views
==============

``make views`` writes the views of the routed slice into build/views, and
``make views-check`` reads them back and compares their pins.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - kalinite_dpd.gds
     - The SRAMs are fakeram abstracts with no layout.
   * - Abstract
     - kalinite_dpd.lef
     - Every layer from M1 to M9 is blocked over the whole slice. Route
       around it, and join VDD and VSS at the M9 pins.
   * - Netlist
     - kalinite_dpd.v, kalinite_dpd_pg.v
     - Without and with supply pins.
   * - Parasitics
     - kalinite_dpd_ss.spef, _tt, _ff
     - Equal, because the kit has one set of RC rules.
   * - Timing
     - kalinite_dpd_ss.lib, _tt, _ff
     - Func mode only, SRAM paths at their typical views (section Timing
       models).
   * - Constraints
     - sdc/kalinite_dpd_func.sdc, sdc/kalinite_dpd_shift.sdc
     - One file for each mode, standalone (section Constraints for the
       chip).

Test
====

The slice is full scan in 16 chains, stitched in placement order. Only the
func and shift modes are signed off.

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - scan_mode
     - 1 selects clk_scan at both clock muxes. Static, 0 in functional use.
   * - scan_en
     - Shift enable of every scan flop and test enable of every clock
       gate. It holds the SRAM chip and write enables off, so a shift
       disturbs neither the captures nor the coefficient store.
   * - clk_scan
     - Shift clock, 100 MHz. clk_dsp and clk_obs must be held low in shift
       mode.
   * - scan_in, scan_out
     - Chain inputs and outputs, 400 ps of budget on clk_scan.

The clk_obs flops head chain 0, and a lock-up latch follows the last of
them. The latch is open while the clk_obs tree's clock is low, so the first
clk_dsp flop takes the bit half a clk_scan cycle later and the hop between
the two trees is safe for hold.

.. begin of the scan chain part written by scripts/write_integration_tables.py
.. Written from data of the run, so edit the generator instead.

This part is written by scripts/write_integration_tables.py from
build/reports/scan_chains.tsv, which scripts/report_scan_chains.tcl traced
from each scan_in port through the database of run r16. A chain shifts one bit
per flop, from 334 to 335 clk_scan cycles, and the lock-up latch adds no
cycle. The Output column tells whether the bits leave scan_out inverted from
the way they entered scan_in.

.. list-table:: Scan chains, run r16
   :header-rows: 1
   :widths: 18 7 8 8 9 28 22

   * - Chain
     - Flops
     - clk_obs flops
     - Lock-up latches
     - Output
     - Head
     - Last flop
   * - scan_in[0] to scan_out[0]
     - 335
     - 266
     - 1
     - inverted
     - u_capture.obs_q[51], then u_capture.out_data_q[3] on clk_dsp
     - u_capture.dac_prev_q[12]
   * - scan_in[1] to scan_out[1]
     - 335
     - 0
     - 0
     - inverted
     - u_capture.out_data_q[41]
     - u_packet_filter.ro_buffer[1][28]
   * - scan_in[2] to scan_out[2]
     - 335
     - 0
     - 0
     - inverted
     - u_packet_filter.ro_buffer[3][28]
     - u_learner.u_multiply_add.result[35]
   * - scan_in[3] to scan_out[3]
     - 335
     - 0
     - 0
     - inverted
     - u_learner.u_multiply_add.result[33]
     - u_learner.u_multiply_add.stage2_q[0][36]
   * - scan_in[4] to scan_out[4]
     - 335
     - 0
     - 0
     - inverted
     - u_learner.u_multiply_add.result[20]
     - u_learner.gain4_q[0][13]
   * - scan_in[5] to scan_out[5]
     - 334
     - 0
     - 0
     - not inverted
     - u_learner.gain4_q[1][9]
     - u_predistorter.tributary[1].u10[10]
   * - scan_in[6] to scan_out[6]
     - 334
     - 0
     - 0
     - not inverted
     - u_predistorter.tributary[0].p_carry11[21]
     - u_predistorter.tributary[0].gain_sum14[9]
   * - scan_in[7] to scan_out[7]
     - 334
     - 0
     - 0
     - not inverted
     - u_predistorter.tributary[0].gain_carry14[9]
     - u_predistorter.tributary[0].t8[14]
   * - scan_in[8] to scan_out[8]
     - 334
     - 0
     - 0
     - not inverted
     - u_predistorter.bank.shadow_poly[0]
     - u_packet_filter.delay[7]
   * - scan_in[9] to scan_out[9]
     - 334
     - 0
     - 0
     - not inverted
     - u_packet_filter.delay[8]
     - u_coef_store.load_word_p1[2]
   * - scan_in[10] to scan_out[10]
     - 334
     - 0
     - 0
     - not inverted
     - u_packet_filter.reply1_header[24]
     - u_predistorter.tributary[1].shaper.sum_rows[66]
   * - scan_in[11] to scan_out[11]
     - 334
     - 0
     - 0
     - not inverted
     - u_predistorter.tributary[1].shaper.sum_rows[93]
     - u_predistorter.tributary[1].square_sum5[39]
   * - scan_in[12] to scan_out[12]
     - 334
     - 0
     - 0
     - not inverted
     - u_predistorter.tributary[0].shaped5[4]
     - u_packet_filter.in_data[15]
   * - scan_in[13] to scan_out[13]
     - 334
     - 0
     - 0
     - not inverted
     - u_packet_filter.in_data[13]
     - u_predistorter.tributary[0].square_carry5[18]
   * - scan_in[14] to scan_out[14]
     - 334
     - 0
     - 0
     - not inverted
     - u_predistorter.tributary[0].square6[1]
     - u_packet_filter.stat_data[24]
   * - scan_in[15] to scan_out[15]
     - 334
     - 0
     - 0
     - not inverted
     - u_predistorter.tributary[1].square6[25]
     - u_predistorter.tributary[0].square6[21]

16 registers are on no chain (12 DFFHQNx1_ASAP7_75t_L, 4
DFFASRHQNx1_ASAP7_75t_L). They are the stages of u_capture.u_sync_cap_ack,
u_capture.u_sync_cap_req, u_capture.u_sync_dsp_running,
u_capture.u_sync_obs_running, u_capture.u_sync_sync_ack,
u_capture.u_sync_sync_req, u_dsp_reset_sync, u_obs_reset_sync.

.. end of the scan chain part written by scripts/write_integration_tables.py

After a shift the registers that drive the SRAMs hold chain data, and the
SRAMs would sample it at the first clock edge that resets them. Each SRAM's
chip and write enables are therefore held off while scan_en is 1 and while
its domain's synchronized reset is asserted, which follows rst_dsp_n or
rst_obs_n low at once. Leave a scan test in this order:

#. Stop clk_scan low, with clk_dsp and clk_obs low.
#. Pull rst_dsp_n and rst_obs_n low.
#. Return scan_en to 0, then scan_mode to 0.
#. Run clk_dsp for at least four rising edges and clk_obs for at least two
   with both resets low, then release them as in section Resets.

A clk_dsp, clk_obs or clk_scan edge after scan_en falls and before the resets
are low writes chain data into the coefficient store or the capture memories.
`make check-scan-exit` simulates this order on the synthesized netlist.

Regenerating the tables
=======================

The generated parts are rewritten from the database, the hand-off views and
the sign-off folder of a run::

   make integration-tables FLOW_VARIANT=eco REPORT_SIGNOFF=build/signoff/kalinite_dpd-eco REPORT_RUN=r13

REPORT_SIGNOFF names the sign-off folder, build/signoff/kalinite_dpd by
default. ``make release`` writes these parts and the hold report's from the
ECO's database and sign-off folder at the end of a full run.

A generator that meets a missing or unreadable input stops with a FAIL line
and leaves the document as it was.

Two-tap derivative
==================

The two-tap derivative ``kalinite_dpd_mt2`` is the same slice built at
MEMORY_TAPS = 2 (*Kalinite-DPD specification*, section Two-tap derivative).
It is release 1.2. To the chip it is the one-tap slice with a taller
outline. Its ports, pin sides and layers, clocks, port budgets, resets,
calibration and scan ports are those of the one-tap slice, and every section
above holds for it except where this section says otherwise.

The generated parts of this section are from release run m04, on the
derivative's repaired database, its hand-off views and its sign-off folder.

What differs
------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - One-tap slice
     - Two-tap derivative
   * - Cell, top module and view names
     - kalinite_dpd
     - kalinite_dpd_mt2
   * - Outline
     - 170 x 115 um, 19,550 um2
     - 170 x 138.24 um, 23,500.8 um2
   * - Core, rows of 0.27 um
     - (1.08, 1.08) to (168.92, 113.94), 418 rows
     - (1.08, 1.08) to (168.92, 137.16), 504 rows
   * - Memory taps
     - 1
     - 2
   * - ID register
     - 0x4B41
     - 0x4B42
   * - Fit of both tributaries at the reset value of LEARN_CTRL
     - 40,960 clk_dsp cycles
     - 51,200 clk_dsp cycles
   * - Hand-off views
     - build/views
     - build/views_mt2

The latency (16 cycles), the four codes a cycle, the nine SRAM macros and the
command set are unchanged. Note that at two taps the first code of each
tributary after a swap mixes the old and the new set (*Kalinite-DPD
specification*, section Function at two taps).

Outline
-------

Reserve 170 x 138.24 um for each copy. The width is the one-tap slice's,
because the south macro row sets it, and the extra area is in height, 23.24 um
more than the one-tap slice. The core is inset 1.08 um on every side and holds
504 rows. A copy takes 3,950.8 um2 more than a one-tap copy, 126,425.6 um2 for
32 copies.

Pins
----

The signal pins are on the same sides and layers as the one-tap slice's
(section Pins), with clk_dsp near the middle of the west edge and clk_scan near
the middle of the north edge. The pin placer chooses each pin's place along its
edge from the derivative's own placement, so the spans differ from the one-tap
slice's, and the pins of the west and east edges move with the height. Take
every pin's place from the derivative's abstract and not from the one-tap
slice's.

.. begin of the kalinite_dpd_mt2 signal pin part written by scripts/write_pin_table.py
.. Written from the abstract, so edit the generator instead.

This part is written by scripts/write_pin_table.py from
build/views_mt2/kalinite_dpd_mt2.lef of run m05. The outline of
kalinite_dpd_mt2 is 170 x 138.24 um, with its origin at the south-west corner.
Spans run along the edge, x on the north and south edges and y on the west and
east edges. The bits of a bus are spread over its span in no fixed order, so
take each bit's place from the abstract.

.. list-table:: Signal pins, run m05
   :header-rows: 1
   :widths: 9 7 30 10 8 20 16

   * - Side
     - Layer
     - Pins
     - Direction
     - Count
     - Span (um)
     - Shape (um)
   * - West
     - M4
     - clk_dsp
     - input
     - 1
     - 66.144 to 66.168
     - 0.084 x 0.024
   * - West
     - M4
     - samp_data[39:0]
     - input
     - 40
     - 74.112 to 93.048
     - 0.084 x 0.024
   * - West
     - M4
     - rst_dsp_n
     - input
     - 1
     - 74.4 to 74.424
     - 0.084 x 0.024
   * - West
     - M4
     - samp_type
     - input
     - 1
     - 91.584 to 91.608
     - 0.084 x 0.024
   * - East
     - M4
     - dac_code[31:0]
     - output
     - 32
     - 24.768 to 27.768
     - 0.084 x 0.024
   * - South
     - M5
     - rst_obs_n
     - input
     - 1
     - 46.08 to 46.104
     - 0.024 x 0.084
   * - South
     - M5
     - obs_data[63:0]
     - input
     - 64
     - 46.176 to 54.744
     - 0.024 x 0.084
   * - South
     - M5
     - clk_obs
     - input
     - 1
     - 51.84 to 51.864
     - 0.024 x 0.084
   * - North
     - M5
     - scan_out[15:0]
     - output
     - 16
     - 12.192 to 98.136
     - 0.024 x 0.084
   * - North
     - M5
     - stat_valid
     - output
     - 1
     - 51.168 to 51.192
     - 0.024 x 0.084
   * - North
     - M5
     - stat_ready
     - input
     - 1
     - 51.36 to 51.384
     - 0.024 x 0.084
   * - North
     - M5
     - scan_mode
     - input
     - 1
     - 51.936 to 51.96
     - 0.024 x 0.084
   * - North
     - M5
     - stat_data[31:0]
     - output
     - 32
     - 53.856 to 76.536
     - 0.024 x 0.084
   * - North
     - M5
     - clk_scan
     - input
     - 1
     - 82.08 to 82.104
     - 0.024 x 0.084
   * - North
     - M5
     - scan_in[15:0]
     - input
     - 16
     - 167.616 to 169.176
     - 0.024 x 0.084
   * - North
     - M5
     - scan_en
     - input
     - 1
     - 168.192 to 168.216
     - 0.024 x 0.084

.. end of the kalinite_dpd_mt2 signal pin part written by scripts/write_pin_table.py

Abstract
--------

The derivative's abstract is written as the one-tap slice's (section Routing
over the slice). It blocks every layer over the whole outline, so you must
route around each copy and join the supplies at the M9 pins.

.. begin of the kalinite_dpd_mt2 blockage part written by scripts/write_pin_table.py
.. Written from the abstract, so edit the generator instead.

This part is written by scripts/write_pin_table.py from
build/views_mt2/kalinite_dpd_mt2.lef of run m05.

.. list-table:: Blockages of the abstract, run m05
   :header-rows: 1
   :widths: 50 30 20

   * - Layers
     - Rectangle (um)
     - Covers
   * - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9
     - 0 0 170 138.24
     - the whole outline

.. end of the kalinite_dpd_mt2 blockage part written by scripts/write_pin_table.py

Power
-----

The power grid is the one-tap slice's, with VDD and VSS straps at a pitch of
16 um on M8 and M9, and the supply pins are the M9 straps. They run over the
height of the core, so they are longer than the one-tap slice's.

.. begin of the kalinite_dpd_mt2 supply pin part written by scripts/write_pin_table.py
.. Written from the abstract, so edit the generator instead.

This part is written by scripts/write_pin_table.py from
build/views_mt2/kalinite_dpd_mt2.lef of run m05.

.. list-table:: Supply pins, run m05
   :header-rows: 1
   :widths: 8 9 7 8 10 10 24 24

   * - Net
     - Use
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - x of the straps (um)
     - y (um)
   * - VSS
     - ground
     - M9
     - 11
     - 1.6
     - 16
     - 4.28 to 164.28
     - 1.071 to 137.169
   * - VDD
     - power
     - M9
     - 11
     - 1.6
     - 16
     - 6.28 to 166.28
     - 1.071 to 137.169

.. end of the kalinite_dpd_mt2 supply pin part written by scripts/write_pin_table.py

The static drop inside the slice must stay within 3% of each rail at SS, as
for the one-tap slice (section Power). The derivative draws more than the
one-tap slice, because each lane evaluates two tap chains. The current for 32
copies below assumes that the derivative takes the place of every one-tap
copy.

.. begin of the kalinite_dpd_mt2 supply part written by scripts/write_integration_tables.py
.. Written from data of the run, so edit the generator instead.

This part is written by scripts/write_integration_tables.py from the sign-off
report of run m05 and the limit of 3% per rail at SS in the sign-off limits.

.. list-table:: Static IR drop at SS inside the slice, run m05
   :header-rows: 1
   :widths: 8 10 8 8 54 12

   * - Rail
     - Drop
     - Limit
     - mV
     - Worst instance (x, y in um)
     - Sign-off
   * - VDD
     - 2.51%
     - 3%
     - 15.8
     - u_capture.g_bank[1].u_loopback_ram.u_ram (27.508, 18.048)
     - pass
   * - VSS
     - 2.56%
     - 3%
     - 16.1
     - u_capture.g_bank[1].u_loopback_ram.u_ram (27.508, 17.664)
     - pass

The drop is taken with ideal supplies at the M9 pins, at 0.63 V. The slice
therefore leaves at least 0.44% of its own 3% unused in this run. In the
sign-off workload (test=workload, func mode, SS) the slice draws 82.7 mW, of
which 51.5 mW is in the SRAMs (their Liberty power at the workload's activity
plus the stated draw of the limits' power table), that is about 131 mA per
rail and 4.2 A for 32 copies.

Sign-off notes on these figures:

- static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its
  11 pin shapes on M9.
- activity comes from a run without cell delays, so glitch power is left out.
- the power of fakeram7_128x64, fakeregfile_128x64, fakeram7_256x32 is only
  what Liberty and power.macro_mw state, if anything, so power and IR drop are
  estimates.

.. end of the kalinite_dpd_mt2 supply part written by scripts/write_integration_tables.py

Clocks and insertion delay
--------------------------

The clocks, their ports and the clock muxes are the one-tap slice's (section
Clocks). The derivative's trees bound each leaf cluster to 30 um across, keep
every register within 40 um of its leaf buffer and carry more sinks, so their
insertion delay differs from the one-tap slice's.
Balance the chip's tree to the mean of the registers' row of each clock in
the table below, not in the one-tap table.

.. begin of the kalinite_dpd_mt2 clock latency part written by scripts/write_integration_tables.py
.. Written from data of the run, so edit the generator instead.

This part is written by scripts/write_integration_tables.py from
build/reports_mt2/clock_latency.tsv, which scripts/report_clock_latency.tcl
measured on the database of run m05 with the sign-off parasitics of each
corner. Each cell gives the mean and, in parentheses, the earliest and latest
pin, in ps from the clock port. Every register's latency is taken midway
between its early and late arrival, which takes out the on-chip variation
derates. The register means agree with the sign-off report's mean clock
arrival within 0.2 ps.

.. list-table:: Clock insertion delay in ps, run m05
   :header-rows: 1
   :widths: 8 10 26 8 16 16 16

   * - Mode
     - Clock
     - Sinks
     - Pins
     - SS
     - TT
     - FF
   * - func
     - clk_dsp
     - registers, clk_dsp tree
     - 6403
     - 289.0 (272.6 to 305.5)
     - 212.1 (195.3 to 221.7)
     - 170.1 (153.2 to 179.3)
   * - func
     - clk_dsp
     - SRAM clock pins, clk_dsp tree
     - 9
     - 294.9 (288.0 to 298.0)
     - 218.0 (212.9 to 220.9)
     - 175.8 (171.6 to 178.7)
   * - func
     - clk_obs
     - registers, clk_obs tree
     - 275
     - 302.3 (265.9 to 309.6)
     - 227.3 (198.5 to 234.4)
     - 186.1 (161.2 to 193.2)
   * - func
     - clk_obs
     - SRAM clock pins, clk_obs tree
     - 4
     - 300.5 (300.0 to 300.8)
     - 224.0 (223.0 to 224.7)
     - 181.7 (180.6 to 182.6)
   * - shift
     - clk_scan
     - registers, clk_dsp tree
     - 6403
     - 297.1 (280.7 to 313.6)
     - 219.9 (203.1 to 229.5)
     - 177.1 (160.2 to 186.3)
   * - shift
     - clk_scan
     - SRAM clock pins, clk_dsp tree
     - 9
     - 303.0 (296.1 to 306.1)
     - 225.8 (220.6 to 228.6)
     - 182.8 (178.6 to 185.7)
   * - shift
     - clk_scan
     - registers, clk_obs tree
     - 275
     - 304.8 (268.4 to 312.1)
     - 229.9 (201.1 to 237.0)
     - 188.2 (163.4 to 195.4)
   * - shift
     - clk_scan
     - SRAM clock pins, clk_obs tree
     - 4
     - 303.0 (302.4 to 303.2)
     - 226.6 (225.6 to 227.3)
     - 183.9 (182.7 to 184.7)

.. end of the kalinite_dpd_mt2 clock latency part written by scripts/write_integration_tables.py

Constraints and timing margins
------------------------------

Time each copy with the two standalone files that ``make
PRODUCT=kalinite_dpd_mt2 FLOW_VARIANT=eco views`` writes into
build/views_mt2/sdc, kalinite_dpd_mt2_func.sdc in functional mode and
kalinite_dpd_mt2_shift.sdc in scan shift. The same script writes them from
the same committed mode constraints as the one-tap files, so the clocks, case
analysis, derates, port budgets and exceptions are equal. Only the reference
pins differ, since each is a register of the derivative's own tree (section
Constraints for the chip). ``make PRODUCT=kalinite_dpd_mt2 FLOW_VARIANT=eco
views-check`` requires the worst setup and hold slack with these files to lie
within 5 ps of sign-off's at SS and FF in both modes, as for the one-tap
slice.

The derivative's targets include the hand-off margins of release 1.1 from the
start: at least +10 ps of hold at TT and FF in both modes and at least +20 ps
of setup at SS in func. The last column takes the 6 ps of flat timing at a
top off the hold slack, as in section Timing margins.

.. begin of the kalinite_dpd_mt2 slack part written by scripts/write_integration_tables.py
.. Written from data of the run, so edit the generator instead.

This part is written by scripts/write_integration_tables.py from the sign-off
report of run m05, which times the slice alone with its extracted parasitics
and the mode constraints.

.. list-table:: Worst slack inside the slice, run m05
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Hold less 6 ps (ps)
   * - func
     - SS
     - +44.2
     - +30.4
     - +24.4
   * - func
     - TT
     - +170.2
     - +20.7
     - +14.7
   * - func
     - FF
     - +234.1
     - +14.9
     - +8.9
   * - shift
     - SS
     - +192.9
     - +30.4
     - +24.4
   * - shift
     - TT
     - +395.5
     - +20.7
     - +14.7
   * - shift
     - FF
     - +497.3
     - +14.9
     - +8.9

.. end of the kalinite_dpd_mt2 slack part written by scripts/write_integration_tables.py

Scan
----

The derivative has the one-tap slice's 16 chains and scan ports, with the
clk_obs flops and the lock-up latch at the head of chain 0. Its chains are
longer, so a full shift takes more clk_scan cycles. Take the count from the
Flops column below.

.. begin of the kalinite_dpd_mt2 scan chain part written by scripts/write_integration_tables.py
.. Written from data of the run, so edit the generator instead.

This part is written by scripts/write_integration_tables.py from
build/reports_mt2/scan_chains.tsv, which scripts/report_scan_chains.tcl traced
from each scan_in port through the database of run m05. A chain shifts one bit
per flop, from 416 to 417 clk_scan cycles, and the lock-up latch adds no
cycle. The Output column tells whether the bits leave scan_out inverted from
the way they entered scan_in.

.. list-table:: Scan chains, run m05
   :header-rows: 1
   :widths: 18 7 8 8 9 28 22

   * - Chain
     - Flops
     - clk_obs flops
     - Lock-up latches
     - Output
     - Head
     - Last flop
   * - scan_in[0] to scan_out[0]
     - 417
     - 266
     - 1
     - inverted
     - u_capture.obs_q[14], then u_capture.dac_prev_q[5] on clk_dsp
     - u_capture.dac_prev_q[23]
   * - scan_in[1] to scan_out[1]
     - 417
     - 0
     - 0
     - inverted
     - u_capture.out_data_q[55]
     - u_capture.lm_rd_data[63]
   * - scan_in[2] to scan_out[2]
     - 417
     - 0
     - 0
     - inverted
     - u_packet_filter.ro_buffer[1][63]
     - u_packet_filter.queue[0][146]
   * - scan_in[3] to scan_out[3]
     - 417
     - 0
     - 0
     - inverted
     - u_packet_filter.queue[0][212]
     - u_packet_filter.queue_read[3]
   * - scan_in[4] to scan_out[4]
     - 417
     - 0
     - 0
     - inverted
     - u_packet_filter.queue_read[2]
     - u_predistorter.tributary[1].shaped8[0]
   * - scan_in[5] to scan_out[5]
     - 416
     - 0
     - 0
     - not inverted
     - u_predistorter.tributary[1].shaped9[20]
     - u_learner.update_delta_q[0]
   * - scan_in[6] to scan_out[6]
     - 416
     - 0
     - 0
     - not inverted
     - u_learner.update_delta_q[19]
     - u_learner.weight[352]
   * - scan_in[7] to scan_out[7]
     - 416
     - 0
     - 0
     - not inverted
     - u_learner.update_old_q[3]
     - u_packet_filter.stream_words[3]
   * - scan_in[8] to scan_out[8]
     - 416
     - 0
     - 0
     - not inverted
     - u_packet_filter.stream_words[7]
     - u_predistorter.tributary[1].u_carry9[84]
   * - scan_in[9] to scan_out[9]
     - 416
     - 0
     - 0
     - not inverted
     - u_predistorter.tributary[1].u_carry9[85]
     - u_learner.coef_q[0][6]
   * - scan_in[10] to scan_out[10]
     - 416
     - 0
     - 0
     - not inverted
     - u_packet_filter.payload[21]
     - u_predistorter.bank.shadow_poly[184]
   * - scan_in[11] to scan_out[11]
     - 416
     - 0
     - 0
     - not inverted
     - u_predistorter.tributary[1].square6_last[29]
     - u_predistorter.tributary[1].shaper.sum_rows[89]
   * - scan_in[12] to scan_out[12]
     - 416
     - 0
     - 0
     - not inverted
     - u_predistorter.tributary[1].shaper.sum_rows[64]
     - u_predistorter.bank.coef_a1[22]
   * - scan_in[13] to scan_out[13]
     - 416
     - 0
     - 0
     - not inverted
     - u_predistorter.bank.coef_a1[23]
     - u_predistorter.tributary[0].shaper.sum_rows[83]
   * - scan_in[14] to scan_out[14]
     - 416
     - 0
     - 0
     - not inverted
     - u_predistorter.tributary[0].shaper.sum_rows[59]
     - u_predistorter.tributary[0].u_sum9[48]
   * - scan_in[15] to scan_out[15]
     - 416
     - 0
     - 0
     - not inverted
     - u_predistorter.tributary[0].u_carry9[49]
     - u_predistorter.tributary[0].t_carry7[45]

16 registers are on no chain (12 DFFHQNx1_ASAP7_75t_L, 4
DFFASRHQNx1_ASAP7_75t_L). They are the stages of u_capture.u_sync_cap_ack,
u_capture.u_sync_cap_req, u_capture.u_sync_dsp_running,
u_capture.u_sync_obs_running, u_capture.u_sync_sync_ack,
u_capture.u_sync_sync_req, u_dsp_reset_sync, u_obs_reset_sync.

.. end of the kalinite_dpd_mt2 scan chain part written by scripts/write_integration_tables.py

Hand-off views of the derivative
--------------------------------

``make PRODUCT=kalinite_dpd_mt2 FLOW_VARIANT=eco views`` writes the views of
the repaired database into build/views_mt2, and ``views-check`` reads them back
into build/views_check_mt2. The Liberty models carry the limits of section
Timing models.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - kalinite_dpd_mt2.gds
   * - Abstract
     - kalinite_dpd_mt2.lef
   * - Netlist
     - kalinite_dpd_mt2.v, kalinite_dpd_mt2_pg.v
   * - Parasitics
     - kalinite_dpd_mt2_ss.spef, _tt, _ff
   * - Timing
     - kalinite_dpd_mt2_ss.lib, _tt, _ff
   * - Constraints
     - sdc/kalinite_dpd_mt2_func.sdc, sdc/kalinite_dpd_mt2_shift.sdc

Regenerating the derivative's tables
------------------------------------

The generated parts of this section are rewritten from the derivative's
repaired database, its hand-off views and its sign-off folder::

   make PRODUCT=kalinite_dpd_mt2 FLOW_VARIANT=eco views
   make PRODUCT=kalinite_dpd_mt2 FLOW_VARIANT=eco integration-tables REPORT_RUN=mNN

With PRODUCT=kalinite_dpd_mt2, REPORT_SIGNOFF defaults to
build/signoff/kalinite_dpd_mt2-FLOW_VARIANT and the abstract is read from
build/views_mt2. The generators write only the parts named kalinite_dpd_mt2
and leave the one-tap slice's as they are.
