================================
Hold report, 40 GS/s speed grade
================================

Hold on the routed speed grade is repaired by the resizer at SS and FF
together, with 15 ps of margin, once after the clock tree and once after
global routing, as on the one-tap slice. The post-route repair stage
(``make PRODUCT=kalinite_dpd_40g eco``, which runs flow/eco.tcl on sign-off's
extraction) then repairs the routed database again at SS, TT and FF together,
with 15 ps of margin, timing func with the func and scan constraints and shift
with the shift and scan constraints, each in sessions of its own, as on the
two-tap derivative. Every one of these steps inserts BUFx2 cells named
hold<N> (those that mend shift endpoints hold_shift<N>), and the count, the
area and the breakdown below are of those cells in the repaired database. The
limit of 8% of the standard-cell area and the goals of at least +10 ps of hold
at TT and FF in both modes are the grade's (*Kalinite-DPD specification*,
section Speed grade at 40 GS/s, Size, hold and power).

The buffers are sorted by the chain that they sit in, with the rules and the
order given in *Hold report* for the one-tap slice. The check and the
generator are the same for all three products.

Figures
=======

.. begin of the part written by scripts/write_hold_report.py
.. Written from the check log and the sign-off folder, so edit the generator instead.

This part is written by scripts/write_hold_report.py. The figures in it are
from run g04. The hold-buffer figures are taken from the log of
``make check-hold-buffers`` (build/checks_40g/hold-buffers.log) on
build/kalinite_dpd_40g/results/asap7/kalinite_dpd_40g/eco/6_final.odb, and the
slack figures from the sign-off report of the same database in
build/signoff/kalinite_dpd_40g-eco (SHA-256 34e949995ba286e1). They are not
timed again here.

.. list-table:: Hold buffers, run g04
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Hold buffers (instances named hold<N> and hold_shift<N>)
     - 4,077
   * - Insertions reported by the flow logs
     - 4,071 (4_1_cts.log, 5_1_grt.log, 6_0_eco.log)
   * - Hold-buffer area
     - 297.2 um2
   * - Standard-cell area
     - 7,468.9 um2
   * - Share of the standard-cell area
     - 3.98%, limit 8%
   * - Check verdict
     - PASS

.. list-table:: Hold buffers by contributor, run g04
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
     - 980
     - 71.4
     - 24.0%
   * - Scan ports (scan_in, scan_en, scan_mode, scan_out)
     - 16
     - 1.2
     - 0.4%
   * - Functional ports
     - 472
     - 34.4
     - 11.6%
   * - Coefficient swap (shadow bank and swap strobe into the active groups)
     - 311
     - 22.7
     - 7.6%
   * - Shift hops between the clk_obs and clk_dsp trees
     - 0
     - 0.0
     - 0.0%
   * - Shift hops within one tree
     - 2,089
     - 152.3
     - 51.2%
   * - Other register-to-register paths
     - 209
     - 15.2
     - 5.1%
   * - Total
     - 4,077
     - 297.2
     - 100%

Chains at SRAM pins, by macro type: fakeram7_128x64 428, fakeregfile_128x64
389, fakeram7_256x32 163. A chain that reaches two macro types is counted
under both.

Chains at ports, by port: obs_data 257, samp_data 208, scan_in 16, samp_type
5, dac_code 2.

Other register-to-register chains, by the unit of their first functional sink:
u_predistorter 104, u_capture 61, u_coef_store 17, u_packet_filter 12,
u_learner 11, scan_lockup_0 2, u_obs_reset_sync 1, u_dsp_reset_sync 1.

489 chains reach both a scan input and a functional pin and are counted in the
functional rows. 748 traces had to pass a logic gate, and 0 stopped at the
256-net bound of the trace.

.. list-table:: Worst hold slack in ps, sign-off of run g04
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
     - +26.5
     - u_predistorter.bank.fir_taps[55]/QN to u_predistorter.bank.shadow_fir[54]/SI
     - +113.9
     - u_packet_filter.stat_data[7]/QN to stat_data[7]
   * - func
     - TT
     - +20.7
     - u_predistorter.bank.fir_taps[55]/QN to u_predistorter.bank.shadow_fir[54]/SI
     - +78.2
     - u_packet_filter.stat_data[2]/QN to stat_data[2]
   * - func
     - FF
     - +14.5
     - u_predistorter.bank.shadow_fir[40]/QN to u_packet_filter.pf_sample[6]/SI
     - +56.3
     - u_packet_filter.stat_data[2]/QN to stat_data[2]
   * - shift
     - SS
     - +25.1
     - scan_in[2] to u_packet_filter.ro_buffer[2][26]/SI
     - +90.4
     - u_predistorter.tributary[0].square_sum5[29]/QN to scan_out[15]
   * - shift
     - TT
     - +18.9
     - scan_in[4] to u_packet_filter.reply1_header[1]/SI
     - +61.1
     - u_predistorter.tributary[0].square_sum5[29]/QN to scan_out[15]
   * - shift
     - FF
     - +14.5
     - u_predistorter.bank.shadow_fir[40]/QN to u_packet_filter.pf_sample[6]/SI
     - +44.1
     - u_predistorter.tributary[0].square_sum5[29]/QN to scan_out[15]

.. list-table:: Worst hold path of each clock at TT and FF, sign-off of run g04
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
     - +20.7
     - u_predistorter.bank.fir_taps[55]
     - u_predistorter.bank.shadow_fir[54]
     - no
   * - func TT
     - clk_obs
     - +23.6
     - u_capture.u_sync_dsp_running.stage1_q
     - u_capture.u_sync_dsp_running.q
     - no
   * - func FF
     - clk_dsp
     - +14.5
     - u_predistorter.bank.shadow_fir[40]
     - u_packet_filter.pf_sample[6]
     - no
   * - func FF
     - clk_obs
     - +15.0
     - u_capture.lb_waddr_q[4]
     - u_capture.g_bank[1].u_loopback_ram.u_ram
     - yes
   * - shift TT
     - clk_scan
     - +18.9
     - scan_in[4]
     - u_packet_filter.reply1_header[1]
     - no
   * - shift FF
     - clk_scan
     - +14.5
     - u_predistorter.bank.shadow_fir[40]
     - u_packet_filter.pf_sample[6]
     - no

Sign-off times every path from or to a macro pin with the macros' typical
Liberty at all three corners, and says so in its slack check ("paths that
touch fakeram7_128x64, fakeram7_256x32, fakeregfile_128x64 are estimates: the
timing views are typical only"). The figures that rest on those views are the
SRAM rows of the contributor table, the rows marked yes in the path table
above, and the following endpoints, whose worst hold path starts or ends at an
SRAM pin.

.. list-table:: Hold endpoints on SRAM paths, sign-off of run g04
   :header-rows: 1
   :widths: 8 8 16 14 54

   * - Mode
     - Corner
     - Endpoints
     - Worst slack (ps)
     - Path
   * - func
     - SS
     - 654 of 11,338
     - +86.1
     - u_capture.oc_addr_q[4]/QN to u_capture.g_bank[2].u_capture_ram.u_ram/addr_in[4]
   * - func
     - TT
     - 654 of 11,338
     - +41.8
     - u_capture.oc_addr_q[4]/QN to u_capture.g_bank[0].u_capture_ram.u_ram/addr_in[4]
   * - func
     - FF
     - 654 of 11,338
     - +15.0
     - u_capture.lb_waddr_q[4]/QN to u_capture.g_bank[1].u_loopback_ram.u_ram/waddr_in[4]
   * - shift
     - SS
     - 640 of 11,236
     - +86.1
     - u_capture.oc_addr_q[4]/QN to u_capture.g_bank[2].u_capture_ram.u_ram/addr_in[4]
   * - shift
     - TT
     - 640 of 11,236
     - +41.8
     - u_capture.oc_addr_q[4]/QN to u_capture.g_bank[0].u_capture_ram.u_ram/addr_in[4]
   * - shift
     - FF
     - 640 of 11,236
     - +15.0
     - u_capture.lb_waddr_q[4]/QN to u_capture.g_bank[1].u_loopback_ram.u_ram/waddr_in[4]

The verdict of this sign-off report is PASS. Every hold item of its slack
check passed.

.. end of the part written by scripts/write_hold_report.py
