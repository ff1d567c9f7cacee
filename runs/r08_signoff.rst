Full sign-off of the routed slice
=================================

Run r08 repeats run r06 from the clock tree on commit 672c344, eight threads,
with two changes to flow/post_cts.tcl:

- the clock feed buffers are named ``*_feed_buffer``, apart from their nets,
  so that the Verilog netlist is legal (run r06 stopped eight sign-off checks
  with ``Cannot add cell `\clk_dsp_feed'``);
- padding of the clk_obs tree stops while that tree is still up to one pad
  ahead on placement parasitics. Run r06 padded it six times, and extracted
  after routing its mean came 21.9 ps after the clk_dsp tree's at SS in
  shift, against 20 ps.

Run r07 started the same repair with the first change alone and was
stopped at global route in favour of this run. Run r08 was built in a
flow-variant folder of its own and then moved to the base variant, where
``signoff/kalinite_dpd.toml`` reads it.

Flow
----

.. code-block:: text

   clk_obs tree ahead of the clk_dsp tree by ff 1.7 ss 13.7 ps with 5 pads
   Padded the clk_obs tree with 5 buffers
   [INFO RSZ-0032] Inserted 3773 hold buffers.              (tree)
   [INFO RSZ-0032] Inserted 83 hold buffers.                (global route)
   [INFO DRT-0199]   Number of violations = 14255.          (first pass)
   [INFO DRT-0199]   Number of violations = 0.

Global routing had no overflow and left 11.9 ps of setup on global-route
parasitics (``u_learner.phase_q[3]``). The detailed router finished with no
marker.

Sign-off
--------

``signoff run signoff/kalinite_dpd.toml`` in func and shift at SS, TT and FF,
on the database and GDS of this run. Every check passed except rtl, listed
below. The other failures of that run were only pending rows under which
nothing failed any longer, which were then removed.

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
     - +6.4
     - +29.3
     - +159.8
     - +18.4
     - +237.9
     - +10.5
   * - shift
     - +202.6
     - +16.0
     - +404.3
     - +10.4
     - +510.5
     - +7.6

.. list-table:: Worst path of each mode and corner
   :header-rows: 1

   * - mode, corner, check
     - from
     - to
   * - func SS setup
     - u_dsp_reset_sync.rst
     - u_predistorter.tributary[1].shaper.sum_rows[60]
   * - func SS hold
     - u_predistorter.bank.shadow_fir[51]
     - u_learner.u_multiply_add.stage2_q[0][4]
   * - func TT setup
     - stat_ready
     - u_packet_filter.queue_filled[2]
   * - func TT hold
     - u_packet_filter.lrn_clear
     - u_packet_filter.drops[4]
   * - func FF setup
     - stat_ready
     - u_packet_filter.stream_words[1]
   * - func FF hold
     - u_packet_filter.payload[14]
     - u_packet_filter.staging[14]
   * - shift SS setup
     - stat_ready
     - u_packet_filter.queue_filled[2]
   * - shift SS hold
     - scan_in[5]
     - u_packet_filter.stat_data[11]
   * - shift TT setup
     - stat_ready
     - u_packet_filter.stat_data[16]
   * - shift TT hold
     - scan_in[5]
     - u_packet_filter.stat_data[11]
   * - shift FF setup
     - stat_ready
     - u_packet_filter.stat_data[16]
   * - shift FF hold
     - scan_in[6]
     - u_predistorter.tributary[0].p12[6]

The worst setup path runs from the clk_dsp reset synchronizer through the
sample gating and the shaper's Booth rows and 7-level carry-save tree:

.. code-block:: text

   ^ u_dsp_reset_sync.rst$_DFF_PN1_/CLK (DFFASRHQNx1_ASAP7_75t_SL)    0.2923
   ^ ...shaper.sum_rows[60]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)              1.0996   data arrival time
   ^ ...shaper.sum_rows[60]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)            1.1287
                                                         -0.0267    1.1020   clock uncertainty
                                                         -0.0239    1.1060   library setup time
                                                                    0.0064   slack (MET)

The worst hold path at FF in func mode goes from one packet-filter register
to the next through two cells, and its capture clock passes the register
clock gate behind three delay buffers of the tree:

.. code-block:: text

   ^ u_packet_filter.payload[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)       0.1408
   v u_packet_filter.staging[14]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)    0.1976   data arrival time
   ^ u_packet_filter.u_register_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)     0.1422
   ^ u_packet_filter.staging[14]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)  0.1791
                                                          0.0100    0.1891   clock uncertainty

.. list-table:: Other figures of the run
   :header-rows: 1

   * - figure
     - value
   * - clock skew, worst domain (sign-off)
     - 42.3 ps
   * - clock-pin slew at TT (sign-off)
     - 31.1 ps
   * - mean clock arrival at SS, clk_dsp / clk_obs / clk_scan
     - 273.3 / 282.1 / 271.5 ps
   * - static IR drop at SS, VDD / VSS
     - 15.8 mV (2.50%) / 16.1 mV (2.55%)
   * - power in the workload run
     - 75.4 mW, of which 51.5 mW in the nine SRAMs (see below)
   * - utilization, cells, taps and macros
     - 56.2%
   * - placed cells, cell area
     - 58,312, 7,661 um2
   * - DRC markers judged / of stock rules
     - 0 / 20,947
   * - router markers
     - 0

The SRAMs' 51.5 mW is not their stated draw alone. Sign-off's power check
sums the macros' Liberty power at the workload's activity, 34.5 mW, mostly the
clock pins' internal energy (1.345 pJ an edge on each 128x64 view), and adds
the stated draw of the limits' power table, 2 mW for each 128x64 macro and
1 mW for the 256x32, 17.0 mW in all. The 17 mW of the specification's supply
estimate is that stated draw. Lines from the run's power report and its
instance table:

.. code-block:: text

   total           75.37 mW on the run test=workload, mode func, corner SS
   macro_power_mw  51.48
   note: the power of fakeram7_128x64, fakeregfile_128x64, fakeram7_256x32 is
         only what Liberty and power.macro_mw state, if anything
   u_capture.g_bank[0].u_capture_ram.u_ram    fakeram7_128x64     3.158 mW
   u_capture.g_bank[0].u_loopback_ram.u_ram   fakeregfile_128x64  4.673 mW
   u_coef_store.u_ram.u_ram                   fakeram7_256x32     3.161 mW
   (nine instances, 34.48 mW)

Hold report
-----------

The specification asks for hold at TT in both modes and for the hold-buffer
area. Sign-off's slack check times hold at TT in each mode, one session a
corner on its own extraction: +18.4 ps in func and +10.4 ps in shift, as in
the table above. ``make checks`` counts the buffers that repair_timing named
``hold*``:

.. code-block:: text

   PASS hold-buffers: 3856 hold buffers, 281.1 um2, 3.67% of the standard-cell area, limit 8%

The project's checks
--------------------

.. code-block:: text

   scan-shift    PASS    109s  PASS scan-shift: 16 chains of 334 to 335 flops (5350 in all), 770 bits each shifted through with the traced length and polarity
   four-state    PASS      6s  PASS four-state: stat_valid known in all 546 cycles after reset, idle and with 9 packets (12 words accepted)
   utilization   PASS      1s  PASS utilization: 56.2% of the core (cells, taps and macros), limit 60%
   clock-tree    PASS     66s  PASS clock-tree: skew at most 40.4 ps (limit 80), insertion at most 298.9 ps (limit 350) at SS, trees within 20 ps, parasitics extracted with rcx_patterns.rules
   slvt          PASS      2s  PASS slvt: 7820 of 58312 standard cells are SLVT, 13.4%, limit 35%
   hold-buffers  PASS      2s  PASS hold-buffers: 3856 hold buffers, 281.1 um2, 3.67% of the standard-cell area, limit 8%

Each check's selftest was seen to fail on its bad input (``make
checks-selftest``).

The rtl check
-------------

The first sign-off run on this database failed rtl alone:

.. code-block:: text

   fail registers: 244 of 5559 registers' next states differ from the RTL:
   u_packet_filter.queue[1][0], u_packet_filter.queue[1][10], ... and 239 more

Synthesis reads the reply queue (``logic [32:0] queue [16]``) and the
learner's ``fetch_dest [3]`` as memories, merges the queue's sixteen write
ports into two words of 264 bits and maps them to registers named
``queue[0][0..263]`` and ``queue[1][0..263]``. The check reads the RTL's
queue as sixteen words of 33 bits, so ``queue[1][0]`` names different bits on
the two sides, and the registers that they feed (the status data, the
learner's operands) could not be paired either. The equivalence of the final
netlist with the synthesized one passed.

Synthesizing with read_slang's ``--no-implicit-memories`` was tried on the
synthesized netlist alone: it flattened every unpacked array into one vector,
so 36 registers still differed and 164 of the RTL's had no partner
(u_learner.phi_q and others). The two arrays were instead listed under
[[retimed]] in the sign-off configuration, with the reason above, as the
check's own note proposes for recoded registers. The check then passed, with
2 of 17,344 compare points (``u_learner.gain4_q[0][17]`` and
``[1][17]``) resting on 20,000 random cycles rather than a proof:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 148 s
        fail pending/*: nothing fails under the pending row kalinite_dpd:rtl: remove the row
        note: not a full proof: 2 of 17344 compare points rest on 20000 random cycles

The last line of that run is the pending row, which was then removed.

Verdict
-------

The full run again, with the [[retimed]] entry and no pending row, written to
runs/signoff.csv with ``--record``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 130 s
   PASS  gatesim      22 of 22 items passed, 453 s
   PASS  ir           2 of 2 items passed, 475 s
   PASS  drc          3 of 3 items passed, 491 s
   PASS  rtl          7 of 7 items passed, 545 s
   SIGNOFF PASS kalinite_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The stages of this run were made one by one, the tree and later stages in a
flow-variant folder that was then moved to the base one. Run r09 then ran
``make signoff`` in one piece from a clean checkout of commit d565839, in
82 minutes on eight threads with CI beside it for the first 13. Its
6_final.odb has the same MD5 sum as this run's (5e124ad8945ac76f8a068064ae0d2f63),
and its sign-off, checks and views passed:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kalinite_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS views: every view present, pins agree across LEF, Liberty and netlists
   make signoff rc=0

Against the outline goal
------------------------

The locked limits later gained a goal on the outline fixed at RTL freeze,
die_area_um2 at most 19,550. Sign-off ran again on this run's database from a
clean checkout of commit d2230e7, which holds the new limits file and nothing
else new, with ``-j 4``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kalinite_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals item in report.json reads ``die_area_um2``, ``pass``,
``19550 (at most 19550)``.
