Release run r11
===============

Run r11 is release 1.0. ``make signoff REPORT_RUN=r11`` ran in one piece from
a clean checkout of commit b6f828c with an empty build folder, eight threads,
in 79 minutes, and exited with status 0. It holds the FIR taps registered
ahead of the swap strobe (change C1 of the design review), the flow's 15%
slew margin and the clock buffers beside far registers. Sign-off ran at the
release bars (``--release``), in func and shift at SS, TT and FF, and gave
SIGNOFF PASS with nothing open. The 6_final.odb of the run has the MD5 sum
9ce058ffe91c659c3f22ebce7deab9cc.

Flow
----

.. code-block:: text

   repair_design -verbose -slew_margin 15                   (placement, global route)
   Buffered 3 registers far from their leaf buffers         (u_capture, 58 um)
   Padded the clk_obs tree with 5 buffers
   [INFO RSZ-0032] Inserted 3532 hold buffers.              (tree)
   [INFO RSZ-0032] Inserted 83 hold buffers.                (global route)
   [INFO DRT-0199]   Number of violations = 13293.          (first pass)
   [INFO DRT-0199]   Number of violations = 0.

Global routing had no overflow.

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 125 s
   PASS  slack        42 of 42 items passed, 127 s
   PASS  clocks       13 of 13 items passed, 299 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kalinite_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Worst slack, extracted parasitics, 5% OCV (ps)
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +11.9
     - +23.5
     - +164.9
     - +16.7
     - +238.2
     - +6.8
   * - shift
     - +203.1
     - +7.1
     - +407.8
     - +6.3
     - +519.2
     - +5.2

.. list-table:: Worst path of each mode and corner
   :header-rows: 1

   * - mode, corner, check
     - from
     - to
   * - func SS setup
     - u_predistorter.bank.gain[7]
     - u_predistorter.tributary[0].gain_sum14[14]
   * - func SS hold
     - u_packet_filter.pf_sample[33]
     - u_learner.sum_low_q[9] (SI)
   * - func TT setup
     - stat_ready
     - u_packet_filter.stream_words[9]
   * - func TT hold
     - u_predistorter.bank.shadow_fir[12]
     - u_packet_filter.staging[6] (SI)
   * - func FF setup
     - stat_ready
     - u_packet_filter.stream_words[8]
   * - func FF hold
     - u_capture.lb_raddr_q[2]
     - u_capture.g_bank[3].u_loopback_ram.u_ram/raddr_in[2]
   * - shift SS setup
     - stat_ready
     - u_packet_filter.stream_words[7]
   * - shift SS hold
     - scan_in[9]
     - u_packet_filter.queue[0][134] (SI)
   * - shift TT setup
     - stat_ready
     - u_packet_filter.stream_words[7]
   * - shift TT hold
     - scan_in[9]
     - u_packet_filter.queue[0][134] (SI)
   * - shift FF setup
     - stat_ready
     - u_packet_filter.stream_words[8]
   * - shift FF hold
     - scan_in[15]
     - u_predistorter.bank.shadow_poly[40] (SI)

The worst setup path is now the gain register's fanout into the gain rows at
stage 14. ``bank.gain[7]`` drives about 155 gates through three buffers in a
chain, which take 181 ps before the first gate:

.. code-block:: text

   v u_predistorter.bank.gain[7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   0.3674
   v place6733/Y (BUFx10_ASAP7_75t_L)           37 loads            0.4135
   v load_slew10932/Y (BUFx16f_ASAP7_75t_R)     62 loads            0.4747
   v place6732/Y (BUFx6f_ASAP7_75t_L)           58 loads            0.5488
   v _076673_/Y (OR3x1_ASAP7_75t_R)                                 0.6634
   ^ ...tributary[0].gain_sum14[14]$_DFF_P_/D                       1.1060   data arrival time
                                                                    0.0119   slack (MET)

``make setup-groups`` on the run gives the shaper +27.9 ps on the sample side
and +47.6 ps from the tap register, and no path from the reset synchronizer
or the swap strobe reaches it:

.. code-block:: text

   group               starts  slack ps  worst path
   reset_sync               4     208.8  u_dsp_reset_sync.rst -> u_learner.u_learn_gate.u_icg/ENA
   swap_strobe              1     729.0  u_coef_store.swap_strobe -> u_predistorter.bank.strobe_early[1]
   shaper_taps            192      47.6  u_predistorter.bank.fir_taps[37] -> ...tributary[0].shaper.sum_rows[82]
   shaper_samples         100      27.9  u_packet_filter.pf_sample[25] -> ...tributary[1].shaper.sum_rows[37]

.. list-table:: Other figures of the run
   :header-rows: 1

   * - figure
     - value
   * - clock skew, worst domain (sign-off)
     - 55.4 ps
   * - clock-pin slew at TT (sign-off)
     - 25.1 ps
   * - mean clock arrival at SS, clk_dsp / clk_obs / clk_scan
     - 275.8 / 280.5 / 275.2 ps
   * - static IR drop at SS, VDD / VSS
     - 15.8 mV (2.50%) / 16.1 mV (2.55%)
   * - power in the workload run
     - 74.3 mW, of which 51.5 mW in the SRAMs (Liberty 34.5, stated 17.0)
   * - utilization, cells, taps and macros
     - 54.9%
   * - placed cells, logic cells, cell area
     - 55,644, 49,087, 7,401.5 um2
   * - DRC markers judged / of stock rules
     - 0 / 20,643
   * - router markers
     - 0
   * - coverage, lines / branches
     - 99.5% / 98.3%
   * - mutants caught, all / control
     - 30 of 30 / 19 of 20
   * - gate-level simulation
     - 11 of 11 runs on both netlists, from three random starts and all ones

Project checks
--------------

.. code-block:: text

   PASS scan-shift: 16 chains of 334 to 335 flops (5350 in all), 770 bits each shifted through with the traced length and polarity
   PASS four-state: stat_valid known in all 546 cycles after reset, idle and with 9 packets (12 words accepted)
   PASS utilization: 54.9% of the core (cells, taps and macros), limit 60%
   PASS clock-tree: skew at most 55.4 ps (limit 80), insertion at most 316.2 ps (limit 350) at SS, trees within 20 ps
   PASS slvt: 7105 of 55644 standard cells are SLVT, 12.8%, limit 35%
   PASS hold-buffers: 3615 hold buffers, 263.5 um2, 3.56% of the standard-cell area, limit 8%
   PASS views: every view present, pins agree across LEF, Liberty and netlists

The latest register clock at SS is that of ``u_capture.dac_prev_q[15]``, one
of the three registers that got a clock buffer of their own. They arrive
about 17 ps after the rest of the clk_dsp tree, which sets the skew (55.4 ps,
against 40.4 ps in run r08) and the largest insertion delay (316.2 ps).
The clk_obs tree's skew is 22.1 ps.

The hold report (runs/hold_report.rst) and the generated tables of the
integration notes were written by the run from its checks, views and
sign-off folder.

Against run r08
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r11
   * - setup, worst (func, SS)
     - +6.4 ps
     - +11.9 ps
   * - setup into the shaper
     - +6.4 ps
     - +27.9 ps
   * - hold, worst (shift, FF)
     - +7.6 ps
     - +5.2 ps
   * - hold, TT func / shift
     - +18.4 / +10.4 ps
     - +16.7 / +6.3 ps
   * - synthesized cells
     - 55,946
     - 54,192
   * - cell area
     - 7,661 um2
     - 7,401 um2
   * - hold buffers
     - 3,856, 3.67%
     - 3,615, 3.56%
   * - clock skew (sign-off)
     - 42.3 ps
     - 55.4 ps
   * - power
     - 75.4 mW
     - 74.3 mW

Setup gained 5.5 ps at the top and 21.5 ps at the shaper, and the change of
run r10 is kept. Hold lost 2.4 ps at FF in shift, on a scan-in port path,
and the clock skew grew by the far registers' buffers. Both stay within
their limits.

Record
------

The release run compared its figures with run r10's, which runs/signoff.csv
held, and passed. A second sign-off of the same database, with ``--record``
(which the release bars do not allow in the same run), then wrote r11's
figures to runs/signoff.csv. It gave SIGNOFF PASS with 28 checks, the record
not applicable.
