======================
Kalinite-DPD interface
======================

You drive Kalinite-DPD with one slot of four samples every clk_dsp cycle on
samp_data, and it returns the four DAC codes of that slot exactly 16 cycles
later on dac_code, without stalls. Configuration words travel in the same
stream, marked by samp_type, and each gets exactly one reply on the status port
unless it is dropped. The receive-side loopback arrives on obs_data in its own
clock domain and is used only by the capture. The arithmetic, the sequencer
and the capture alignment are defined in *Kalinite-DPD specification*.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 10 63

   * - Port
     - Dir
     - Bits
     - Clock
     - Contents
   * - clk_dsp
     - in
     - 1
     -
     - 1.125 GHz main clock
   * - rst_dsp_n
     - in
     - 1
     - async
     - Active-low reset of the clk_dsp domain
   * - samp_data
     - in
     - 40
     - clk_dsp
     - I at [19:0], Q at [39:20]. In each half the earlier sample is in the
       low 10 bits. With samp_type = 1, a configuration word.
   * - samp_type
     - in
     - 1
     - clk_dsp
     - 1 marks samp_data as a configuration word
   * - dac_code
     - out
     - 32
     - clk_dsp
     - I at [15:0], Q at [31:16], earlier sample in the low 8 bits of each
       half
   * - clk_obs
     - in
     - 1
     -
     - 562.5 MHz loopback clock, asynchronous to clk_dsp
   * - rst_obs_n
     - in
     - 1
     - async
     - Active-low reset of the clk_obs domain
   * - obs_data
     - in
     - 64
     - clk_obs
     - Four loopback samples of I at [31:0] and of Q at [63:32], 8 bits
       each, oldest in the lowest byte
   * - stat_data
     - out
     - 32
     - clk_dsp
     - Reply word
   * - stat_valid
     - out
     - 1
     - clk_dsp
     - stat_data holds a reply word
   * - stat_ready
     - in
     - 1
     - clk_dsp
     - You accept the word. It transfers at a rising edge with stat_valid
       and stat_ready both high.
   * - clk_scan
     - in
     - 1
     -
     - 100 MHz test clock, used in shift only
   * - scan_mode
     - in
     - 1
     - static
     - 1 selects clk_scan at both clock muxes
   * - scan_en
     - in
     - 1
     - static
     - Shift enable and test enable of every clock gate. Holds the SRAM chip
       and write enables off, as does each domain's reset. Pull both resets
       low before scan_en falls (*Kalinite-DPD integration*, section Test).
   * - scan_in
     - in
     - 16
     - clk_scan
     - Chain inputs
   * - scan_out
     - out
     - 16
     - clk_scan
     - Chain outputs

Every input except stat_ready goes straight into a register, and every output
comes straight from one. Once stat_valid is high, it stays high and stat_data
stays unchanged until the word transfers.


Samples and codes
=================

A slot is the value of samp_data captured at one rising edge of clk_dsp. Slot
i carries samples 2i and 2i + 1 of each tributary, packed as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Bits
     - Sample
     - Format
     - Value
   * - samp_data[9:0]
     - I, 2i
     - 10-bit two's complement
     - integer / 512
   * - samp_data[19:10]
     - I, 2i + 1
     - 10-bit two's complement
     - integer / 512
   * - samp_data[29:20]
     - Q, 2i
     - 10-bit two's complement
     - integer / 512
   * - samp_data[39:30]
     - Q, 2i + 1
     - 10-bit two's complement
     - integer / 512
   * - dac_code[7:0]
     - I, 2i
     - 8-bit two's complement
     - integer / 128
   * - dac_code[15:8]
     - I, 2i + 1
     - 8-bit two's complement
     - integer / 128
   * - dac_code[23:16]
     - Q, 2i
     - 8-bit two's complement
     - integer / 128
   * - dac_code[31:24]
     - Q, 2i + 1
     - 8-bit two's complement
     - integer / 128

The codes of slot i are presented just after edge i + 15 and held for one
cycle, so you sample them at edge i + 16. A configuration slot is replaced by
four zero samples. obs_data carries 8-bit two's complement samples in units of
1/128, like the codes. With the identity set, which is active after reset, each
code is rnd(x_in, 2) = (x_in + 2) >>> 2 for −508 < x_in < 508.


Configuration words
===================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - samp_data bits
     - Field
   * - 39:36
     - Opcode
   * - 35:32
     - Tag, echoed in the reply
   * - 31:0
     - Payload

.. list-table::
   :header-rows: 1
   :widths: 7 14 26 33 8 12

   * - Op
     - Name
     - Payload
     - Action
     - Data words
     - Status
   * - 0x1
     - REG_WRITE
     - [31:24] address, [15:0] data
     - Write a register
     - 0
     - OK
   * - 0x2
     - REG_READ
     - [31:24] address
     - Read a register, zero-extended to 32 bits
     - 1
     - OK
   * - 0x3
     - STORE_LOW
     - [15:0] data
     - Staging register := data
     - 0
     - OK
   * - 0x4
     - STORE_WRITE
     - [23:16] store address, [15:0] data
     - Store word := {data, staging}
     - 0
     - OK, SET_IN_USE
   * - 0x5
     - STORE_READ
     - [23:16] store address
     - Read a store word
     - 1
     - OK
   * - 0x6
     - LOAD
     - [3:0] set
     - Load the set into the shadow bank
     - 0
     - OK, BUSY
   * - 0x7
     - SWAP
     -
     - Copy the shadow bank to the active bank
     - 0
     - OK, BUSY
   * - 0x8
     - CAPTURE
     -
     - Start a capture of both sides
     - 0
     - OK, BUSY, NOT_READY
   * - 0x9
     - READOUT
     - [31] source (0 output, 1 loopback), [24:16] first word, [8:0] count − 1
     - Stream capture words
     - 2 × count
     - OK, BUSY
   * - 0xA
     - LEARN
     - [3:0] destination set, [4] write back
     - Run the learner on the captured pair
     - 0
     - OK, BUSY, NOT_READY
   * - 0xB
     - LEARN_CLEAR
     -
     - Learner weights := identity
     - 0
     - OK, BUSY
   * - other
     -
     -
     - None
     - 0
     - BAD_OP

Payload bits not listed are ignored. The staging register is 0 after reset and
keeps its value after a STORE_WRITE. An OK reply reports that the command was
accepted. LOAD, SWAP, CAPTURE and LEARN finish later, and you follow them in
STATUS. A refused command has no effect except its reply and ERRORS bit 1.


Replies
=======

Every reply starts with a header word, and its data words follow it directly.
The words of one reply never interleave with those of another, and replies
leave in command order.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Header bits
     - Field
   * - 31:28
     - Type, the opcode of the request
   * - 27:24
     - Tag of the request
   * - 23:20
     - Status
   * - 19:11
     - 0
   * - 10:0
     - Length, the number of data words that follow

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Code
     - Status
     - Meaning
   * - 0
     - OK
     - Accepted
   * - 1
     - BUSY
     - Refused because the resource is busy or its waiting place is full
   * - 2
     - BAD_OP
     - Unknown opcode
   * - 3
     - SET_IN_USE
     - Refused because the set is being loaded or written back
   * - 4
     - NOT_READY
     - Refused because there is no valid capture, the counters are not
       synchronized, the other domain is in reset or the last capture
       handshake has not returned to idle

A refused reply has length 0. A REG_READ reply carries the 16-bit register
value zero-extended, and a STORE_READ reply carries the 32-bit store word.
READOUT data give, for each 64-bit capture word in increasing address order,
the low 32 bits and then the high 32 bits. A READOUT that runs past word 511
wraps to word 0.


Reply queue
===========

One queue of 16 words holds the headers and data of all replies except the
READOUT data. A command is accepted only if the queue has room for its whole
reply at the moment it is decoded: 2 words for REG_READ and STORE_READ, 1 word
for every other command, refused or not. A command that finds less room is
dropped whole. It is not executed, has no reply and adds one to DROPS, which
saturates at 0xFFFF. You can therefore pair every reply with its command by
order, and the tag and DROPS tell you what was lost.

Occupancy counts every word not yet transferred, including the word on
stat_data and the reserved data word of a STORE_READ. A word that transfers at
edge k, the edge that captures slot k, frees its room for the command of
slot k. When a READOUT header
transfers, its 2 × count data words follow directly from the capture memories,
ahead of any later queue word. While they stream, later replies collect in the
queue, and commands that find it full are dropped (review R5). The time from a
command to its reply is not specified.


Registers
=========

Registers are 16 bits wide. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 11 12 16 14 47

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x4B40 + MEMORY_TAPS
     - 0x4B41 as built (MEMORY_TAPS = 1)
   * - 0x01
     - STATUS
     - RO
     -
     - See below
   * - 0x02
     - ERRORS
     - write 1 to clear
     - 0
     - See below
   * - 0x03
     - DROPS
     - read, a write clears
     - 0
     - Dropped command count, saturating
   * - 0x04
     - DELAY
     - RW
     - 0
     - [11:0] loop delay in samples. A write sets STATUS bit 7.
   * - 0x05
     - LEARN_CTRL
     - RW
     - 0x0026
     - [3:0] mu (step 2^−mu), [6:4] dshift (decimation D = 2^dshift)
   * - 0x40 to 0x63
     - WEIGHT
     - RO
     - identity
     - Learner weight w[j], j = t × 9 + m × 3 + k. 0x40 + 2j holds bits
       15:0, 0x41 + 2j bits 23:16 sign-extended.
   * - other
     -
     - RO
     - 0
     - Reads 0. Writes are ignored with reply OK, as for every RO register.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - STATUS bit
     - Meaning
   * - 0
     - A load is active or waiting
   * - 1
     - A swap is waiting
   * - 2
     - Capture busy
   * - 3
     - Learner busy
   * - 4
     - Readout busy
   * - 5
     - clk_obs domain in reset
   * - 6
     - Counters synchronized
   * - 7
     - Calibration valid (DELAY written since the last reset of either domain).
       A DELAY write while bit 5 is set leaves it clear.
   * - 8
     - Capture valid
   * - 11
     - Bits 15:12 are valid. 0 means the identity set has been active since
       reset.
   * - 15:12
     - Set number of the active coefficients, which is the set last loaded
       into the shadow bank before the last swap

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ERRORS bit
     - Set by
   * - 0
     - A capture aborted by a clk_obs reset
   * - 1
     - A reply with a status other than OK
   * - 2
     - A LEARN refused for lack of a valid capture

A bit that is set in the same cycle as a write that clears it stays set.
LEARN_CTRL is taken when a LEARN is accepted, so a write during a run applies to
the next run.


Coefficient store
=================

The store holds 16 sets of 16 words of 32 bits, at address set × 16 + word.
Half 0 of a word is bits 15:0 and half 1 is bits 31:16.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Word
     - Half 0
     - Half 1
   * - 0
     - I h0
     - I h1
   * - 1
     - I h2
     - I h3
   * - 2
     - Q h0
     - Q h1
   * - 3
     - Q h2
     - Q h3
   * - 4 to 12
     - c[2(w − 4)]
     - c[2(w − 4) + 1]
   * - 13
     - I gain
     - Q gain
   * - 14, 15
     - unused
     - unused

Coefficient c[j] has index j = t × 9 + m × 3 + k, with t = 0 for I and 1 for Q,
memory tap m from 0 to 2 and k = 0, 1, 2 for a1, a3, a5 (16-bit signed, units
of 2^−12). Taps at or above MEMORY_TAPS are stored but ignored. FIR taps
(signed, units of 2^−10) and gains (unsigned, units of 2^−10) use the low 12
bits of their half. The store is not reset.


Capture and readout
===================

A CAPTURE records dac_code samples T to T + 2047 of each tributary and the
loopback samples DELAY later on the synchronized counters, where T is chosen
by the slice (*Kalinite-DPD specification*, section Capture and alignment).
Once you have written DELAY with the measured loop delay, output sample n and
loopback sample n of a capture belong together, for every capture until the
next reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Capture word w
     - Bits 31:0
     - Bits 63:32
   * - Output, 0 to 511
     - dac_code of capture slot 2w (I samples 4w and 4w + 1, Q samples 4w
       and 4w + 1)
     - dac_code of capture slot 2w + 1
   * - Loopback, 0 to 511
     - I samples 4w to 4w + 3, lowest first
     - Q samples 4w to 4w + 3, lowest first

The memories are read only by READOUT and the learner. Their contents after
power-up are unknown.


Where requests meet
===================

Commands are decoded one per slot, in slot order. The tables give the outcome
wherever two requests can meet on one address or resource.

Coefficient store and shadow bank
---------------------------------

The sequencer serves the store port in the order stream write, stream read,
load read, learner write-back, and its exact cycles are given in
*Kalinite-DPD specification*, section Coefficient store sequencer. Stream
accesses are served in their command's cycle, and each one delays a running
load by one cycle.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - STORE_WRITE, then STORE_READ of the same word
     - The read returns the new word.
   * - STORE_WRITE to a set being loaded
     - Refused with SET_IN_USE. If the load is only waiting, the write is
       accepted and the load returns the new word.
   * - STORE_READ of a set being loaded
     - Accepted. A load does not change the store.
   * - LOAD while a load runs and none waits
     - Accepted as the waiting load. It starts when the running load ends.
   * - LOAD or SWAP while one of its kind waits
     - Refused with BUSY (review S4).
   * - LOAD in slot k, then SWAP
     - The swap waits until the load has written its last shadow word. With
       a free port the new set is active from slot k + 17.
   * - SWAP in slot k, then LOAD in slot k + 1
     - The swap takes effect from slot k + 1 with the shadow set it finds.
       The load starts in cycle k + 15, when the strobe has passed the last
       stage.
   * - SWAP, LOAD B and SWAP in slots k, k + 1, k + 2
     - The first swap takes effect from slot k + 1, and B becomes active
       from slot k + 32 with a free port (review S4).
   * - SWAP with no LOAD since the last swap or reset
     - The active set does not change, and the identity set is installed
       after a reset (review R4).

Reply queue and status port
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - A command that finds the queue without room for its reply
     - Dropped whole, DROPS counts it (review R5).
   * - Replies while a readout streams
     - Queued, and sent after the last readout word.
   * - Replies of successive commands
     - In command order, never interleaved.
   * - A REG_WRITE to DROPS
     - Clears it. A drop and the write cannot fall in one cycle, because a
       slot holds one command.

Capture memories
----------------

Capture, learner and readout own the memories one at a time (review R6). For
CAPTURE and READOUT an owner gives BUSY before any other check. A LEARN is
first checked for a valid capture and then for an owner.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Command
     - Capture running
     - Learner running
     - Readout running
     - Memories free
   * - CAPTURE
     - BUSY
     - BUSY
     - BUSY
     - NOT_READY if the counters are not synchronized, the clk_obs domain is
       in reset or the last handshake has not returned to idle, else OK
   * - LEARN
     - NOT_READY, ERRORS bit 2
     - BUSY
     - BUSY, or NOT_READY without a valid capture
     - NOT_READY and ERRORS bit 2 without a valid capture, else OK
   * - READOUT
     - BUSY
     - BUSY
     - BUSY
     - OK

A LEARN during a capture finds no valid capture, because capture valid clears
when a capture starts. A readout owns the memories, and sets STATUS bit 4, from
the slot after its READOUT until its last data word has transferred, however
long you hold stat_ready low. When that word transfers at edge k + 1 or earlier,
where edge k is the edge that captures slot k, the memories are free for the
command of slot k. A learner run, with its write-back, owns the memories and
sets STATUS bit 3 until its last write-back word. A READOUT after an aborted
capture is accepted and returns what was written.

Learner and its target set
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - LEARN or LEARN_CLEAR while the learner runs
     - Refused with BUSY.
   * - LOAD of set S while the learner writes back to S
     - The load waits for the last write-back word and returns the whole new
       set (review S3).
   * - Write-back to S while S is being loaded
     - The write-back waits for the load, which returns the whole old set.
   * - STORE_WRITE to S during its write-back
     - Refused with SET_IN_USE. Before the write-back starts it is accepted,
       and words 4 to 12 are then overwritten by the write-back.
   * - Gains used for the write-back
     - Word 13 of S as it stands when the write-back starts.
   * - STORE_READ of S during its write-back
     - Returns the old or the new word. The order is free.
   * - REG_READ of WEIGHT during a run
     - Returns an intermediate weight. The order is free.
   * - S is the active set
     - The active and shadow banks do not change until you send LOAD S and
       SWAP.

A LEARN with write back 0 only updates the weights.

Register access
---------------

A REG_READ of slot k returns the state at the end of cycle k, after that
cycle's steps and every earlier command. A DELAY written while a capture runs applies to the next capture,
because the running one holds its own copy.


Reset
=====

Each reset is asserted asynchronously and released through two stages in its
own clock. If E0 is the first rising edge of clk_dsp after rst_dsp_n rises, the
slots at E0 and E1 are discarded and the slot at E2 is the first that is
accepted. The same holds
for obs_data words on clk_obs. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port or state
     - rst_dsp_n alone
     - rst_obs_n alone
   * - samp_data, samp_type
     - Slots in reset and at E0, E1 discarded. The command of slot E2 is
       decoded normally.
     - Unaffected
   * - dac_code
     - 0 from the first edge after rst_dsp_n falls up to edge E2 + 15. The
       codes of slot E2 are sampled at E2 + 16.
     - Unaffected
   * - stat_*
     - stat_valid 0. Queued replies and a running readout are lost. The first
       reply belongs to a command of slot E2 or later.
     - Unaffected
   * - obs_data
     - Words keep being registered. A capture in progress is dropped.
     - Words in reset and at the first two edges after release discarded
   * - Registers
     - Reset values. STATUS bits 6 and 7 clear.
     - STATUS bit 5 set while in reset, bits 6 and 7 clear. ERRORS bit 0 is
       set if a capture was running.
   * - Coefficients
     - Both banks identity. A load or write-back is abandoned, and store words
       already written stay. A STORE_WRITE in any of the three slots before
       the first clk_dsp edge with rst_dsp_n low is not written.
     - Unaffected
   * - Capture, learner
     - Idle, capture valid 0, weights identity
     - A running capture aborts and capture valid stays 0, so LEARN is refused
       with NOT_READY until a new capture completes. A valid capture with none
       running stays valid.

After either reset the counters are synchronized again once both domains are
out of reset, and STATUS bit 6 shows it. Bit 6 is set at most 24 clk_dsp
cycles after the later of rst_dsp_n and rst_obs_n rises. STATUS bit 5 is set
at most 5 clk_dsp cycles after rst_obs_n falls and clear at most 11 after it
rises. A capture completes at most 10 clk_dsp cycles after the later of its
last output slot and its last loopback word, and CAPTURE is accepted again at
most 11 cycles after that (*Kalinite-DPD specification*, section Capture and
alignment, which derives these bounds). Until then CAPTURE is refused with
NOT_READY, which is also the reply to a CAPTURE in the first slot after either
reset ends. You then write DELAY again, because the counter offset has changed
(review S1). A SWAP in slot E2 installs the identity set, and a LOAD in slot E2
is accepted.
