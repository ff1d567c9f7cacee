Setup margin at SS: the tap multiplexer
=======================================

Run r08 met setup at SS in func mode by 6.4 ps. Its worst path starts at the
clk_dsp reset synchronizer, which a chip team's extra derate would break
first, so the path was taken apart before release. ``make setup-groups``
(scripts/report_setup_groups.tcl) times the final database at SS in func mode
with sign-off's SS parasitics and the mode's constraints, and reports the
worst path from each group of startpoints. On run r08 it gives the same
worst slack as sign-off.

Run r08
-------

.. code-block:: text

   group               starts  slack ps  worst path
   reset_sync               4       6.4  u_dsp_reset_sync.rst -> ...tributary[1].shaper.sum_rows[60]
   input_register         105     253.9  u_packet_filter.in_data[36] -> u_packet_filter.queue_words[3]
   swap_strobe              1      13.1  u_coef_store.swap_strobe -> ...tributary[0].shaper.sum_rows[9]
   shaper_taps            192     729.6  u_predistorter.bank.shadow_fir[58] -> scan_out[9]
   shaper_samples         100      23.8  ...tributary[0].shaper.last_slot[15] -> ...shaper.sum_rows[82]
   internal_register     4974     587.0  u_capture.out_data_q[61] -> scan_out[0]

   Into the shaper's 164 sum and carry row registers:
     shaper_taps             83.7  u_predistorter.bank.shadow_fir[56] -> ...tributary[1].shaper.sum_rows[60]

   u_dsp_reset_sync.rst/QN drives 631 loads through 21 buffers and inverters, at most 7 deep

   Worst setup endpoints at registers outside the shaper's rows:
        38.8  u_predistorter.bank.gain[4] -> u_predistorter.tributary[0].gain_carry14[52]

The reset was not late because of its fanout. Its own buffer and the NAND
gate that merges it with the swap strobe take 90 ps, and the strobe alone
reaches the same shaper rows with 13.1 ps to spare. Both are the select of
the 96-bit tap multiplexer, ``fir_taps = (swap_strobe | rst) ? shadow_fir :
active_fir``, whose select fans out through two buffers to 96 AO21 gates.
209 ps of the path's 753 ps lie before the shaper's first gate (a Booth
partial-product AND2):

.. code-block:: text

    arrival  since launch
   346.2088    0.0000  u_dsp_reset_sync.rst$_DFF_PN1_/QN (DFFASRHQNx1_ASAP7_75t_SL)
   436.2668   90.0580  _055780_/Y (NAND2x2_ASAP7_75t_SL)      rst | swap_strobe
   483.5766  137.3679  place9065/Y (BUFx12f_ASAP7_75t_SL)     select tree, 24 loads
   533.8852  187.6764  _055931_/Y (AO21x2_ASAP7_75t_SL)       tap multiplexer
   552.2258  206.0171  _055932_/Y (INVx2_ASAP7_75t_SL)
   592.2251  246.0163  _093170_/Y (AND2x2_ASAP7_75t_R)        shaper, first gate
  1099.6110  753.4022  ...tributary[1].shaper.sum_rows[60]$_DFF_P_/D

Decision
--------

The gating was the cause, so the multiplexer was taken off the datapath. The
bank now loads its FIR taps from the shadow bank on the edge that ends the
sequencer's swap start cycle, one cycle ahead of the strobe, and in reset
cycles. The shaper reads its taps straight from a register, and neither the
reset nor the strobe feeds it. This is exact because a swap starts only while
no load is active, so no shadow FIR word is written on that edge. ``make
formal`` proves that rule on the sequencer, and its selftest, a sequencer that
may swap during a load, fails. The change removes 96 multiplexers and adds no
register. The specification's section on the coefficient store gives the new
timing.

After the change the shaper's sample side is expected to limit, at +23.8 ps
on run r08's placement, with the rest of the pipeline at +38.8 ps or more.
The shaper itself was left alone.

Run r10
-------

Run r10 built the change with the flow of run r08, eight threads, in a clone
of commit 23dc103 with the RTL change applied; the same RTL is commit
8418869. Its routed database was signed off at commit b1bce3e. The first
``make final`` of the run found its RTL files touched by a checkout in the
clone during routing and began again from synthesis. It was stopped before
placement, the file dates were restored in stage order, and ``make final``
then ran alone on the routed database, so the database is the one that the
routing produced.

.. code-block:: text

   group               starts  slack ps  worst path
   reset_sync               4     222.3  u_dsp_reset_sync.rst -> u_learner.u_learn_gate.u_icg/ENA
   swap_strobe              1     741.7  u_coef_store.swap_strobe -> u_predistorter.bank.strobe_early[1]
   shaper_taps            192      50.0  u_predistorter.bank.fir_taps[37] -> ...tributary[0].shaper.sum_rows[82]
   shaper_samples         100      33.1  u_packet_filter.pf_sample[28] -> ...tributary[1].shaper.sum_rows[88]

   u_dsp_reset_sync.rst/QN drives 560 loads through 21 buffers and inverters, at most 4 deep

   Worst setup endpoints at registers outside the shaper's rows:
        12.8  u_predistorter.bank.gain[7] -> u_predistorter.tributary[0].gain_sum14[11]

.. list-table:: Before and after, sign-off at SS in func mode
   :header-rows: 1

   * - figure
     - r08
     - r10
   * - worst setup slack
     - +6.4 ps, reset synchronizer to the shaper
     - +12.8 ps, gain register to the gain rows
   * - worst setup slack into the shaper
     - +6.4 ps
     - +33.1 ps, sample side
   * - synthesized cells
     - 55,946
     - 54,192
   * - cell area
     - 7,661 um2
     - 7,400 um2
   * - hold buffers
     - 3,856, 281.1 um2, 3.67%
     - 3,654, 266.4 um2, 3.60%
   * - worst hold slack, all modes and corners
     - +7.6 ps
     - +2.6 ps (shift, FF, scan_in[2])

The reset left the datapath, and the shaper gained 27 ps. The new worst path
starts at the gain register ``bank.gain[7]``, whose net fans out to 99 gain
row gates through one BUFx10, and sign-off failed on that net's slew: 342 ps
at FF and 323 ps at TT against 320 ps (the electrical check, 88 pins at FF).
It also failed the clocks check on one capture register 80 um from its leaf
buffer, at 60.1 ps of clock slew at TT against 60 ps. Every other check
passed, the functional ones included, so the RTL change stands on this run.
The two slew faults are the flow's, and commit 28b5516 addresses both
(repair with a 15% slew margin, and a clock buffer beside each register
that lies more than 40 um from its leaf). The change is kept only if the
release run built with them passes.

Release run r11, built from commit b6f828c with both flow fixes, passed
sign-off at the release bars: setup +11.9 ps at SS (the gain register again),
the shaper +27.9 ps, 3,615 hold buffers (3.56%), and no slew fault. The
change is kept (runs/r11_release.rst).
