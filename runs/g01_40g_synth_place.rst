Speed grade: first synthesis and placement
==========================================

Run g01 is the first synthesis and placement of the 40 GS/s speed grade
``kalinite_dpd_40g``, the one-tap slice at clk_dsp 800 ps and clk_obs 1600 ps
on its 170 x 115 um outline. Synthesis ran at the grade's period with the
one-tap slice's settings (slow corner, ABC's speed script, no adder map, LVT,
RVT and SLVT cells), and placement used the one-tap floorplan, pins and macro
places. Three placements are recorded: g01a with the RTL as released, g01b
with the late stat_ready select at the RTL of commit bbf34eb, which is the
grade's RTL at freeze, and g01c with the same netlist and every pin at release
1.1's place.

g01a ran ``do-floorplan do-place`` on four threads from the grade flow's own
synthesis at READY_SELECT_LAST = 0. g01b is ``make PRODUCT=kalinite_dpd_40g
synth floorplan place`` at commit 6bd8d60 on the project's eight threads; its
3_place.odb (MD5 e53609dc2aece5c86ccfcd336efdb68d) came out the same in two
runs. The IO placer orders a bus's bits by the placement, so g01b had 187 of
its 210 signal pins elsewhere than release 1.1's (``make site-check``). g01c
is the placement stages of commit f45097b's flow, which places and fixes every
signal pin from release 1.1's site figure, on the same synthesis and
floorplan, on eight threads; its 3_place.odb (MD5
25149504d2e9cebd799b3a072f482bb3) passes the site check, and run g02
continues from it. CI's ``make PRODUCT=kalinite_dpd_40g ci-place`` in a clean
checkout of commit ba0979f built the same 3_place.odb from the sources. A first placement of the session read an intermediate
draft of packet_filter.sv whose default netlist differed from release 1.1's,
and it was discarded.

Synthesis
---------

.. list-table:: Synthesized netlists (``scripts/netlist_figure.py`` and Yosys's chip area, macros included)
   :header-rows: 1

   * - figure
     - release 1.1 at 888.9 ps
     - grade at 800 ps, READY_SELECT_LAST = 0
     - grade at 800 ps, READY_SELECT_LAST = 1 (g01b)
   * - cells, nine macros included
     - 54,201
     - 54,201
     - 54,456
   * - chip area (um2)
     - 9,612.3
     - 9,612.3
     - 9,637.9
   * - SLVT cells
     - 11,192 (20.6%)
     - 11,192 (20.6%)
     - 17,205 (31.6%)

At READY_SELECT_LAST = 0 the grade's synthesis is byte for byte release 1.1's
netlist: ABC's speed script maps the same gates with ``-D 800`` as with
``-D 888.9``, so the synthesis period is not a lever here. ABC's area script
maps for delay harder, but the sign-off tool's notes report 57% more area
for it on an ASAP7 block, which the fixed outline cannot take, so it was not
tried. The late
select adds 45 AO22 cells and a different mapping of the whole netlist, whose
SLVT count rose by 6,013 cells without any setting changing.

Placed timing
-------------

Timing is at SS in func with scan flops, clock gates, 5% OCV derates, 24 ps of
clk_dsp uncertainty, ideal clocks and placement parasitics (``make
PRODUCT=kalinite_dpd_40g timing-place`` and ``setup-groups`` with an empty
SETUP_GROUPS_SPEF).

.. list-table::
   :header-rows: 1

   * - placement
     - setup WNS clk_dsp (ps)
     - TNS (ps)
     - clk_obs (ps)
     - hold (ps)
     - utilization
     - SLVT share
   * - g01a, RTL as released
     - −33.6 (shaper)
     - −548.4
     - +587.7
     - +9.9
     - 53.1%
     - 13.6% (7,101 of 52,169)
   * - g01b, late stat_ready select
     - +12.2 (shaper)
     - 0
     - +583.9
     - +9.9
     - 53.0%
     - 25.2% (13,089 of 52,007)
   * - g01c, the same with release 1.1's pins
     - +8.8 (shaper)
     - 0
     - +595.5
     - +10.0
     - 53.0%
     - 25.2% (13,090 of 51,957)

All three placements are inside the bar for going on to the tree (no worse than
−40 ps). Utilization is 53.0% before hold repair and the tree; the one-tap slice
ended at 55.0% in run r13.

.. list-table:: Worst setup slack by startpoint group (ps)
   :header-rows: 1

   * - group
     - g01a
     - g01b
     - g01c
     - worst path in g01c
   * - stat_ready
     - −29.5
     - +59.2
     - +53.8
     - stat_ready to stat_data[0]
   * - sample ports
     - +330.0
     - +324.4
     - +326.5
     - samp_data[39] to in_data[39]
   * - shaper samples
     - −33.6
     - +12.2
     - +15.5
     - pf_sample[25] to sum_rows[38]
   * - shaper taps
     - +23.3
     - +37.3
     - +8.8
     - fir_taps[79] to sum_rows[17]
   * - shaper rows
     - −0.1
     - +45.7
     - +40.3
     - sum_rows[79] to shaped[1]
   * - polynomial
     - +11.9
     - +42.6
     - +61.6
     - p_carry11[4] to p12[8]
   * - gain stage
     - +29.4
     - +82.3
     - +75.0
     - gain_carry14[8] to codes[0]
   * - coefficient bank
     - +37.7
     - +56.2
     - +90.6
     - bank.gain[5] to gain_sum14[24]
   * - swap strobe
     - +655.5
     - +637.3
     - +657.3
     - swap_strobe to strobe_early[1]
   * - coefficient store
     - +58.4
     - +75.6
     - +73.5
     - load_wait to u_learner.word_q[3]
   * - packet filter
     - +17.8
     - +94.4
     - +88.0
     - cs_load to u_learner.word_q[3]
   * - learner
     - +39.7
     - +72.4
     - +67.1
     - u_multiply_add.result[4] to sum_low_q[19]
   * - capture
     - +107.4
     - +130.5
     - +125.2
     - cnt_dsp[5] to oc_addr_q[3]
   * - SRAM outputs
     - +120.1
     - +137.6
     - +120.8
     - u_coef_store.u_ram rd_out[7] to queue[1][205]
   * - reset synchronizers
     - +165.4
     - +197.0
     - +192.1
     - u_dsp_reset_sync.rst to cap_first_q[14]

The stat_ready path of g01a, from the port to stream_words[1]:

.. code-block:: text

   400.0  400.0 ^ input external delay
    30.2  430.2 ^ stat_ready (in)
    38.5  468.7 ^ input400/Y (BUFx2_ASAP7_75t_L)
    26.3  494.9 ^ _058797_/Y (OA21x2_ASAP7_75t_SL)
    12.2  507.2 v _058801_/Y (INVx2_ASAP7_75t_R)
    69.6  576.8 v _058802_/Y (OR3x1_ASAP7_75t_R)
    47.0  623.9 v place8923/Y (BUFx2_ASAP7_75t_L)
    41.3  665.2 v _058849_/Y (OR2x2_ASAP7_75t_R)
    30.6  695.8 v _058850_/Y (AO21x1_ASAP7_75t_R)
    59.0  754.7 v _058851_/Y (OA211x2_ASAP7_75t_R)
    17.8  772.6 ^ _058852_/Y (NOR2x1_ASAP7_75t_R)
                -29.5   slack (VIOLATED)

stat_ready decides take, transfer and queue_pop, and eight cells followed it
to the stream counter. The fix (design review row G1) computes the eleven
registers' next state for both values of stat_ready and selects with one AO22
kit cell per bit, at READY_SELECT_LAST = 1 in the grade's generated top. In
RTL form the select did not survive synthesis: Yosys folded stat_ready back
into the register enables and ABC, which sees every input at time 0, left two
to seven cells after it. With the kit cells, g01b's path to stream_words[9] is
the input buffer, an inverter, one buffer and the AO22 (613.6 ps arrival,
+132.9 ps slack). ``make g40-equiv`` proves the packet filter at 1 register for
register equivalent to 0.

stat_data keeps release 1.0's select in RTL form (word_if_ready and
word_if_stalled), which synthesis does not keep last either. It is the worst
stat_ready path of g01b and g01c, at +59.2 and +53.8 ps. Moving stat_data onto the kit-cell select
changed the default netlist (54,435 cells against release 1.1's 54,201) in two
forms, so it stays as released.

What was not done
-----------------

SLVT was not assigned by hand, and no cell was sized or placed by hand: the
only RTL change is the late select, and the only flow change the fixed pins.
g01a was placed on four threads, so it is not the project's pinned run. Hold is read at SS only here; the hold repair
runs after the tree.
