==========================
Kalinite-DPD specification
==========================

Kalinite-DPD is one slice of the transmit predistortion array of a coherent
optical DSP. Every clk_dsp cycle (1.125 GHz) it takes two 10-bit samples on each
of the I and Q tributaries of one polarization, shapes them with a 4-tap FIR,
predistorts them with a real odd-order memory polynomial and drives four 8-bit
DAC codes, without stalls. Configuration words ride the sample stream, and
replies leave on a 32-bit status port. A capture unit records 2,048 samples per
tributary of the predistorter output and of the receive-side loopback, and a
time-shared learner fits new coefficients to that pair by indirect learning.

The slice is implemented flat as one level, ``kalinite_dpd``, in ASAP7 with about
50,000 cells and nine fakeram macros. The chip places it 32 times, 16 per
polarization. The ports, word formats, commands and registers are specified in
*Kalinite-DPD interface*, and this document refers to them by name.


Data flow
=========

Samples enter at the west edge and codes leave at the east edge. Every slot
passes the same 16 stages, so the slice delivers four codes a cycle whatever
the configuration traffic. The packet filter takes a command slot out of the
stream and passes four zero samples in its place.

::

   samp_* --> input register --> packet filter --> shaper --> predistorter --> output register --> dac_code
                                   |       |                      ^                  |
                 stat_* <-- reply queue    |                 active bank             v
                                           v                      ^            output capture
                               coef_store sequencer --> shadow bank                  |
                                           ^                                         |
                                           +--------- learner <----------------------+
                                                         ^
   obs_* --> loopback input register --> sample shift --> loopback capture

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - packet_filter
     - Input register, command decode, registers, reply queue, capture readout
       engine and the status port.
   * - linear_shaper
     - 4-tap real FIR per tributary, two outputs a cycle, 12-bit taps and
       12-bit output.
   * - predistorter
     - Per sample lane and memory tap, the chain s = x², t = a5·s + a3,
       u = t·s + a1, p = u·x, then the tap sum, the gain, rounding and
       saturation to 8 bits.
   * - coef_bank
     - Shadow and active registers for the 8 FIR taps, 2 × 3 × MEMORY_TAPS
       polynomial coefficients and 2 gains (216 active flops at one tap).
   * - coef_store
     - The 256x32 SRAM with sixteen sets of 16 words, and the sequencer that
       owns its port and the shadow bank.
   * - capture
     - Output capture (4 × fakeram7_128x64 on clk_dsp), loopback capture
       (4 × fakeregfile_128x64 written on clk_obs), the sample counters and
       both handshakes.
   * - learner
     - One pipelined 18 × 18 multiply-add engine that runs the decimated LMS
       fit and writes the result to a chosen set.
   * - wrappers
     - clock_mux, clock_gate, sync_2ff, reset_sync and one wrapper per SRAM
       type, each with its own simulation model.

The earlier lane's delayed sample x(n−1) is the later lane's sample of the
previous cycle, and its square is reused from there. A lane therefore needs one
square and three multiply-adds per memory tap.


Pipeline and latency
====================

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - 1
     - Input register (samp_data, samp_type)
   * - 2
     - Packet filter: command decode, zero samples for a command slot
   * - 3–4
     - Shaper products, sum, round, saturate to 12 bits
   * - 5–6
     - Square s
   * - 7–8
     - t = a5·s + a3
   * - 9–10
     - u = t·s + a1
   * - 11–12
     - p = u·x per tap
   * - 13
     - Tap sum
   * - 14–15
     - Gain, round, saturate to 8 bits
   * - 16
     - Output register (dac_code)

The input register captures slot i at clk_dsp edge i, each later stage takes
one edge, and the output register loads the codes of slot i at edge i + 15. You
sample them at edge i + 16, so the latency is exactly 16 cycles. The bound is
18 cycles, set by the framer's alignment of all slices, and the two spare
cycles are kept for a stage that does not fit its budget.

Each multiply-add takes two stages. Stage A forms the partial products and
reduces them with the addend and the rounding constant to two rows, and only
those two rows are registered. Stage B does the carry-propagate add, the shift
and the saturation. The addend can join the array as a row because it is a
whole number of output units (a3 shifted left by 15, for example).

The logic budget of one stage at SS is derived from the clk_dsp period:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period at 1.125 GHz
     - 888.9
   * - Setup uncertainty, 3% of the period
     - −26.7
   * - Clock-to-output, LVT flop
     - −88
   * - Setup time
     - −21
   * - OCV derate of 5%, taken on the period
     - −44.4
   * - Skew between neighbouring stages
     - −20
   * - Left for logic
     - 688.8

A stage is planned with at most 680 ps of LVT and RVT logic, which keeps about
9 ps and leaves SLVT cells as the reserve for setup repair.


Arithmetic
==========

All values are two's complement unless marked unsigned. Two helpers are used:
rnd(v, s) = (v + 2^(s−1)) >>> s for s ≥ 1, which rounds half up, and satN(v),
which clamps to [−2^(N−1), 2^(N−1) − 1] (usatN clamps to [0, 2^N − 1]). Sums are
formed exactly before a rounding. The tributaries are independent, and for
each sample n the steps are:

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 64

   * - Quantity
     - Bits
     - Unit
     - Rule
   * - x_in(n)
     - 10
     - 2^−9
     - Input sample. Samples before the first accepted slot after a reset and
       those of a command slot are 0.
   * - h0..h3
     - 12
     - 2^−10
     - FIR taps
   * - xs(n)
     - 12
     - 2^−11
     - sat12(rnd(h0·x_in(n) + h1·x_in(n−1) + h2·x_in(n−2) + h3·x_in(n−3), 8))
   * - s(n)
     - 17
     - 2^−15
     - rnd(xs(n)², 7), from 0 to 32768
   * - a1, a3, a5
     - 16
     - 2^−12
     - Coefficients of memory tap m
   * - t
     - 18
     - 2^−12
     - sat18(rnd(a5·s(n−m), 15) + a3)
   * - u
     - 18
     - 2^−12
     - sat18(rnd(t·s(n−m), 15) + a1)
   * - p_m
     - 20
     - 2^−15
     - sat20(rnd(u·xs(n−m), 8))
   * - y
     - 20
     - 2^−15
     - sat20(p_0 + ... + p_(MEMORY_TAPS−1)), summed wide and saturated once
   * - g
     - 12, unsigned
     - 2^−10
     - Gain of the tributary
   * - code
     - 8
     - 2^−7
     - sat8(rnd(y·g, 18))

xs(n−m) and s(n−m) before the first accepted slot after a reset are 0. The
identity set has h = (1024, 0, 0, 0), a1 = 4096 for tap 0, every other
coefficient 0 and g = 1024. With it the code is rnd(x_in, 2) for −508 < x_in < 508,
and the Python model is the reference for every other case.

The polynomial form, its evaluation as a chain of multiply-adds and the scaling
into DAC range by a gain after the polynomial follow *A VLSI Design for Digital
Pre-distortion with Pipelined CORDIC Processors* (Journal of Semiconductor
Technology and Science, 2014), section II.4. Its CORDIC conversion between the
I/Q and amplitude/phase domains is not used, because the modulator
nonlinearity acts on each tributary separately.


Coefficient sets and the swap
=============================

The coefficient store holds sixteen sets of 16 words at address
set × 16 + word. The layout of a set is given in *Kalinite-DPD interface*,
section Coefficient store. The predistorter computes from an active bank,
and a LOAD fills a shadow bank from the store. A SWAP copies the shadow bank
to the active bank, and the shadow bank keeps its contents, so a second SWAP
without a new LOAD changes nothing. A reset sets both banks to the identity
set. The banks hold only the fields used at the built MEMORY_TAPS.

The swap strobe travels down the pipeline beside the slot from which the new
set applies, and each coefficient group switches when that slot reaches the
stage that uses it, from the FIR taps at stage 3 to the gains at stage 14.
This also splits the fanout of the 216 active flops into groups by stage.

The FIR taps apply in the strobe cycle itself. Their active register loads on
the edge that ends the swap start cycle (step 2 of the sequencer below), one
cycle ahead of the strobe, so that the shaper reads its taps straight from a
register. This is exact because a swap starts only while no load is active, so
no shadow FIR word is written on that edge. ``make formal`` proves that rule
on the sequencer. In a reset cycle the register loads the shadow bank as well,
and the taps that the shaper uses during reset are not defined. The output is
held at 0 until 15 cycles after reset, which covers them.

The swap boundary is defined by slots (review R2). A swap takes effect from a
slot j. Every computation for a sample of slot j or later uses the new set at
every stage, and every computation for an earlier slot uses the old set.
History is not recomputed:

* xs(n−m) and s(n−m) of earlier slots keep the values formed with the old FIR
  taps.
* The FIR for the samples of slot j applies the new taps to the raw inputs
  x_in(n−1) to x_in(n−3) of earlier slots.

The first MEMORY_TAPS − 1 samples of each tributary after the boundary
therefore apply the new polynomial to samples shaped with the old taps. At
one tap, as built, the polynomial takes no earlier sample, so it has no
history term and every sample of slot j is shaped and predistorted with the
new set. The FIR still applies the new taps to the raw inputs of earlier
slots.


Coefficient store sequencer
===========================

The sequencer owns the single port of the store and the shadow bank (review
R3, S3, S4). It serves one access a cycle in a fixed order: a stream write, a
stream read, a load read, a learner write-back access. Stream accesses come
first because the sample stream cannot stall. It holds at most one waiting
LOAD and one waiting SWAP and refuses another with BUSY. The flags below record
whether the waiting swap was received before the waiting load, so a swap
waits for every load received before it, including one that has not started.
A load waits until the previous swap strobe has passed the last stage, so
that no group copies a half-loaded shadow bank.

The model and the RTL implement the following literally, the RTL with a
constant offset. Cycle k is the one in which the command of slot k is
decoded, and the state is read at the start of the cycle.

.. code-block:: text

   state: load_act, load_set, load_rd (0..14), load_wait, load_wait_set,
          swap_wait, swap_first, strobe_hold (0..14), wb_act, wb_set

   1 command of cycle k
       STORE_WRITE(a): if (load_act and set(a) == load_set) or
                          (wb_act and set(a) == wb_set): refuse SET_IN_USE
                       else accept, port_write = 1
       STORE_READ(a):  accept, port_read = 1
       LOAD(s):        if load_wait: refuse BUSY
                       else load_wait = 1, load_wait_set = s, swap_first = swap_wait
       SWAP:           if swap_wait: refuse BUSY
                       else swap_wait = 1, swap_first = not load_wait

   2 swap start
       if swap_wait and not load_act and not (load_wait and not swap_first):
           strobe for slot k+1, swap_wait = 0, strobe_hold = 14,
           active set number = shadow set number

   3 load start
       if load_wait and not load_act and strobe_hold == 0
          and not (swap_wait and swap_first)
          and not (wb_act and wb_set == load_wait_set):
           load_act = 1, load_set = load_wait_set, load_rd = 0, load_wait = 0

   4 port, one access
       port_write, else port_read,
       else if load_act and load_rd < 14: read word load_rd of load_set, load_rd += 1
       else the write-back access, if one is pending

   5 a load read issued in cycle c writes its shadow word at the end of cycle c+2
     load_act clears at the end of the cycle that writes word 13
     shadow set number = load_set at that point

   6 strobe_hold decrements at the end of each cycle in which it is above 0
     and was not set in that cycle

With the port free, a LOAD in slot k followed by a SWAP in slot k + 1 makes the
new set active from slot k + 17. SWAP, LOAD B and SWAP in slots k, k + 1 and
k + 2 activate the old shadow set from slot k + 1 and set B from slot k + 32.

The learner's write-back has the lowest priority. It starts (wb_act = 1,
wb_set = S) in a cycle in which set S is not being loaded, and a waiting load
of S does not start while the write-back to S runs. A load therefore returns
either the whole old set or the whole new one. Stream writes to S are refused
with SET_IN_USE while S is loaded or written back. wb_act clears after the last
word is written. The write-back timing is not cycle-exact in the model.

The RTL times the write-back exactly, and you can rely on it. A pass has no
wait states, so for a given LEARN_CTRL and MEMORY_TAPS its write-back starts at
the same distance from the LEARN slot every time, unless a load of S holds it
off. Let w be the first cycle in which a STORE_WRITE to S is refused. If a load
of S holds the write-back off, w is the second cycle after the one in which the
load writes word 13. With no other store command from cycle w on, the
write-back reads word 13 in cycle w + 1, writes word 4 + i in cycle w + 22 + 7i
and releases S after cycle w + 79, so a STORE_WRITE to S is accepted again from
cycle w + 80. An accepted STORE_WRITE or a STORE_READ in a cycle in which the
write-back needs the port delays the rest of it by one cycle. A refused
STORE_WRITE does not take the port.

A clk_dsp reset in the middle of a load or a write-back abandons it. Both banks
return to the identity set and waiting commands are dropped. Store words that a
write-back had already written stay written, so the set may hold a mixture, and
you rewrite it.


Capture and alignment
=====================

Output capture
   Four fakeram7_128x64 on clk_dsp hold 512 words of 64 bits. Word w is in
   macro w / 128 at address w mod 128 and holds slots 2w and 2w + 1 of
   dac_code.

Loopback capture
   Four fakeregfile_128x64, written on clk_obs and read on clk_dsp, hold 512
   words. Word w holds loopback samples 4w to 4w + 3 of I and of Q. The write
   mask is tied on.

The two captures are aligned by time and not by the arrival of a request
(review R1). Each domain runs a 16-bit sample counter. cnt_dsp is the sample
index of the earlier sample at dac_code and advances by 2 each clk_dsp cycle.
cnt_obs is the index of the oldest sample of the obs_data word being
registered and advances by 4 each clk_obs cycle. Each is cleared by its own
domain's reset.

Counters are synchronized after every reset (S1). As soon as both domains are
out of reset and the counters are not synchronized, the clk_dsp side holds
V = (cnt_dsp + 64) & ~3 stable and raises a request. The clk_obs side loads
cnt_obs = V in the cycle in which it sees the synchronized request and
acknowledges, and STATUS bit 6 is set. The offset between the counters is then
fixed until the next reset of either domain. It depends on how the synchronizer
resolved, so it is not specified, and any reset clears STATUS bits 6 and 7
(calibration valid). V is taken 64 samples ahead, so cnt_obs leads and the loop
delay that you calibrate is positive.

A CAPTURE is accepted when the memories are free, the counters are
synchronized, the clk_obs domain is out of reset and the previous handshake has
returned to idle. The clk_dsp side then picks T = (cnt_dsp + 128) & ~3, a
multiple of four (S5), holds T and DELAY stable and raises the capture request.

* The output capture writes the 1,024 slots whose earlier sample index is T,
  T + 2, ..., which are dac_code samples T to T + 2047 of each tributary.
* With X = T + DELAY (16-bit wrap), the loopback capture starts at the clk_obs
  word whose cnt_obs equals X & ~3 and writes 512 words. Word j holds loopback
  samples X + 4j to X + 4j + 3, and the shift X & 3 takes samples from the
  next obs word where needed. Because T is a multiple of four, the shift is
  DELAY & 3 for every capture.
* cnt_obs is a multiple of four after synchronization, so the compare always
  matches. The clk_obs side sees the request about 16 clk_obs cycles before its
  counter reaches T, and X is never earlier than T, so it never waits for the
  counter to wrap.

The capture completes when both sides are done. STATUS bit 8 (capture valid)
is then set and the busy bit cleared. Loopback sample n of a capture is paired
with output sample n, which is output index T + n against loopback index
T + DELAY + n. You calibrate once after each reset by correlating the two
readouts of one capture and writing the loop delay to DELAY, which sets STATUS
bit 7. The pairing then holds for every later capture.

Bounds across the domains
   Every crossing is a sync_2ff, whose output follows its input at the second
   or third rising edge of its own clock, the third when the first edge
   samples the input as it changes. reset_sync releases at the second or third
   edge after its port rises for the same reason. clk_obs runs at half the
   clk_dsp rate in both clock grades, so a clk_obs edge follows any instant
   within two clk_dsp cycles. The bounds below add these worst cases, with
   both clocks at their nominal rates, and count clk_dsp rising edges after
   the event. A REG_READ of STATUS shows a change from the slot of the edge
   given here on.

   .. list-table::
      :header-rows: 1
      :widths: 44 8 48

      * - Event
        - Edges
        - Made up of
      * - STATUS bit 5 set after rst_obs_n falls
        - 5
        - clk_obs edge that clears the domain's running flag (2), sync_2ff (3)
      * - STATUS bit 5 clear after rst_obs_n rises
        - 11
        - reset_sync release and the running flag at the next clk_obs edge (8),
          sync_2ff (3)
      * - STATUS bit 6 set after the later of rst_dsp_n and rst_obs_n rises
        - 24
        - bit 5 clear (11), request raised (1), request through sync_2ff on
          clk_obs (6), acknowledge and cnt_obs load at the next clk_obs edge
          (2), acknowledge through sync_2ff (3), bit 6 (1). With rst_dsp_n
          released last the sum is 18.
      * - Capture complete (STATUS bit 2 clear, bit 8 set) after the later
          of the edge at which dac_code carries the last output slot (earlier
          sample index T + 2046) and the clk_obs edge that registers the
          obs_data word holding loopback sample X + 2047
        - 10
        - last regfile word at the first or, with shift 0, the second clk_obs
          edge (4), acknowledge at the next clk_obs edge (2), sync_2ff (3),
          completion (1). From the last output slot alone the capture
          completes at the next edge.
      * - Handshake idle, so that CAPTURE is accepted again, after the edge
          at which the capture completes
        - 11
        - request low through sync_2ff on clk_obs (6), acknowledge low at the
          next clk_obs edge (2), sync_2ff (3)

   ``make cdc-bounds`` simulates the capture unit with both reset_sync
   instances over 16 phases of clk_obs and eight loop delays. On the RTL of
   commit 839492b it stays within 4, 8, 17, 8 and 7 edges. It models no
   metastability, so the third-edge cases do not occur in it, and it judges
   nothing.


Learner
=======

The learner fits a post-inverse from the captured loopback to the captured
output codes and copies it to the predistorter. This is the indirect learning
of the SDR 04 Technical Conference paper on the FPGA implementation of a
Volterra series PA predistorter, section 2.2, with the basis vector and the
LMS update of its equations 2 to 4 restricted to real odd orders. LEARN(S, wb)
runs over the stored pair, the I tributary first and then Q, with weights
w[t][m][k] of 24 bits in units of 2^−20. After a reset or LEARN_CLEAR the
weights are the identity (w[t][0][0] = 2^20, all others 0), and otherwise they
persist between LEARN commands. LB[t][n] and OC[t][n] are sample n of the
loopback and output captures, and D = 2^dshift and mu come from LEARN_CTRL.

.. code-block:: text

   for n = MT-1, MT-1+D, MT-1+2D, ... < 2048          (MT = MEMORY_TAPS)
       for m in 0 .. MT-1
           v  = LB[t][n-m] * 256                      (Q2.15, 18 bits)
           v2 = rnd(v*v, 15)
           v3 = rnd(v2*v, 15)
           v5 = rnd(v3*v2, 15)
           phi[m] = (v, v3, v5)
       wh[m][k] = w[m][k] >>> 6                       (18 bits, units 2^-14)
       z = sat18(rnd(sum over m, k of wh[m][k]*phi[m][k], 14))
       e = sat18(OC[t][n]*256 - z)
       for all m, k: w[m][k] = sat24(w[m][k] + rnd(e*phi[m][k], 10 + mu))

The predistorter drives the DAC with g·P(x), while the learner fits F from the
loopback to the codes, which already carry g (S2). The loop is linear with gain
g when the drive is F(g·x), so g·P(x) = F(g·x) and P(x) = Σ a_k·g^(k−1)·x^k for
the fitted a_k. a1 is therefore written as fitted, a3 times g² and a5 times g⁴.

For the write-back (wb = 1), after both tributaries, word 13 of set S is read
for the gains, and for each tributary with its gain g:

.. code-block:: text

   g2 = rnd(g*g, 10)
   g4 = usat17(rnd(g2*g2, 10))
   for m < MT:  a1 = sat16(rnd(w[m][0], 8))
                a3 = sat16(rnd(wh[m][1]*g2, 12))
                a5 = sat16(rnd(wh[m][2]*g4, 12))
   for m >= MT: a1 = a3 = a5 = 0

Words 4 to 12 of set S are written (nine writes). The unscaled weights stay in
the learner for the next pass, and you make the result active with LOAD S and
SWAP.


Resets
======

Each reset is asserted asynchronously at its port, synchronized in its own
domain by reset_sync and used synchronously, because no ASAP7 scan flop has an
asynchronous reset. The internal reset ends two rising edges after the port
reset is released. Each domain's reset state is also synchronized into the
other domain. Every clock gate enable is ORed with its domain's synchronized
reset, so gated flops see the reset (R4). No port accepts a transfer while the
logic behind it is in reset.

A clk_dsp reset alone
   returns the datapath, the registers, both coefficient banks (identity set),
   the reply queue, the readout, the learner (identity weights) and the
   clk_dsp side of capture to idle, and drives zero codes. A load or
   write-back in progress is abandoned as described for the sequencer. The
   coefficient store keeps its contents. The clk_obs side drops a capture when
   it sees the request fall or the clk_dsp reset state, and the counters are
   synchronized again once both domains run.

A clk_obs reset alone
   aborts a capture in progress. The clk_dsp side sees the clk_obs reset
   state, ends the capture with ERRORS bit 0, leaves capture valid at 0 and
   refuses LEARN with NOT_READY (ERRORS bit 2). The sample stream and the
   replies continue. The counters are synchronized again after the release.

After a reset of either domain a new CAPTURE waits until the acknowledge has
fallen, the other side is out of reset and the counters are synchronized, and
is refused with NOT_READY before that (R7). You also rewrite DELAY, because the
counter offset changes. The outcome at each port is given in
*Kalinite-DPD interface*, section Reset.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 18 22 46

   * - Clock
     - Period
     - Uncertainty setup / hold
     - Reaches
   * - clk_dsp
     - 888.889 ps
     - 26.7 / 10 ps
     - Every register except the loopback write side
   * - clk_obs
     - 1,777.778 ps
     - 53.3 / 10 ps
     - Loopback input register, cnt_obs, regfile write ports, loopback
       capture control
   * - clk_scan
     - 10 ns
     - 300 / 10 ps
     - Every scan flop in shift, through a clock_mux at each functional root

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - Mode
     - scan_mode
     - scan_en
     - Clocks at the registers
   * - func
     - 0
     - 0
     - clk_dsp and clk_obs, asynchronous to each other. clk_scan reaches no
       register.
   * - shift
     - 1
     - 1
     - clk_scan on both trees. Functional crossings become same-clock paths
       and get ordinary hold repair, with no exception.

The constraints of each mode hold scan_mode and scan_en constant. Each tree is
built with LVT buffers on M5 and above, to an insertion delay of at most 350 ps
and a skew of at most 80 ps per domain at SS in both modes, counted from the
clock port through the mux. In shift, clk_scan runs down both trees, so the
clk_obs tree is padded to the insertion of the clk_dsp tree within 20 ps at SS
and FF, and the two muxes get matched clk_scan feeds (R9). SRAM clock pins stay
on the balanced tree (R8).

clk_dsp and clk_obs are asynchronous. A crossing is a single-bit request or
acknowledge level through sync_2ff, or data held stable while a level
qualifies it (V, T and DELAY). Every crossing path is bounded by a maximum delay
of one clk_dsp period. The regfiles carry the loopback samples across and are
read only after the capture acknowledge has crossed.

Clock gates (clock_gate on ICGx1 cells, test enable on scan_en) cover the
learner, the capture control, the shadow bank and the register file. The
datapath runs every cycle and is not gated. SRAM write enables are held off
while scan_en is high.


Scan
====

Every functional flop is a scan flop in one of 16 chains, balanced to within one
flop. The two stages of every sync_2ff and reset_sync are left out. Synthesis
maps flops to DFFHQNx cells with synchronous reset logic (DFFHQx4 is not used),
and a project Tcl step swaps them to SDFH cells and stitches the chains in
placement order after global placement, because scan_replace fails on ASAP7.
The clk_obs flops sit at the heads of their chains, and a lock-up latch follows
the last of them. The latch is open while the clk_obs branch is low, so the
next clk_dsp flop takes the data half a clk_scan cycle later, and the shift
path between the two separately built trees is safe for hold. The scan ports are declared in the RTL, and scan_out is
tied low until stitching.


Floorplan
=========

The outline is fixed at RTL freeze for 56% utilization, and its width is set by
the macro row along the south edge. Every macro has its signal pins on M4 along
its west edge, so macros are placed R0 or MY only. They stand in pairs that
face each other across a channel holding their write and read registers and
the hold buffers of their inputs:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - South row
     - µm
   * - 4 × fakeregfile_128x64 (8.36 µm wide)
     - 33.44
   * - 4 × fakeram7_128x64 (16.72 µm wide)
     - 66.88
   * - 4 pin channels of at least 12 µm
     - 48.0
   * - 3 gaps of one 2 µm halo between the pairs
     - 6.0
   * - Core margins of about 3 µm at both ends
     - 6.0
   * - Minimum width
     - 160.3

The outline is 170 µm wide with a core 167.8 µm wide, and the spare width
makes the four channels 13.9 µm wide. The height follows from the measured
area and replaces the plan's estimate. The first placement (run r02,
*Placement at one memory tap, 170 x 145 um*) was made in a 170 × 145 µm
outline (core 167.8 × 142.8 µm) and reached 42.6% utilization before the
clock tree:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Placed area, run r02
     - Value
   * - Standard cells, with taps, scan flops and repair buffers
     - 7,303 µm²
   * - Macros (4 × 280.9 + 4 × 361.2 + 351.1)
     - 2,919 µm²
   * - Placed cells, without taps
     - 53,548
   * - Tap cells
     - 3,052

The clock tree and the repair after it were expected to add 10 to 15% to the
cell area, and an outline of 170 × 125 µm was used for the next runs (run r03,
*Placement at 170 x 125 um*, 49.5% before the tree). The tree and its repair
(run r04, *Clock tree on the r03 placement*) then added 4.5%, to 7,634 µm² of
cells with taps. With the macros they need (7,634 + 2,919) / 0.56 =
18,845 µm² of core, 112.3 µm high at its width of 167.8 µm. The outline fixed
at RTL freeze is therefore 170 × 115 µm, a core of 167.8 × 112.9 µm
(18,942 µm², 418 rows).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Outline at RTL freeze
     - Value
   * - Die
     - 170 × 115 µm, 19,550 µm²
   * - Core
     - 167.8 × 112.9 µm, 18,942 µm²
   * - Utilization after routing, cells, taps and macros (run r06)
     - 56.3%

::

                                   north: stat_*, clk_scan, scan_*
             +-----------------------------------------------------------------------------+
             | [coef RAM]  packet filter, registers, reply queue, readout                  |
             |                                                                             |
    samp_* W | input      shaper I    predistorter I, 2 lanes    gain    output            | E dac_code
             | registers  shaper Q    predistorter Q, 2 lanes    gain    registers         |
             |                                                                             |
             |               learner                        capture control                |
             | [RF0]  ch  [RF1] [RF2]  ch  [RF3] [ OC0 ]  ch  [ OC1 ] [ OC2 ]  ch  [ OC3 ] |
             +-----------------------------------------------------------------------------+
                        south: obs_*, clk_obs, rst_obs_n

Data flows west to east through the middle, and the memories sit under the
logic that uses them. In each pair the left macro is placed MY and the right one
R0, so both face the channel (ch). Macros keep a 2 µm halo from the rows, and
none blocks the datapath band. Pins are on M4 on the west and east edges and on
M5 on the north and south edges. The obs_* pins lie on the stretch of the south
edge under the regfile pairs and route north over the macros, which block only
up to M4. The pin sides are:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Pins
     - Budget
   * - West
     - clk_dsp, rst_dsp_n, samp_data, samp_type (43)
     - input 360 ps
   * - East
     - dac_code (32)
     - output 440 ps
   * - South
     - clk_obs, rst_obs_n, obs_data (66)
     - input 900 ps on clk_obs
   * - North
     - stat_data, stat_valid, stat_ready, clk_scan, scan_mode, scan_en,
       scan_in, scan_out (69)
     - 400 ps

clk_scan stands within 3 µm of the middle of the north edge and clk_dsp within
3 µm of the middle of the west edge, because the clock muxes and the roots of
both trees sit near the middle of the die. In run r04 clk_scan lay over
100 µm from them and insertion in shift reached 348 ps against 350 ps.

The west input budget leaves about 440 ps from the pin to the input register
(888.9 − 360 − 26.7 − 21 − 44.4), so the input and output registers are placed
at their edges.


Power grid and IR drop
======================

Signals route on M1 to M7, and the flow routes from M2. The power grid is
built as follows, with the supply pins of VDD and VSS on M9:

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Layer
     - Use
     - Width (µm)
     - Pitch (µm)
   * - M1
     - Followpin rails along every row
     - 0.018
     - 0.54
   * - M2
     - Followpin rails along every row
     - 0.018
     - 0.54
   * - M5
     - Straps
     - 0.12
     - 5.4
   * - M6
     - Straps
     - 0.288
     - 5.4
   * - M7
     - Straps
     - 0.544
     - 10.8
   * - M8
     - Straps
     - 1.6
     - 16
   * - M9
     - Straps and supply pins
     - 1.6
     - 16

Vias join M1 to M2, M2 to M5 and each strap layer to the next. The M6 to M7
cuts are set to a pitch of 0.34 × 0.08 µm and the M8 to M9 cuts to 0.114 µm,
because the default via arrays break the V6 spacing rule and the wire rules
in the GDS. Each macro has a grid of its own, which joins its M4 supply rails
to the M5 straps above it.

The static drop is judged at SS and must stay within 3% of each rail,
0.03 × 0.63 V = 18.9 mV, fed at the M9 pins. The estimate is:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Load
     - mW
   * - 8 × 128x64 macros at 2 mW
     - 16
   * - 1 × 256x32 at 1 mW
     - 1
   * - Logic at 1.125 GHz (estimate)
     - 30
   * - Total
     - 47

At 0.63 V this is about 75 mA per rail, so the grid may present about 18.9 mV
/ 75 mA = 0.25 Ω from the M9 pins to the worst instance. The macro figures
rest on the stated macro power, not on a model, so the result is an estimate.
Sign-off's power check counts more than this table. It adds the macros'
Liberty power at the workload's activity, mostly the internal energy of their
clock pins, to the stated 17 mW, and gave 74.3 mW in all for release run r11,
51.5 mW of it in the macros (34.5 mW from Liberty). The 3% is the slice's own,
fed at its pins. The chip grid's drop comes on top and is stated in the
integration notes.


Hold budget
===========

Hold buffers may take at most 8% of the standard-cell area. At the placed area
of run r02 that is 0.08 × 7,303 = 584 µm², and the budget grows with the cells
that the tree and repair add. The fakeram views are typical-only, so the
constraints derate them by 10%, and their 50 ps hold at every corner is met by
one hold buffer on each SRAM input (R8):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - µm²
   * - SRAM inputs: 4 × 80 (regfile, masks tied) + 4 × 73 + 42 = 654 pins
       at about 0.11 µm²
     - 70
   * - Shift hops: about half of the 5,350 hops of run r02 at about
       0.073 µm² (R14)
     - 195
   * - Left for ports and short paths at FF
     - 319

Repair runs at SS and FF together with about 15 ps of hold margin. TT hold is
checked by sign-off, whose figures the README and the hold report quote. The
project has no script of its own for it. If the shift hops take more than planned,
the chain order is revisited after the clock tree.

Timing ECO targets
------------------

The chip places the slice 32 times and times it flat. Flat timing reads hold
inside a block 4 to 6 ps worse than the block alone, so the slice leaves at
least +10 ps of hold at TT and FF in both modes, and the routed database gets
the hold buffers that this needs by ECO. A derate that the chip adds breaks
the worst setup path first, so setup at SS must be at least +20 ps in func
and no worse than release 1.0's +203.1 ps in shift. The ECO keeps every other
target of this specification.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.0 (run r11)
     - ECO target
   * - Hold at TT, func / shift
     - +16.7 / +6.3 ps
     - at least +10 ps
   * - Hold at FF, func / shift
     - +6.8 / +5.2 ps
     - at least +10 ps
   * - Setup at SS, func
     - +11.9 ps
     - at least +20 ps
   * - Setup at SS, shift
     - +203.1 ps
     - at least +203.1 ps
   * - Hold buffers, share of the standard-cell area
     - 3.56%
     - at most 8%
   * - SLVT cells, share of all cells
     - 12.8%
     - at most 35%
   * - Clock skew / insertion
     - 55.4 / 316.2 ps
     - within 80 / at most 350 ps
   * - IR drop, each rail
     - 2.55%
     - within 3%

The ECO repairs hold with 15 ps of margin at SS, TT and FF in one session on
sign-off's extraction. The 5 ps above the target cover the new wires, which
the session estimates before they are routed, and the port budgets, whose
reference register the session picks with all three corners loaded where
sign-off picks it one corner at a time. An endpoint that the resizer leaves
with no new cell on its path gets one BUFx2 for every 8 ps that it lacks. Setup is repaired on the paths under
30 ps at SS, and hold buffers must keep that margin, which leaves 10 ps above
the target for the same estimates.


Sizing parameter
================

MEMORY_TAPS sets the number of memory taps (1 to 3 accepted). It moves the
size most, and leaves the throughput and the 16-cycle latency unchanged,
because the tap sum of stage 13 takes up to three terms. Every rule of the
arithmetic, the store, the learner and the write-back is defined for each
value from 1 to 3.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - MEMORY_TAPS
     - 1
     - 2
     - 3
   * - Predistorter multiplies, 4 lanes × (1 + 3 × taps)
     - 16
     - 28
     - 40
   * - Active coefficient flops, 120 + 96 × taps
     - 216
     - 312
     - 408
   * - ID register
     - 0x4B41
     - 0x4B42
     - 0x4B43

The shaper's 16 and the gain's 4 multiplies are fixed. The store layout and the
learner's weight registers always have room for three taps, and coefficients of
taps at or above MEMORY_TAPS are stored but ignored.

The design is built at MEMORY_TAPS = 1, the top's default, and its ID register
reads 0x4B41. The plan's value of 2 was replaced after the first synthesis
(*First synthesis and the choice of MEMORY_TAPS*), which counted:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - MEMORY_TAPS
     - Synthesized cells
     - Standard-cell area (µm²)
   * - 1
     - 55,955
     - 6,872
   * - 2
     - 74,643
     - 9,566
   * - 3
     - 94,371
     - 11,553

Placement adds repair buffers to the synthesized count, so one tap is the
value nearest the planned 50,000 placed cells, and two and three taps are 50%
and 90% over. The memory polynomial then has no memory term, and the swap
boundary has no polynomial history (section Coefficient sets and the swap).
The outline and the hold budget above are derived from the placement at one
tap.


Two-tap derivative
==================

The two-tap derivative, ``kalinite_dpd_mt2``, is the same RTL built at
MEMORY_TAPS = 2. Its ports, word formats, commands, store layout and timing of
the sequencer and the write-back are those of the one-tap slice, and every rule
of this specification holds at two taps as written for a general MEMORY_TAPS.
This section gives what differs in use.

Function at two taps
--------------------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - One tap
     - Two taps
   * - ID register
     - 0x4B41
     - 0x4B42
   * - Predistorter multiplies
     - 16
     - 28
   * - Latency, input slot to dac_code
     - 16 cycles
     - 16 cycles
   * - Codes a cycle
     - 4
     - 4
   * - Learner terms per tributary
     - 3
     - 6
   * - Learner cycles per fitted sample
     - 40
     - 50
   * - Fit of both tributaries at the reset value of LEARN_CTRL
     - 40,960 cycles
     - 51,200 cycles

Each lane evaluates both tap chains of section Pipeline and latency in
parallel. Tap 0 takes x(n) and tap 1 takes x(n−1), so stages 7 to 12 hold two
chains per lane. The earlier lane's x(n−1) and s(n−1) are the later lane's
values of the previous cycle, held one cycle longer at stages 6, 8 and 10. The
tap sum of stage 13 adds the two products and saturates once. At one tap that
saturation cannot act, and at two taps it does when both products are near
full scale with the same sign. The stage count is unchanged, so the latency
stays 16 cycles against the bound of 18, and the slice delivers four codes
every cycle.

At two taps the swap boundary has one history sample per tributary. Let the
new set take effect from slot j. The earlier sample of slot j takes its x(n−1)
from the later sample of slot j − 1, which was shaped with the old FIR taps,
and the new tap-1 coefficients and the new gain are applied to it. The later
sample of slot j takes its x(n−1) from the earlier sample of the same slot,
which is shaped with the new taps. The first code of each tributary after a
swap is therefore the only one that mixes the two sets. When slot j − 1 is the
SWAP command itself, both its samples are 0, and xs(n−1) holds only the old h2
and h3 applied to the samples of slot j − 2.

The learner fits six terms per tributary, (v, v³, v⁵) of LB[t][n] for tap 0
and of LB[t][n−1] for tap 1, and writes a1, a3 and a5 of both taps back. Its
first fitted sample is n = 1. The single multiply-add engine is not widened.
It runs the six terms one after another, which makes each fitted sample take
10 × MEMORY_TAPS + 30 cycles:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Learner phase
     - Cycles
     - At two taps
   * - Fetch of the loopback samples and the target
     - MEMORY_TAPS + 4
     - 6
   * - v², v³ and v⁵, each
     - MEMORY_TAPS + 4
     - 3 × 6
   * - Sum of the weighted terms
     - 3 × MEMORY_TAPS + 4
     - 10
   * - Error
     - 4
     - 4
   * - Weight update
     - 3 × MEMORY_TAPS + 6
     - 12
   * - Each fitted sample
     - 10 × MEMORY_TAPS + 30
     - 50

With decimation D a tributary has ceil((2049 − MEMORY_TAPS) / D) fitted
samples, so a fit of both tributaries takes 2 × ceil((2049 − MEMORY_TAPS) / D)
× (10 × MEMORY_TAPS + 30) cycles. At the reset value of LEARN_CTRL (D = 4)
that is 2 × 512 × 50 = 51,200 cycles at two taps, 45.5 µs at 1.125 GHz, against
40,960 cycles at one tap. At D = 128 the formula gives 1,600 cycles at two taps
and 1,280 at one tap. The testbenches see the write-back refuse a STORE_WRITE
from 1,603 and 1,283 cycles after the LEARN slot, so the three further cycles
between the LEARN slot and the write-back do not depend on MEMORY_TAPS. The
write-back itself is unchanged, and the timing of section Coefficient store
sequencer holds with the longer fit.

Model residual
--------------

The second tap is there for modulators with memory. The Python model's closed
loop drives the Wiener modulator of the SDR 04 Technical Conference paper on
the FPGA implementation of a Volterra series PA predistorter (section 3),
whose filter (1 + 0.5 z⁻²) / (1 − 0.2 z⁻¹) spreads each code over the following
samples. The loop captures, learns with write-back (LEARN_CTRL = 0x0003, so
mu = 3 and D = 1), loads and swaps seven times. The residual is the RMS
difference between the loopback and the input scaled by the gain, over both
tributaries of the last capture, in codes.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - MEMORY_TAPS
     - Before learning
     - After 7 passes
     - Command
   * - 1
     - 13.763 codes
     - 13.859 codes
     - ``python3 model/closed_loop.py --memory-taps 1``
   * - 2
     - 13.763 codes
     - 2.655 codes
     - ``python3 model/closed_loop.py --memory-taps 2``

Each command prints the figure on its line ``wiener residual after 7 passes``.
One tap has no memory term and leaves the residual where it started, so the
closed loop checks the fall below a quarter only at two taps. Two taps take out
four fifths of it.

Size and outline
----------------

The derivative keeps the one-tap slice's floorplan (section Floorplan): the
south macro row sets the width of 170 µm, samples run west to east through
the middle, the capture and loopback memories stand along the south edge and
the store at the north-west. The extra area goes into height, which keeps the
reach from the clock muxes at the middle of the die to its corners near the
one-tap slice's.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - One tap (run r13)
     - Two taps (run m04)
   * - Cells after synthesis, macros excluded
     - 54,192
     - 73,438
   * - Placed cells after routing, taps and fill excluded
     - 55,862
     - 74,394
   * - Standard-cell area after routing
     - 7,417 µm²
     - 9,796 µm²
   * - Die
     - 170 × 115 µm, 19,550 µm²
     - 170 × 138.24 µm, 23,500.8 µm²
   * - Core
     - 167.8 × 112.9 µm, 418 rows
     - 167.8 × 136.1 µm, 504 rows, 22,839 µm²
   * - Utilization after routing, cells, taps and macros
     - 55.0%
     - 56.0%

The plan expected about 80,000 placed cells at two taps. The derivative
synthesizes to 9,147 µm² instead of the 9,566 µm² that the estimate assumed,
and its repaired routed database holds about 74,400 placed cells, which
replaces that figure. The first full pass sized the height from run m01's
placement (9,448 µm² of cells and taps) and the one-tap slice's growth of 5.6%
from placement to routing, (9,448 × 1.056 + 2,919) / 0.56 = 23,030 µm² of core,
rounded up to 512 rows of 0.27 µm (170 × 140.4 µm). Routed and repaired there,
the cells, taps and macros filled 55.2% of the core (*Two-tap derivative:
first full pass*). The same 12,801 µm² on 504 rows is 56.0%, so the outline
at freeze is 170 × 138.24 µm, a core of 167.84 × 136.08 µm.

Targets
-------

Every target of the one-tap slice holds for the derivative at SS, TT and FF
in both modes: the clocks and their uncertainty, the port budgets, four codes
a cycle, a latency of at most 18 cycles, skew within 80 ps per domain,
insertion of at most 350 ps, SLVT at most 35% of the cells, hold buffers at
most 8% of the standard-cell area, and static IR drop within 3% per rail. The
cell ceiling is 160,000, and the outline is 170 × 138.24 µm. The hand-off
margins of release 1.1 (section Timing ECO targets) apply from the start:
hold at least +10 ps at TT and at FF in func and in shift, and setup at SS at
least +20 ps in func. The derivative's flow reaches them with a repair stage
after routing, on sign-off's extraction, with the timing ECO's rules.

RTL freeze
----------

The derivative's RTL is frozen at the RTL of commit 985ce72, which run m02
built, with the outline above, 170 × 138.24 µm (die area 23,500.8 µm²). The
freeze first gave m02's 170 × 140.4 µm, and the outline was cut to 504 rows
once that run had measured the area (design review X3). Its RTL
is the one-tap slice's units, unchanged, and its top,
rtl/mt2/kalinite_dpd_mt2.sv, which scripts/write_mt2_top.sh writes from the
one-tap top with MEMORY_TAPS = 2. After freeze, a change to the shared RTL
files changes both products and needs a failing test at one tap as well as
at two.


Speed grade at 40 GS/s
======================

The speed grade ``kalinite_dpd_40g`` is the one-tap slice, top ``kalinite_dpd``
at MEMORY_TAPS = 1, closed at clk_dsp 1.25 GHz and clk_obs 625 MHz for a
transmit path of 40 GS/s per tributary. It is released in release 1.4. The chip sees
the one-tap slice: the same function cycle for cycle, a latency of 16 cycles,
four codes a cycle, the same ports and pin positions, the same macro places and
the 170 × 115 µm outline. Its floorplan and framer therefore take either grade
in the same site. The one-tap testbench, its SRAM models and its cases are
locked and run unchanged on the grade at its clock periods. Every rule of this
specification holds for the grade, with the clocks, budgets and estimates of
this section in place of the one-tap slice's.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Frequency
     - Period
     - Uncertainty setup / hold
   * - clk_dsp
     - 1.25 GHz
     - 800 ps
     - 24 / 10 ps
   * - clk_obs
     - 625 MHz
     - 1,600 ps
     - 48 / 10 ps
   * - clk_scan
     - 100 MHz
     - 10 ns
     - 300 / 10 ps

The port delays stay at the one-tap slice's values (section Floorplan). The
grade sits in the same site with the same routes to its neighbours, and those
wires do not get faster with the clock, so the slice takes the whole cut in the
period. A budget counts from the mean clock arrival at the port registers, so
the insertion delay of the tree is not taken out of it. At SS each port path
keeps the period less the setup uncertainty and the outside delay:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Ports
     - Outside delay
     - Left inside the slice
   * - samp_* in
     - 360 ps
     - 416 ps to the input registers
   * - dac_* out
     - 440 ps
     - 800 − 24 − 440 = 336 ps for clock-to-output and the wire to each pin
   * - stat_valid, stat_data out
     - 400 ps
     - 376 ps
   * - stat_ready in
     - 400 ps
     - 376 ps to its registers, where run r13 used about 431 ps of 462 ps
   * - obs_* in, on clk_obs
     - 900 ps
     - 652 ps

The scan ports keep their 400 ps in shift. Crossings between clk_dsp and
clk_obs, the asynchronous resets and the idle scan ports in func are bounded by
one clk_dsp period, 800 ps.

The grade's mode and flow SDCs, constraints/kalinite_dpd_40g_*.sdc, are
generated. scripts/write_grade_sdc.py writes them from the one-tap slice's SDCs
with the periods and uncertainties of constraints/kalinite_dpd_40g.clocks, and
every other line, port delays and derates included, stays as it is. Run
``make g40-sdc`` after you change the clocks file or a one-tap SDC.
``make g40-sdc-check`` compares the committed files and the clock periods of
designs/kalinite_dpd_40g.json with the clocks file. The SDCs of the released
products are unchanged.

Stage budget
------------

Section Pipeline and latency plans a stage with 680 ps of logic at 888.9 ps,
which leaves 888.9 − 26.7 − 1.05 × 680 = 148 ps for clock-to-output, setup and
the OCV of the clock paths. That part does not shrink with the period, so the
grade's stage is derived from it and not scaled from 680 ps. With 24 ps of
uncertainty, the +20 ps setup margin of the hand-off and 5% OCV on the logic, a
stage holds (800 − 24 − 20 − 148) / 1.05, about 580 ps of logic at SS.

Run r13's worst stages hold about 650 ps, so they must get at least 11% faster.
That is the minimum, with no margin in it. Use the means in this order:

#. Synthesis at the grade's period, which flow/kalinite_dpd_40g.mk takes from
   the clocks file.
#. SLVT on setup-critical cells, within 35% of the cells. The one-tap slice
   uses 12.7%.
#. Sizing and placement of the critical stages.
#. Retiming inside a stage.

A stage that still does not fit is reported with its placed path before any
RTL change is made. No latency cycle is spent. The two spare cycles of section
Pipeline and latency stay unused, because the locked testbench and the framer
hold the latency at 16 cycles.

The stat_ready path must get about 13% faster, from 431 to 376 ps. The reply
queue therefore computes its next state for both values of stat_ready ahead,
and stat_ready selects between the two in the last logic level before the
registers, which keeps the port cycle-exact. packet_filter builds this select
when its parameter READY_SELECT_LAST is 1. The default of 0 keeps the released
structure and netlist, and only the grade's generated top,
rtl/g40/kalinite_dpd.sv, sets it. scripts/write_40g_top.sh writes that top from
the one-tap top with the same module name, so the locked testbench
instantiates it unchanged.

Size, hold and power
--------------------

The outline is fixed, so utilization is a result of the grade and is reported
at every stage. Run r13 placed 55,862 cells, and its cells, taps and macros
took 10,410 µm² of the 18,942 µm² core (55.0%). SLVT swaps keep a cell's
footprint, so the grade grows mainly by hold buffers and sizing. About 2,000
more buffers and 150 µm² of sizing bring it to about 58,000 cells and 56.5%.
Above 57.5% before RTL freeze, the cause is found and the area recovered. Look
first for sizing that no path needs and for hold buffers on paths that SLVT
made fast. The cell ceiling is 120,000.

More SLVT makes the short paths at FF faster, so hold repair grows. Hold
buffers stay within 8% of the standard-cell area. The hand-off margins of
releases 1.1 and 1.2 (section Timing ECO targets) apply from the start, as
goals in the grade's sign-off configuration: hold at least +10 ps at TT and FF
in both modes, and setup at least +20 ps at SS in func.

The clock trees keep the one-tap slice's structure and targets. Skew stays
within 80 ps per domain, insertion at most 350 ps at SS in both modes, and no
register is more than 40 µm from its leaf buffer.

Logic power rises with the clock to about 26 mW at the one-tap slice's
activity, before the leakage of the added SLVT cells. The IR analysis scales
the stated macro power the same way, to 2.22 mW per 128x64 and 1.11 mW for the
256x32. Run r13's drop of 2.55% on VSS is then expected near 2.85% against 3%
per rail, so the first routed run checks the strap pitch of section Power grid
and IR drop.

Targets
-------

Limits are locked in signoff/kalinite_dpd_40g.limits.toml, goals are set in
signoff/kalinite_dpd_40g.toml, and checks are the project's own
(``make checks``). The figures marked this section are read from the reports
of sign-off and of the checks.

.. list-table::
   :header-rows: 1
   :widths: 30 24 20 26

   * - Figure
     - Limit or goal
     - Source
     - First full pass (run g02)
   * - Codes a cycle, latency
     - 4, 16 cycles (at most 18)
     - limits
     - 4, 16 cycles
   * - Setup at SS in func, port paths included
     - at least +20 ps
     - goal
     - +33.3 ps repaired (+26.0 ps routed)
   * - Hold at TT and FF, func and shift
     - at least +10 ps
     - goal
     - +22.5 / +14.3 ps at TT, +14.6 / +13.8 ps at FF, repaired
   * - Crossings and resets, maximum delay
     - 800 ps
     - limits
     - 800 ps bounds, sign-off's constraint checks pass
   * - Clock skew / insertion at SS
     - within 80 / at most 350 ps
     - checks, goal
     - 56.8 ps / 305.2 ps by sign-off, repaired
   * - Register to its leaf buffer
     - at most 40 µm
     - this section
     - none over 40 µm: three capture registers 63 µm away got their own buffer
   * - SLVT of the cells / hold buffers of the standard-cell area
     - at most 35% / 8%
     - checks
     - 23.3% / 3.90% (4,008 hold buffers), repaired
   * - Utilization, cells, taps and macros
     - at most 57.5% before freeze
     - this section
     - 53.0% placed, 55.1% after the tree, 55.3% routed
   * - Placed cells
     - ceiling 120,000
     - limits
     - 56,556
   * - Die area
     - at most 19,550 µm²
     - limits
     - 19,550 µm²
   * - Static IR drop, each rail
     - within 3%
     - limits
     - 2.77% VDD, 2.83% VSS

RTL freeze
----------

The grade's RTL is frozen at the RTL of commit 839492b, which mends the four
faults of design review F1 to F4 in the shared units, in the one-tap slice's
outline. It is the one-tap slice's units, with packet_filter's late
select of stat_ready, and the generated top rtl/g40/kalinite_dpd.sv in place of
rtl/kalinite_dpd.sv. After freeze, an RTL change needs a reason from a report,
a review or a failing test, and a change to a shared unit must keep the
released products' netlists.

How the grade is built
----------------------

You build the grade with ``make PRODUCT=kalinite_dpd_40g TARGET``, which runs
any flow or check target with flow/kalinite_dpd_40g.mk in its own build folder,
build/kalinite_dpd_40g. That file includes the one-tap slice's flow settings
and sets what differs: the grade's flow SDC, the synthesis period, a 30 ps
setup margin for the repair after the tree and at global route, every signal
pin at release 1.1's place (flow/kalinite_dpd_release_1v1.site, compared by
``make site-check``) and the post-route repair by mode with the grade's
sign-off SDCs. ``make g40-pass`` runs the first full pass. Every difference is
keyed on variables that only the grade sets, and each default is the one-tap
slice's. The repair, ``make PRODUCT=kalinite_dpd_40g eco``, writes the eco
variant's database, and you sign it off with:

.. code-block:: text

   signoff run signoff/kalinite_dpd_40g.toml -D variant=eco --out build/signoff/kalinite_dpd_40g-eco

While you work, ``-D stage=3_place`` judges the placed database instead.

Releases 1.1 and 1.2 stay buildable bit for bit from every later commit. CI's
netlist comparison (``make netlist-check``) checks the one-tap slice's
synthesized netlist against release 1.1's.
