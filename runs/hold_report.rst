===========
Hold report
===========

Hold on the routed slice is repaired by the resizer at SS and FF together,
with 15 ps of margin, once after the clock tree and once after global
routing. It inserts BUFx2 cells named hold<N>, and the count, the area and
the breakdown below are of those cells in the final database. The limit of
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
from run r08. The hold-buffer figures are taken from the log of
``make check-hold-buffers`` (build/docs_dev/checks/hold-buffers.log) on
build/kalinite_dpd/results/asap7/kalinite_dpd/base/6_final.odb, and the slack
figures from the sign-off report of the same database in build/signoff_r08
(SHA-256 f2dcefa325c00676). They are not timed again here.

.. list-table:: Hold buffers, run r08
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Hold buffers (instances named hold<N>)
     - 3,856
   * - Insertions reported by the flow logs
     - 3,856 (4_1_cts.log, 5_1_grt.log)
   * - Hold-buffer area
     - 281.1 um2
   * - Standard-cell area
     - 7,661.2 um2
   * - Share of the standard-cell area
     - 3.67%, limit 8%
   * - Check verdict
     - PASS

.. list-table:: Hold buffers by contributor, run r08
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
     - 943
     - 68.7
     - 24.4%
   * - Scan ports (scan_in, scan_en, scan_mode, scan_out)
     - 13
     - 0.9
     - 0.3%
   * - Functional ports
     - 478
     - 34.8
     - 12.4%
   * - Coefficient swap (shadow bank and swap strobe into the active groups)
     - 90
     - 6.6
     - 2.3%
   * - Shift hops between the clk_obs and clk_dsp trees
     - 0
     - 0.0
     - 0.0%
   * - Shift hops within one tree
     - 2,159
     - 157.4
     - 56.0%
   * - Other register-to-register paths
     - 173
     - 12.6
     - 4.5%
   * - Total
     - 3,856
     - 281.1
     - 100%

Chains at SRAM pins, by macro type: fakeram7_128x64 436, fakeregfile_128x64
328, fakeram7_256x32 181. A chain that reaches two macro types is counted
under both.

Chains at ports, by port: obs_data 280, samp_data 192, scan_in 13, samp_type
5, stat_ready 1.

Other register-to-register chains, by the unit of their first functional sink:
u_predistorter 111, u_capture 34, u_packet_filter 21, u_coef_store 4,
u_dsp_reset_sync 1, u_obs_reset_sync 1, u_learner 1.

329 chains reach both a scan input and a functional pin and are counted in the
functional rows. 461 traces had to pass a logic gate, and 0 stopped at the
256-net bound of the trace.

.. list-table:: Worst hold slack in ps, sign-off of run r08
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
     - +29.3
     - u_predistorter.bank.shadow_fir[51]/QN to u_learner.u_multiply_add.stage2_q[0][4]/SI
     - +111.7
     - u_packet_filter.stat_data[8]/QN to stat_data[8]
   * - func
     - TT
     - +18.4
     - u_packet_filter.lrn_clear/QN to u_packet_filter.drops[4]/SI
     - +78.1
     - u_packet_filter.stat_data[8]/QN to stat_data[8]
   * - func
     - FF
     - +10.5
     - u_packet_filter.payload[14]/QN to u_packet_filter.staging[14]/D
     - +56.8
     - u_packet_filter.stat_data[9]/QN to stat_data[9]
   * - shift
     - SS
     - +16.0
     - scan_in[5] to u_packet_filter.stat_data[11]/SI
     - +93.6
     - u_predistorter.bank.active_fir[5]/QN to scan_out[13]
   * - shift
     - TT
     - +10.4
     - scan_in[5] to u_packet_filter.stat_data[11]/SI
     - +65.6
     - u_predistorter.bank.active_fir[5]/QN to scan_out[13]
   * - shift
     - FF
     - +7.6
     - scan_in[6] to u_predistorter.tributary[0].p12[6]/SI
     - +48.2
     - u_predistorter.bank.active_fir[5]/QN to scan_out[13]

.. list-table:: Worst hold path of each clock at TT and FF, sign-off of run r08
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
     - +18.4
     - u_packet_filter.lrn_clear
     - u_packet_filter.drops[4]
     - no
   * - func TT
     - clk_obs
     - +23.4
     - u_capture.lb_state_q[1]
     - u_capture.cap_ack_q
     - no
   * - func FF
     - clk_dsp
     - +10.5
     - u_packet_filter.payload[14]
     - u_packet_filter.staging[14]
     - no
   * - func FF
     - clk_obs
     - +14.5
     - u_capture.lb_state_q[1]
     - u_capture.cap_ack_q
     - no
   * - shift TT
     - clk_scan
     - +10.4
     - scan_in[5]
     - u_packet_filter.stat_data[11]
     - no
   * - shift FF
     - clk_scan
     - +7.6
     - scan_in[6]
     - u_predistorter.tributary[0].p12[6]
     - no

Sign-off times every path from or to a macro pin with the macros' typical
Liberty at all three corners, and says so in its slack check ("paths that
touch fakeram7_128x64, fakeram7_256x32, fakeregfile_128x64 are estimates: the
timing views are typical only"). The figures that rest on those views are the
SRAM rows of the contributor table, the rows marked yes in the path table
above, and the following endpoints, whose worst hold path starts or ends at an
SRAM pin.

.. list-table:: Hold endpoints on SRAM paths, sign-off of run r08
   :header-rows: 1
   :widths: 8 8 16 14 54

   * - Mode
     - Corner
     - Endpoints
     - Worst slack (ps)
     - Path
   * - func
     - SS
     - 654 of 11,344
     - +88.5
     - u_capture.lb_waddr_q[3]/QN to u_capture.g_bank[1].u_loopback_ram.u_ram/waddr_in[3]
   * - func
     - TT
     - 654 of 11,344
     - +41.7
     - u_capture.lb_waddr_q[3]/QN to u_capture.g_bank[1].u_loopback_ram.u_ram/waddr_in[3]
   * - func
     - FF
     - 654 of 11,344
     - +12.3
     - u_capture.oc_ce_q[2]/QN to u_capture.g_bank[2].u_capture_ram.u_ram/ce_in
   * - shift
     - SS
     - 645 of 11,247
     - +88.5
     - u_capture.lb_waddr_q[3]/QN to u_capture.g_bank[1].u_loopback_ram.u_ram/waddr_in[3]
   * - shift
     - TT
     - 645 of 11,247
     - +41.7
     - u_capture.lb_waddr_q[3]/QN to u_capture.g_bank[1].u_loopback_ram.u_ram/waddr_in[3]
   * - shift
     - FF
     - 645 of 11,247
     - +12.3
     - u_capture.oc_ce_q[2]/QN to u_capture.g_bank[2].u_capture_ram.u_ram/ce_in

The verdict of this sign-off report is FAIL. Every hold item of its slack
check passed. The slack items that did not pass are:

- pending/* (fail): nothing fails under the pending row kalinite_dpd:slack: remove the row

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

   make hold-report REPORT_RUN=r08 REPORT_SIGNOFF=build/signoff_r08

The generator replaces only the part between its two markers. It stops
with a FAIL line and leaves the file as it was when an input is missing or
cannot be read, or when the check read another database than sign-off.
