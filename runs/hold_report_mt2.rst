===============================
Hold report, two-tap derivative
===============================

Hold on the routed derivative ``kalinite_dpd_mt2`` is repaired by the
resizer at SS and FF together, with 15 ps of margin, once after the clock
tree and once after global routing, as on the one-tap slice. The post-route
repair stage (``make PRODUCT=kalinite_dpd_mt2 eco``, which runs flow/eco.tcl
on sign-off's extraction) then repairs the routed database again at SS, TT
and FF together, with 15 ps of margin, timing func with the func and scan
constraints and shift with the shift and scan constraints, each in sessions
of its own. Every one of these steps inserts BUFx2 cells named hold<N> (those
that mend shift endpoints hold_shift<N>), and the count, the area and the
breakdown below are of those cells in the repaired database. The limit of 8% of the
standard-cell area is the one-tap slice's (*Kalinite-DPD specification*,
section Hold budget). The derivative must also keep at least +10 ps of hold
at TT and FF in both modes (*Kalinite-DPD specification*, section Two-tap
derivative, Targets).

The buffers are sorted by the chain that they sit in, with the rules and
the order given in *Hold report* for the one-tap slice. The check and the
generator are the same for both products.

At two taps each lane carries two tap chains, and the shadow bank and the
swap strobe fan out to the coefficients of both. In release run m04 the
coefficient swap row holds 413 buffers, against 37 in the one-tap slice's run
r13.

Figures
=======

.. begin of the part written by scripts/write_hold_report.py
.. Written from the check log and the sign-off folder, so edit the generator instead.

This part is written by scripts/write_hold_report.py. The figures in it are
from run m05. The hold-buffer figures are taken from the log of
``make check-hold-buffers`` (build/checks_mt2/hold-buffers.log) on
build/kalinite_dpd_mt2/results/asap7/kalinite_dpd_mt2/eco/6_final.odb, and the
slack figures from the sign-off report of the same database in
build/signoff/kalinite_dpd_mt2-eco (SHA-256 1c7bfdfbe881f863). They are not
timed again here.

.. list-table:: Hold buffers, run m05
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Hold buffers (instances named hold<N> and hold_shift<N>)
     - 4,346
   * - Insertions reported by the flow logs
     - 541 (4_1_cts.log, 5_1_grt.log, 6_0_eco.log)
   * - Hold-buffer area
     - 316.8 um2
   * - Standard-cell area
     - 9,835.0 um2
   * - Share of the standard-cell area
     - 3.22%, limit 8%
   * - Check verdict
     - PASS

.. list-table:: Hold buffers by contributor, run m05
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
     - 738
     - 53.8
     - 17.0%
   * - Scan ports (scan_in, scan_en, scan_mode, scan_out)
     - 16
     - 1.2
     - 0.4%
   * - Functional ports
     - 512
     - 37.3
     - 11.8%
   * - Coefficient swap (shadow bank and swap strobe into the active groups)
     - 401
     - 29.2
     - 9.2%
   * - Shift hops between the clk_obs and clk_dsp trees
     - 0
     - 0.0
     - 0.0%
   * - Shift hops within one tree
     - 2,504
     - 182.5
     - 57.6%
   * - Other register-to-register paths
     - 175
     - 12.8
     - 4.0%
   * - Total
     - 4,346
     - 316.8
     - 100%

Chains at SRAM pins, by macro type: fakeram7_128x64 387, fakeregfile_128x64
197, fakeram7_256x32 156. A chain that reaches two macro types is counted
under both.

Chains at ports, by port: obs_data 308, samp_data 196, scan_in 16, samp_type
5, dac_code 2, stat_ready 1.

Other register-to-register chains, by the unit of their first functional sink:
u_predistorter 101, u_capture 43, u_coef_store 17, u_packet_filter 7,
u_learner 5, u_obs_reset_sync 1, u_dsp_reset_sync 1.

467 chains reach both a scan input and a functional pin and are counted in the
functional rows. 701 traces had to pass a logic gate, and 0 stopped at the
256-net bound of the trace.

.. list-table:: Worst hold slack in ps, sign-off of run m05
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
     - +30.4
     - u_predistorter.bank.coef_a5[33]/QN to u_predistorter.bank.shadow_poly[129]/SI
     - +117.0
     - u_predistorter.dac_code[5]/QN to dac_code[5]
   * - func
     - TT
     - +20.7
     - u_coef_store.wb_read_p1/QN to u_learner.wb_req/SI
     - +79.8
     - u_predistorter.dac_code[5]/QN to dac_code[5]
   * - func
     - FF
     - +14.9
     - u_predistorter.bank.shadow_poly[50]/QN to u_predistorter.bank.shadow_poly[51]/SI
     - +57.7
     - u_predistorter.dac_code[5]/QN to dac_code[5]
   * - shift
     - SS
     - +30.4
     - u_predistorter.bank.coef_a5[33]/QN to u_predistorter.bank.shadow_poly[129]/SI
     - +121.7
     - u_predistorter.tributary[0].shaper.sum_rows[83]/QN to scan_out[13]
   * - shift
     - TT
     - +20.7
     - u_coef_store.wb_read_p1/QN to u_learner.wb_req/SI
     - +83.3
     - u_learner.coef_q[0][6]/QN to scan_out[9]
   * - shift
     - FF
     - +14.9
     - u_predistorter.bank.shadow_poly[50]/QN to u_predistorter.bank.shadow_poly[51]/SI
     - +59.8
     - u_learner.coef_q[0][6]/QN to scan_out[9]

.. list-table:: Worst hold path of each clock at TT and FF, sign-off of run m05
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
     - u_coef_store.wb_read_p1
     - u_learner.wb_req
     - no
   * - func TT
     - clk_obs
     - +24.6
     - u_capture.u_sync_cap_req.stage1_q
     - u_capture.u_sync_cap_req.q
     - no
   * - func FF
     - clk_dsp
     - +14.9
     - u_predistorter.bank.shadow_poly[50]
     - u_predistorter.bank.shadow_poly[51]
     - no
   * - func FF
     - clk_obs
     - +15.0
     - u_capture.lb_wdata_q[1]
     - u_capture.g_bank[1].u_loopback_ram.u_ram
     - yes
   * - shift TT
     - clk_scan
     - +20.7
     - u_coef_store.wb_read_p1
     - u_learner.wb_req
     - no
   * - shift FF
     - clk_scan
     - +14.9
     - u_predistorter.bank.shadow_poly[50]
     - u_predistorter.bank.shadow_poly[51]
     - no

Sign-off times every path from or to a macro pin with the macros' typical
Liberty at all three corners, and says so in its slack check ("paths that
touch fakeram7_128x64, fakeram7_256x32, fakeregfile_128x64 are estimates: the
timing views are typical only"). The figures that rest on those views are the
SRAM rows of the contributor table, the rows marked yes in the path table
above, and the following endpoints, whose worst hold path starts or ends at an
SRAM pin.

.. list-table:: Hold endpoints on SRAM paths, sign-off of run m05
   :header-rows: 1
   :widths: 8 8 16 14 54

   * - Mode
     - Corner
     - Endpoints
     - Worst slack (ps)
     - Path
   * - func
     - SS
     - 654 of 13,966
     - +78.7
     - u_capture.lb_wdata_q[1]/QN to u_capture.g_bank[1].u_loopback_ram.u_ram/wdata_in[1]
   * - func
     - TT
     - 654 of 13,966
     - +38.2
     - u_capture.lb_wdata_q[1]/QN to u_capture.g_bank[1].u_loopback_ram.u_ram/wdata_in[1]
   * - func
     - FF
     - 654 of 13,966
     - +15.0
     - u_capture.lb_wdata_q[1]/QN to u_capture.g_bank[1].u_loopback_ram.u_ram/wdata_in[1]
   * - shift
     - SS
     - 640 of 13,864
     - +78.7
     - u_capture.lb_wdata_q[1]/QN to u_capture.g_bank[1].u_loopback_ram.u_ram/wdata_in[1]
   * - shift
     - TT
     - 640 of 13,864
     - +38.2
     - u_capture.lb_wdata_q[1]/QN to u_capture.g_bank[1].u_loopback_ram.u_ram/wdata_in[1]
   * - shift
     - FF
     - 640 of 13,864
     - +15.0
     - u_capture.lb_wdata_q[1]/QN to u_capture.g_bank[1].u_loopback_ram.u_ram/wdata_in[1]

The verdict of this sign-off report is PASS. Every hold item of its slack
check passed.

.. end of the part written by scripts/write_hold_report.py

Limits of this report
=====================

The hold-buffer figures come from ``make check-hold-buffers``, which reads
the database and times nothing. The slack figures are quoted from the
sign-off report folder of the same run and were not timed again by a project
script. The hold.rpt files of sign-off list only the first few paths of each
clock group, so the path table gives the worst path of each clock and not
every path near it.

Every figure on an SRAM path rests on the typical-only views of the fakeram
and fakeregfile macros, which the derivative uses exactly as the one-tap
slice does. The constraints derate those views by 10%, but their hold and
clock-to-output at SS and FF are not modelled, so the SRAM rows and the
marked paths are estimates.

The breakdown sorts chains by names and pin types in the netlist, and does
not ask the timer which endpoint a buffer was inserted for. A buffer on a
chain with both a scan input and a functional sink is therefore counted
once, in the functional row.

The count of insertions that the flow logs report is compared only with the
logs that the check was given (CHECK_LOGS). The part above names them.

Regenerating
============

``make hold-report`` for the derivative runs the check on the repaired
database and then the generator on the check's log and the repaired
database's sign-off folder, build/signoff/kalinite_dpd_mt2-eco::

   make PRODUCT=kalinite_dpd_mt2 FLOW_VARIANT=eco hold-report REPORT_RUN=mNN

With PRODUCT=kalinite_dpd_mt2, REPORT_SIGNOFF defaults to
build/signoff/kalinite_dpd_mt2-FLOW_VARIANT, the check writes its log into
build/checks_mt2, and the generator writes this file. The generator replaces
only the part between its two markers. It stops with a FAIL line and leaves
the file as it was when an input is missing or cannot be read, or when the
check read another database than sign-off.
