===========
Hold report
===========

Hold on the routed slice is repaired by the resizer at SS and FF together,
with 15 ps of margin, once after the clock tree and once after global
routing. The timing ECO of release 1.1 then repairs the routed database
again at SS, TT and FF together, with 15 ps of margin on sign-off's
extraction (flow/eco.tcl). Both insert BUFx2 cells named hold<N>, and the
count, the area and the breakdown below are of those cells in the ECO's
final database. The limit of
8% of the standard-cell area and the derivation of the hold budget are in
*Kalinite-DPD specification*, section Hold budget.

Every hold buffer is sorted by the chain that it sits in. The chain is
followed back through buffers and inverters to its start (an SRAM output,
a register output, a top input port) and forward to its sinks (a register
D, SI or SE pin, an SRAM input, a top output port). Where it meets a logic
gate, the trace goes on through the gate until it reaches such pins. The
first rule that matches picks the contributor:

#. a start at an SRAM output,
#. a sink at an SRAM input,
#. a scan port at either end,
#. any other port at either end,
#. a functional sink fed from the coefficient bank's shadow registers or
   the swap strobe line, or a functional sink in the active coefficient
   groups (active_fir or fir_taps, coef_a1, coef_a3, coef_a5, gain),
#. only scan inputs as sinks, split by whether the start and the sinks
   hang on different trees or a lock-up latch is in the hop,
#. every other chain.

A chain that reaches both a scan input and a functional pin is counted as
functional. Both pins are timed in func mode, because no case analysis
turns off the SI arc of an SDFH cell, so the trace cannot tell which of
them asked for the buffer. Shift hops inside a tree also get hold repair
in func mode for the same reason.

Figures
=======

.. begin of the part written by scripts/write_hold_report.py
.. Written from the check log and the sign-off folder, so edit the generator instead.

This part is written by scripts/write_hold_report.py. The figures in it are
from run r16. The hold-buffer figures are taken from the log of
``make check-hold-buffers`` (build/checks/hold-buffers.log) on
build/kalinite_dpd/results/asap7/kalinite_dpd/eco/6_final.odb, and the slack
figures from the sign-off report of the same database in
build/signoff/kalinite_dpd-eco (SHA-256 2eeceb87682008ce). They are not timed
again here.

.. list-table:: Hold buffers, run r16
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Hold buffers (instances named hold<N> and hold_shift<N>)
     - 3,739
   * - Insertions reported by the flow logs
     - 2,349 (4_1_cts.log, 5_1_grt.log, 6_0_eco.log)
   * - Hold-buffer area
     - 272.6 um2
   * - Standard-cell area
     - 7,391.0 um2
   * - Share of the standard-cell area
     - 3.69%, limit 8%
   * - Check verdict
     - PASS

.. list-table:: Hold buffers by contributor, run r16
   :header-rows: 1
   :widths: 52 14 14 20

   * - Contributor
     - Buffers
     - Area (um2)
     - Share of the hold-buffer area
   * - SRAM outputs into registers
     - 0
     - 0.0
     - 0.0%
   * - Registers into SRAM inputs
     - 869
     - 63.4
     - 23.3%
   * - Scan ports (scan_in, scan_en, scan_mode, scan_out)
     - 15
     - 1.1
     - 0.4%
   * - Functional ports
     - 484
     - 35.3
     - 12.9%
   * - Coefficient swap (shadow bank and swap strobe into the active groups)
     - 57
     - 4.2
     - 1.5%
   * - Shift hops between the clk_obs and clk_dsp trees
     - 0
     - 0.0
     - 0.0%
   * - Shift hops within one tree
     - 2,093
     - 152.6
     - 56.0%
   * - Other register-to-register paths
     - 221
     - 16.1
     - 5.9%
   * - Total
     - 3,739
     - 272.6
     - 100%

Chains at SRAM pins, by macro type: fakeram7_128x64 365, fakeregfile_128x64
348, fakeram7_256x32 156. A chain that reaches two macro types is counted
under both.

Chains at ports, by port: obs_data 265, samp_data 200, scan_in 15, dac_code
10, samp_type 6, stat_ready 3.

Other register-to-register chains, by the unit of their first functional sink:
u_predistorter 83, u_capture 63, u_coef_store 53, u_learner 13,
u_packet_filter 7, u_dsp_reset_sync 1, u_obs_reset_sync 1.

321 chains reach both a scan input and a functional pin and are counted in the
functional rows. 542 traces had to pass a logic gate, and 0 stopped at the
256-net bound of the trace.

.. list-table:: Worst hold slack in ps, sign-off of run r16
   :header-rows: 1
   :widths: 8 8 12 32 10 30

   * - Mode
     - Corner
     - Registers and inputs
     - Path
     - Outputs
     - Path
   * - func
     - SS
     - +31.6
     - u_packet_filter.ro_buffer[0][40]/QN to u_capture.cap_x_q[13]/SI
     - +106.4
     - u_packet_filter.stat_data[28]/QN to stat_data[28]
   * - func
     - TT
     - +21.5
     - u_predistorter.bank.fir_taps[51]/QN to u_learner.u_multiply_add.stage1_q[1][5]/SI
     - +72.7
     - u_packet_filter.stat_data[10]/QN to stat_data[10]
   * - func
     - FF
     - +14.9
     - u_packet_filter.delay[1]/QN to u_coef_store.shadow_we/SI
     - +52.2
     - u_packet_filter.stat_data[2]/QN to stat_data[2]
   * - shift
     - SS
     - +20.1
     - scan_in[10] to u_packet_filter.reply1_header[24]/SI
     - +96.4
     - u_coef_store.load_word_p1[2]/QN to scan_out[9]
   * - shift
     - TT
     - +16.7
     - scan_in[10] to u_packet_filter.reply1_header[24]/SI
     - +64.2
     - u_coef_store.load_word_p1[2]/QN to scan_out[9]
   * - shift
     - FF
     - +14.9
     - u_packet_filter.delay[1]/QN to u_coef_store.shadow_we/SI
     - +46.0
     - u_coef_store.load_word_p1[2]/QN to scan_out[9]

.. list-table:: Worst hold path of each clock at TT and FF, sign-off of run r16
   :header-rows: 1
   :widths: 14 10 10 28 28 10

   * - Mode and corner
     - Clock
     - Slack (ps)
     - From
     - To
     - SRAM pin
   * - func TT
     - clk_dsp
     - +21.5
     - u_predistorter.bank.fir_taps[51]
     - u_learner.u_multiply_add.stage1_q[1][5]
     - no
   * - func TT
     - clk_obs
     - +23.9
     - u_capture.lb_wdata_q[23]
     - u_capture.lb_wdata_q[34]
     - no
   * - func FF
     - clk_dsp
     - +14.9
     - u_packet_filter.delay[1]
     - u_coef_store.shadow_we
     - no
   * - func FF
     - clk_obs
     - +15.0
     - u_capture.lb_target_q[8]
     - u_capture.cnt_obs[10]
     - no
   * - shift TT
     - clk_scan
     - +16.7
     - scan_in[10]
     - u_packet_filter.reply1_header[24]
     - no
   * - shift FF
     - clk_scan
     - +14.9
     - u_packet_filter.delay[1]
     - u_coef_store.shadow_we
     - no

Sign-off times every path from or to a macro pin with the macros' typical
Liberty at all three corners, and says so in its slack check ("paths that
touch fakeram7_128x64, fakeram7_256x32, fakeregfile_128x64 are estimates: the
timing views are typical only"). The figures that rest on those views are the
SRAM rows of the contributor table, the rows marked yes in the path table
above, and the following endpoints, whose worst hold path starts or ends at an
SRAM pin.

.. list-table:: Hold endpoints on SRAM paths, sign-off of run r16
   :header-rows: 1
   :widths: 8 8 16 14 54

   * - Mode
     - Corner
     - Endpoints
     - Worst slack (ps)
     - Path
   * - func
     - SS
     - 654 of 11,342
     - +75.3
     - u_coef_store.ram_ce/QN to u_coef_store.u_ram.u_ram/ce_in
   * - func
     - TT
     - 654 of 11,342
     - +38.3
     - u_coef_store.ram_ce/QN to u_coef_store.u_ram.u_ram/ce_in
   * - func
     - FF
     - 654 of 11,342
     - +15.0
     - u_coef_store.ram_address[7]/QN to u_coef_store.u_ram.u_ram/addr_in[7]
   * - shift
     - SS
     - 640 of 11,240
     - +91.2
     - u_capture.lb_wdata_q[35]/QN to u_capture.g_bank[1].u_loopback_ram.u_ram/wdata_in[35]
   * - shift
     - TT
     - 640 of 11,240
     - +43.9
     - u_capture.lb_wdata_q[35]/QN to u_capture.g_bank[1].u_loopback_ram.u_ram/wdata_in[35]
   * - shift
     - FF
     - 640 of 11,240
     - +15.0
     - u_coef_store.ram_address[7]/QN to u_coef_store.u_ram.u_ram/addr_in[7]

The verdict of this sign-off report is FAIL. Every hold item of its slack
check passed.

.. end of the part written by scripts/write_hold_report.py

Limits of this report
=====================

The hold-buffer figures come from ``make check-hold-buffers``, which
reads the database and times nothing. The slack figures are quoted from
the sign-off report folder of the same run and were not timed again by a
project script. The hold.rpt files of sign-off list only the first few
paths of each clock group, so the path table gives the worst path of each
clock and not every path near it.

Every figure on an SRAM path rests on the typical-only views of the
fakeram and fakeregfile macros. The constraints derate those views by
10%, but their hold and clock-to-output at SS and FF are not modelled, so
the SRAM rows and the marked paths are estimates.

The breakdown sorts chains by names and pin types in the netlist, and does
not ask the timer which endpoint a buffer was inserted for. A buffer on a
chain with both a scan input and a functional sink is therefore counted
once, in the functional row.

Regenerating
============

``make hold-report`` runs the check on the database of the run and then
the generator on the check's log and the run's sign-off folder::

   make hold-report FLOW_VARIANT=eco REPORT_SIGNOFF=build/signoff/kalinite_dpd-eco REPORT_RUN=r13

REPORT_SIGNOFF names the sign-off folder, build/signoff/kalinite_dpd by
default. ``make release`` runs it on the ECO's database with the ECO's
sign-off folder, build/signoff/kalinite_dpd-eco, at the end of a full run.

The generator replaces only the part between its two markers. It stops
with a FAIL line and leaves the file as it was when an input is missing or
cannot be read, or when the check read another database than sign-off.
