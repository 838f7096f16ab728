..
   ============================================================================
   plan.rst : Mangaia-CWM specification
   ============================================================================

=============================================================
Mangaia-CWM codeword builder and subcarrier mapper
=============================================================

1 Design
========

Mangaia-CWM builds DOCSIS 3.1 downstream OFDM codewords for four 192 MHz
channels and maps them onto subcarriers. It is one flat ASAP7 block at
1.0 GHz with ten SRAM macros. MAC frames and configuration packets arrive on
a 64-bit valid/ready stream at the west edge. Mapped cells, four per 250 MHz
cycle, and next-codeword-pointer records leave at the east edge toward the
interleaver.

Frames wait in sixteen queues (queue = channel x 4 + profile) in a 2048x39
frame buffer. The builder packs a queue into a 1,779-byte payload, the
encoder adds BCH and LDPC parity and writes the 16,200-bit codeword into one
of two slots of its channel, and the mapper reads each subcarrier's loading
from the map of the codeword's profile and Gray-maps that many bits onto
12-bit I and Q.

The RTL is frozen at commit 6438124, which repaired six faults of the
first freeze at ae42721 without changing a port. The block abstract and the
constraints of both modes are delivered as ``views/cwm.lef`` and
``constraints/``. A later RTL change needs a reason from a report, a review
or a failing test, named in its commit.

1.1 Units and pipeline
----------------------

The units are listed below in data-flow order. Each is one module in one
file, and ``cwm`` is the top module. The latencies are in core cycles.

.. list-table:: Units
   :header-rows: 1
   :widths: 14 20 12 30 24

   * - unit
     - module
     - clock
     - function
     - latency
   * - clocking
     - ``cwm_clocking``
     - clk_core
     - test clock muxes, divide-by-2 and divide-by-4 restarted by ``sync``, phase copy, reset synchronizers
     - divided clocks rise 2 edges after the edge that samples ``sync``
   * - ingress
     - ``cwm_ingress``
     - clk_d2, clk_core
     - stream parser, frame checks and drops, four-beat FIFO toward clk_core
     - upper word offered to the frame buffer 3 cycles after the beat's edge, lower word 1 cycle later
   * - configuration
     - ``cwm_config``
     - clk_d2, clk_core
     - packet checks, channel settings, map, table and status requests
     - settings at the next clk_d2 edge, clk_core copy 1 cycle later
   * - frame buffer
     - ``cwm_frame_buffer``
     - clk_core
     - 2048x39 SRAM, linked-list queues, free list, caps, port arbitration
     - read word 3 cycles after the request
   * - codeword builder
     - ``cwm_builder``
     - clk_core
     - queue selection, wait timers, flushes, byte packing into P-bit chunks
     - start 5 cycles after the previous codeword's last chunk
   * - BCH encoder
     - ``cwm_bch``
     - clk_core
     - P-bit parallel LFSR, 168 parity bits
     - one register stage
   * - LDPC encoder
     - ``cwm_ldpc``
     - clk_core
     - code table, 1,800-bit accumulator, 360-position rotator, parity drain
     - 15 drain steps after the last group
   * - encoder
     - ``cwm_encoder``
     - clk_core
     - holds ``cwm_bch`` and ``cwm_ldpc``, packs 128-bit store words
     - 346 cycles from first chunk to ``cw_done`` for a stuffing-only codeword at P = 45
   * - codeword store
     - ``cwm_codeword_store``
     - clk_core
     - four 256x128 SRAMs, two slots per channel, slot states and records
     - read word 3 cycles after the request
   * - scheduler
     - ``cwm_scheduler``
     - clk_core
     - symbol pacing, due order, channel due flags, late count
     - due flag registered once
   * - mapper
     - ``cwm_mapper``
     - clk_core
     - four 256x256 maps, row prefetch, bit loop, Gray mapping, record release
     - cell 11 cycles after its loop step, map row 3 cycles after its fetch
   * - gearbox
     - ``cwm_gearbox``
     - clk_core, clk_d4
     - eight-beat cell FIFO, four cells per clk_d4 cycle, ``eg_`` handshake
     - a full beat is handed over at a clk_d4 edge
   * - pointer egress
     - ``cwm_pointer_egress``
     - clk_core, clk_d4
     - four-entry record FIFO, status records, ``ncp_`` handshake
     - a record is handed over at a clk_d4 edge

Wrappers hold every cell that is not plain logic: ``cwm_sram_2048x39``,
``cwm_sram_256x128``, ``cwm_sram_256x256``, ``cwm_sram_64x28``,
``cwm_clock_gate``, ``cwm_clock_mux``, ``cwm_clock_buffer``, ``cwm_sync`` and
``cwm_reset_sync``. Every SRAM has registers on its inputs and outputs beside
the macro, because the macro's clock-to-output is 218 ps and its setup 50 ps.
``cwm_clock_gate`` is the kit's ICGx1 cell. It latches the OR of ``enable``
and ``test_enable`` while ``clk`` is low, and ``gated_clock`` follows ``clk``
while the latched value is 1 and is 0 otherwise.

1.2 Rates
---------

The rates below set the sizes of the design. The full load is four channels
at the shortest cyclic prefix with every data subcarrier at 4096-QAM.

.. list-table:: Rates
   :header-rows: 1

   * - item
     - rate
   * - ingress peak
     - one 64-bit beat per clk_d2 cycle, 32 Gb/s
   * - frame-buffer port
     - one 39-bit access per core cycle
   * - payload codeword
     - about 480 core cycles, set by 445 frame-buffer reads
   * - stuffing-only codeword
     - 346 core cycles at P = 45
   * - codeword period at full load
     - one per 1,860 core cycles (2.815 codewords per symbol per channel)
   * - payload at full load
     - 0.239 bytes per core cycle per channel
   * - mapper
     - one cell per core cycle, 72.6% busy at full load
   * - egress
     - four cells per clk_d4 cycle

Every payload bit passes the 32-bit frame-buffer port, so an encoder wider
than 32 bits per cycle shortens only stuffing, the parity drain and the
encoder's latency.

The workload run prints ``FIGURE mapper_cells_per_kcycle``. It counts the
cells of the four channels' k-th symbols over the window from the first
beat of the first of them to the last beat of the last, with ``eg_ready``
high and at least two profile changes inside the windows. It must reach
1,000. The same run checks that no symbol is late and reports the stuffing
fraction.

2 Codeword
==========

The codeword is the (16200, 14400) LDPC code of DOCSIS 3.1 with an outer BCH
code. Bit 0 is the first bit sent and mapped. The fields are as follows.

.. list-table:: Codeword fields
   :header-rows: 1

   * - bits
     - content
   * - 0 to 14,231
     - payload, 1,779 bytes, byte 0 first, each byte most significant bit first
   * - 14,232 to 14,399
     - BCH parity, 168 bits
   * - 14,400 to 16,199
     - LDPC parity, 1,800 bits

2.1 BCH code
------------

The BCH code corrects t = 12 errors over GF(2^14) with primitive polynomial
x^14 + x^5 + x^3 + x + 1. Its generator g(x) of degree 168 is the product of
the minimal polynomials of alpha^1, alpha^3, ..., alpha^23. The parity is the
remainder of m(x) x^168 divided by g(x), where payload bit 0 is the highest
coefficient of m(x), and parity bit 14,232 is the coefficient of x^167.

2.2 Chunking
------------

The builder sends the payload in chunks of ``ENCODER_BITS`` (P) bits, the
first codeword bit in bit P-1. P divides 360 and lies between 45 and 180. It
is 45 as built, the smallest allowed width, because the design is above the
planned 50,000 cells at every width. Chunk k holds codeword bits kP to
kP + P - 1. The last payload chunk holds r = 14,232 mod P payload bits in its
upper bits, and the encoder replaces the rest of it with the first BCH
parity bits. The LDPC input is then exactly 14,400 / P chunks. The chunk
counts for each allowed P are as follows.

.. list-table:: Chunking
   :header-rows: 1

   * - P
     - payload chunks
     - r
     - LDPC chunks
     - cycles per group
   * - 45
     - 317
     - 12
     - 320
     - 8
   * - 60
     - 238
     - 12
     - 240
     - 6
   * - 72
     - 198
     - 48
     - 200
     - 5
   * - 90
     - 159
     - 12
     - 160
     - 4
   * - 120
     - 119
     - 72
     - 120
     - 3
   * - 180
     - 80
     - 12
     - 80
     - 2

2.3 LDPC code
-------------

The information bits form 40 groups of 360. Bit m of group g (information bit
360g + m) is added into parity address (x + 5m) mod 1,800 for every table
address x of group g. After the last group, parity bit i is replaced by the
XOR of accumulator bits 0 to i, which is the accumulate step. The rate is
8/9 and q = 5.

The accumulator is held as five rows of 360 bits, with address a in row
a mod 5 and column a div 5. One table address x therefore adds the whole
group, rotated by x div 5 columns, into row x mod 5. The encoder applies one
address per cycle. Group g + 1 is gathered while group g is applied, so a
group with more addresses than its gather cycles holds the gatherer for the
extra cycles. After a core reset the accumulator is cleared by 15 drain
steps whose output is discarded.

2.4 Code table
--------------

The code table is a 64x28 SRAM written by configuration and not reset. The
encoder reads it in address order from word 0 for every codeword. Each word
holds up to two addresses, and a group's list ends at the address whose end
flag is set, so one word can close one group and open the next. The
codeword ends after its 40th group, and the read restarts at word 0. The
word format is as follows.

.. list-table:: Code-table word
   :header-rows: 1

   * - bits
     - field
   * - 10:0
     - address A, 0 to 1,799
   * - 11
     - A ends its group
   * - 22:12
     - address B, 0 to 1,799
   * - 23
     - B ends its group
   * - 24
     - B is present (0 only in the last word of an odd-length list)
   * - 27:25
     - reserved, written 0

The table of DOCSIS 3.1 for this code is loaded by software. The testbench
loads tables of the same shape, in which groups 0 to 4 have four addresses
and groups 5 to 39 have three, 125 addresses in 63 words.

3 Ingress and frame buffer
==========================

3.1 Frames
----------

A frame is a run of beats from ``in_first`` to ``in_last`` with
``in_config`` low. Its queue is taken from ``in_channel`` and ``in_profile``
of the first beat. A beat carries 8 bytes, byte 0 in ``in_data[63:56]``, and
the last beat holds ``in_bytes`` + 1 bytes. A beat is transferred on a clk_d2
edge with ``in_valid`` and ``in_ready`` high. Frames are never interleaved
with each other, but a configuration packet may arrive between two beats of
a frame, and frame beats between two beats of a packet, since the two kinds
of beat are parsed apart.

The ingress splits each beat into two 32-bit words, upper half first, and
sends them through a four-beat FIFO to the frame buffer. ``in_ready`` is a
clk_d2 register. It is low while the FIFO, counting the beats already on
their way to it, holds four beats. It is also low at the clk_d2 edge after
the last beat of every configuration packet, then for as long as that
packet's request waits (section 8.3), and during the resets (section 10).

3.2 Frame drops
---------------

A frame is dropped and counted once, by the first check that fails, and the
rest of its beats are discarded without a count. The blocks that it had
taken go back to the free list. The checks are as follows.

.. list-table:: Frame drops
   :header-rows: 1
   :widths: 10 60 30

   * - counter
     - case
     - checked
   * - 0
     - its channel enable or its profile enable is 0
     - at the first beat, on the clk_d2 settings
   * - 1
     - it needs a new block while its queue holds 16 blocks, counting the frame's own new blocks, or no block is free
     - at the word that needs the block
   * - 2
     - it passes 2,048 bytes, that is, a 257th beat arrives
     - at that beat
   * - 3
     - a first beat arrives while a frame is open, which drops the open frame (the new frame goes on)
     - at that beat
   * - 3
     - a beat without ``in_first`` arrives outside any frame, counted for every such beat
     - at that beat

A frame whose queue is disabled after its first word has reached the frame
buffer is ended by the flush of section 4.4, or at its last word if the flush has not yet come, and is not
counted.
A new first beat or a 257th beat before its last beat still counts it in
counter 3 or 2.
A frame of exactly 2,048 bytes is kept.

The frame buffer checks the cap as it writes each word. A frame cut or
passing 2,048 bytes is therefore counted only when the frame buffer takes
the entry by which the ingress ends it, after the frame's earlier words, and
not at all if one of those words dropped it at the cap. The counts of
counters 1 to 3 for a frame thus follow its words through the frame buffer,
and a status packet right behind the frame can read the counter before the
count is made.

3.3 Frame-buffer words and blocks
---------------------------------

The 2048x39 SRAM is divided into 64 blocks of 32 words, block b holding
addresses 32b to 32b + 31. Each queue is a linked list of blocks. The
next-block pointers, the free list and each queue's head, tail and block
count are registers. After a core reset the free list holds blocks 0 to 63
in order. Each word has the format below.

.. list-table:: Frame-buffer word
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - four bytes, the first in bits 31:24
   * - 32
     - first word of a frame
   * - 33
     - last word of a frame
   * - 35:34
     - bytes in the word minus 1 (only a last word holds fewer than four)
   * - 38:36
     - reserved, written 0

A frame starts on a new word after its queue's committed tail, in the tail
block while it has room and in a new block otherwise. Its words and new
blocks join the queue only when its last word is written, so the builder
sees complete frames alone. A frame that is dropped or cut short leaves the
queue's tail where it was.

The builder reads whole words. A block returns to the free list when its
last word is read. The tail block also returns when the queue's last
committed word is read, unless the open frame began in that block. Such a
block stays with the queue, and returns when that frame is dropped.

3.4 Queue caps and traffic mix
------------------------------

A full payload is 1,779 bytes, which is 445 words or 13.9 blocks of 128
bytes, so it spans 14 blocks when it starts at a block boundary and 15 when
it does not. A queue of short frames needs one more block for the frame being
written while it waits for a slot, which gives the cap of 16 blocks. The
reference model measured the most blocks one queue holds before its payload
is taken, as shown below.

.. list-table:: Blocks for one payload, worst phase
   :header-rows: 1

   * - frame length (bytes)
     - payload alone
     - payload and a frame in progress
   * - 64 and 128
     - 15
     - 16
   * - 256
     - 16
     - 18
   * - 576
     - 19
     - 24
   * - 1,024
     - 22
     - 30
   * - 1,500
     - 27
     - 39
   * - 2,048
     - 30
     - 46

Under the cap, a queue of frames longer than 128 bytes cannot always hold a
full payload and a frame in progress. While it waits for a slot its frames
are then dropped at the cap, or its codewords start on the wait limit or on
the due rule and carry stuffing. A queue of 1,500-byte frames never reaches a
full payload. A 2,048-byte frame fits only in a queue that holds no block,
since it needs 16 blocks of its own.

The 64 blocks do not sustain the full-load payload rate, which needs 140 to
200 blocks depending on the mix. With four queues of 64-byte frames at full
load, one queue holds up to 46 blocks while it waits for a slot. The
reference model, with 64 blocks and the cap of 16, carried the mixes below
without a drop or a late symbol once each channel's first symbol was mapped.
With 64-byte frames they reach 40 to 57%
of the full-load payload rate, and with 1,500-byte frames 33%. At higher
loads frames are dropped at the cap, and every
codeword that its queue cannot fill carries stuffing.

.. list-table:: Mixes that 64 blocks sustain
   :header-rows: 1

   * - active queues
     - frame length (bytes)
     - share of the full-load payload rate
   * - 4, one per channel
     - 64
     - 40%
   * - 8, two per channel
     - 64
     - 57% (drops at 62%)
   * - 4, one per channel
     - 1,500
     - 33% (drops at 38%)

The testbench workload keeps eight queues supplied with frames of 64 to
2,048 bytes and measures a stuffing fraction of 0.456.

4 Codeword builder
==================

4.1 Selection
-------------

The builder fills one codeword at a time. A channel is a candidate when it
is enabled, the slot after the one it filled last is free (slot 0 after the
channel enable rises) and it has a reason to start. A queue is eligible when
its channel and profile are enabled and it has no flush pending. The reasons
and the queue that each one takes are as follows, the highest first.

.. list-table:: Reasons to start a codeword
   :header-rows: 1
   :widths: 45 55

   * - reason
     - queue taken
   * - an eligible queue is past its wait limit
     - the least recently served such queue
   * - an eligible queue holds a full payload, counting the bytes left from its previous codeword
     - the least recently served such queue
   * - the channel is due (section 6.3) and has an eligible queue
     - the least recently served eligible queue that holds a byte, else a stuffing-only codeword on the lowest eligible profile

Each channel keeps its profiles in order of service, 0, 1, 2, 3 after a core
reset. Every codeword, stuffing-only ones included, moves its profile to the
end. Channels are served in turn, from the one after the channel of the last
codeword (channel 0 after a core reset), among the candidates.

The wait timer of a queue counts core cycles while the queue holds a byte,
is eligible and is not the queue of the codeword being built. It is held at
zero otherwise, so it starts again when a codeword of its queue ends. A
queue is past its wait limit once the timer reaches 16,384.

The selection is made from registered state, three registers deep. A
codeword starts when the builder is idle, its last chunk has been taken by
the encoder, five cycles have passed since that chunk or since the last
flush, no flush is pending, and the chosen queue is still eligible.

4.2 Payload
-----------

A codeword takes a full payload when its queue holds one, and otherwise
every byte that the queue holds. The payload is the next bytes of the
queue's byte stream, frames back to back, so a frame can continue into the
queue's next codeword. What the queue lacks is stuffing, bytes of 0xFF. The
unused bytes of the last word read, at most three, stay with the queue and
lead its next codeword. The builder sends exactly ceil(14,232 / P) chunks.

The builder passes three record fields with the last chunk. The start
pointer is the byte offset in the payload of the first frame that begins in
the codeword, and 0 when none does. The pointer-valid bit is set when a frame
begins in the codeword, and the stuffing bit when the codeword holds fewer
than 1,779 queue bytes.

4.3 Slots
---------

The builder fills the slots of a channel in turn and waits for the slot
after the one it filled last, so the mapper takes them in the same order.
A channel's slot order restarts at slot 0 while its enable is 0.

4.4 Flushes
-----------

When a queue stops being eligible because its profile or channel enable
falls, it is flushed. Its blocks are freed, its leftover bytes are dropped,
and an open frame of that queue is ended with the rest of its words
discarded. A flush of the queue being served waits until that codeword's
last chunk, and the codeword is completed. The store then discards it if its
channel is no longer active (section 5.2).

The ingress entries for a queue whose flush is still owed wait at the frame
buffer's port until the flush is done, so a flush acts only on what the
queue held when its enable fell. Frames sent after the enable rose again
join the queue after the flush, and a frame whose first word reaches the
frame buffer after the flush is taken as the enables then stand. While such an entry waits, the ingress FIFO
fills behind it and ``in_ready`` falls.

5 Encoder and codeword store
============================

5.1 Store layout
----------------

The encoder takes one codeword at a time. It refuses the next codeword from
the last payload chunk until its last word is written, and pulses
``cw_done`` in the cycle after that word is taken. Codeword bit k is bit
127 - (k mod 128) of word k div 128, so word 112 holds information bits
14,336 to 14,399 and parity bits 0 to 63, and word 126 holds the last 72
parity bits in its upper bits and zeros below. Slot s of channel c is words
128s to 128s + 126 of store c. Words 0 to 111 are written in order, then the
15 parity words.

5.2 Slot states
---------------

A channel is active when its enable and at least one of its profile enables
are set. The store, the scheduler and the mapper treat any other channel as
disabled, because it can get no codeword. Each slot passes through the
states below.

.. list-table:: Slot states
   :header-rows: 1

   * - state
     - entered
     - left
   * - free
     - core reset, or as shown below
     - the builder starts a codeword in the slot
   * - filling
     - the builder's start
     - ``cw_done`` makes it full, or frees it when the channel was inactive at any time while filling
   * - full
     - ``cw_done``
     - the mapper maps the codeword's last bit, or the channel is inactive

A map write to a profile waits while any slot of its channel is filling or
full with a codeword of that profile (section 8.3).

6 Scheduler
===========

6.1 Pacing
----------

A channel's symbol period is (4,096 + CP) samples at 204.8 MHz. The
scheduler counts it in half core cycles, so the periods of an odd number of
half cycles alternate between two whole lengths. The cyclic-prefix codes are
as follows.

.. list-table:: Cyclic-prefix codes
   :header-rows: 1

   * - code
     - CP (samples)
     - period (half core cycles)
     - period (core cycles)
   * - 0
     - 192
     - 41,875
     - 20,937.5
   * - 1
     - 256
     - 42,500
     - 21,250
   * - 2
     - 512
     - 45,000
     - 22,500
   * - 3
     - 768
     - 47,500
     - 23,750
   * - 4 to 7
     - 1,024
     - 50,000
     - 25,000

Let A be the core edge at which the channel becomes active in clk_core.
For a settings packet, A is the core edge after the clk_d2 edge that applies
it.
Symbol k, counting from 0, falls due when its due flag is set at core edge
A + ceil(h_k / 2), where h_0 is the period of the CP code at A and
h_k = h_(k-1) + the period of the CP code in force in the cycle before symbol
k - 1 falls due. A new CP code therefore takes effect from the interval after
the next due symbol. With code 0 throughout, the symbols fall due at A +
20,938, A + 41,875, A + 62,813 and so on. A channel that becomes inactive
stops its pacing, and starts again from a new A.

While no symbol ahead of it in the due order (section 6.2) waits or is being
mapped, the mapper neither stalls nor waits after a cut symbol (section 7.3)
and ``eg_ready`` is high, a symbol's first beat leaves at most 40 core cycles
after its due flag.

6.2 Due order and late symbols
------------------------------

Symbols are mapped whole, in the order they fell due, and symbols of several
channels that fall due in the same cycle go in channel order. At most two
symbols of a channel wait to be mapped. Each due symbol that finds a symbol
of its channel waiting or being mapped adds 1 to counter 7. A due symbol
that finds two waiting is not queued at all, and the channel's symbol count
does not advance for it.

6.3 Channel due
---------------

``channel_due`` of a channel rises 4,094 core edges before the due flag of
its next symbol, and stays high while a symbol of the channel waits or is
being mapped. It is low for an inactive channel.

7 Mapper and egress
===================

7.1 Maps and loading codes
--------------------------

Each channel has a 256x256 map of four profiles. Map row = profile x 64 +
subcarrier div 64, and entry j of a row lies in bits 4j + 3 to 4j, so rows 60
to 63 of each profile are unused. The loading codes are as follows.

.. list-table:: Loading codes
   :header-rows: 1

   * - code
     - cell
   * - 0
     - excluded subcarrier, no bits, ``eg_excluded`` set
   * - 1
     - pilot, no bits, ``eg_pilot`` set
   * - 2 to 12
     - data, that many codeword bits
   * - 13 to 15
     - reserved, treated as excluded

7.2 Gray mapping
----------------

A data cell of b bits takes the next b codeword bits. The first ceil(b/2)
go to I and the other floor(b/2) to Q, most significant first. An axis of n
bits with Gray value g has index k, the binary value whose Gray code
k XOR (k >> 1) is g, and level (2k + 1 - 2^n) x 2^(11 - n) as a 12-bit
two's-complement number. Pilot and excluded cells have I and Q zero.

7.3 Symbols and codewords
-------------------------

A symbol of a channel is subcarriers 0 to 3,799, mapped in order at one cell
per core cycle. Every codeword starts on a new subcarrier. When a codeword
has fewer bits left than a cell's loading, the cell takes those bits and
zeros after them, and the next cell belongs to the next codeword. The cells
after a codeword's last bit are read from the map of the next codeword's
profile. Codewords continue across the symbols of their channel.

The mapper stalls, and the symbol is late, when the next codeword is not yet
in its slot. It also stalls while the gearbox has room for fewer than 14
cells, and while the record of the previous codeword waits to enter the
pointer egress.

When a channel becomes inactive while its symbol is being mapped, the symbol
is cut short. Excluded zero cells fill it up to the next multiple of four
subcarriers, and the mapper waits 16 cycles before the next symbol. Its
waiting symbols are dropped and its records not yet released are withheld.

7.4 Egress beats
----------------

The gearbox sends four cells of one channel per clk_d4 cycle on ``eg_``,
the cell of subcarrier 4n + j in lane j (``eg_i[12j+11:12j]``,
``eg_q[12j+11:12j]``, ``eg_pilot[j]`` and ``eg_excluded[j]``).
``eg_symbol_start`` marks the beat that holds subcarrier 0. A symbol is 950
beats, so no beat mixes channels.

7.5 Pointer records
-------------------

A codeword's record is released when its first data cell is mapped, so
records leave in mapping order. A status record follows the configuration
packet that asks for it, and when both are offered in one cycle the codeword
record goes first. Each record is 48 bits on ``ncp_record``, in one of the
two formats below.

.. list-table:: Codeword record (bit 47 = 0)
   :header-rows: 1

   * - bits
     - field
   * - 12:0
     - start pointer (section 4.2)
   * - 13
     - pointer valid
   * - 14
     - stuffing
   * - 26:15
     - start subcarrier, the subcarrier of the codeword's first data cell
   * - 38:27
     - symbol count at that cell, the index of that cell's symbol since the channel became active, from 0, modulo 4,096
   * - 40:39
     - profile
   * - 42:41
     - channel
   * - 47:43
     - 0

.. list-table:: Status record (bit 47 = 1)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - counter value, taken when the record enters the pointer egress
   * - 18:16
     - counter index
   * - 46:19
     - 0
   * - 47
     - 1

8 Configuration
===============

8.1 Packets
-----------

A configuration packet is a run of beats from ``in_first`` to ``in_last``
with ``in_config`` high on every beat. Its opcode is ``in_data[63:60]`` of the
first beat, and its target is ``in_channel`` and ``in_profile`` of the first
beat. Packets are applied in the order they arrive. The four packets are
listed below, and their fields are given in Mangaia-CWM interface, section 3.

.. list-table:: Configuration packets
   :header-rows: 1

   * - opcode
     - beats
     - action
   * - 1
     - 1
     - channel settings: channel enable, four profile enables, CP code
   * - 2
     - 5
     - one map row of the target channel and profile
   * - 3
     - 1
     - one code-table word
   * - 4
     - 1
     - a status record of one counter on ``ncp_``

8.2 Packet checks
-----------------

Counter 6 counts the packets that are dropped for their form:

- a packet of another opcode, or of another number of beats, counted at its
  last beat
- an open packet cut by a new first beat, counted once, after which the new
  packet goes on
- a configuration beat without ``in_first`` outside any packet, counted for
  every such beat

8.3 Drops and waits
-------------------

A settings packet is applied at the next clk_d2 edge and never waits. The
other packets are checked at their last beat and then wait, with
``in_ready`` low, until they are carried out. Their rules are as follows.

.. list-table:: Packet rules
   :header-rows: 1
   :widths: 15 40 45

   * - packet
     - dropped and counted
     - waits until
   * - map row
     - the target profile's enable bit is 1, whatever the channel enable (counter 4)
     - no slot of the target channel is filling or full with a codeword of the target profile, then the row is written into the map
   * - code-table word
     - any channel enable is 1 (counter 5)
     - the encoder holds no codeword, then the word is written at once
   * - status
     - never
     - the pointer egress has room, which it has not during either of its resets, and no codeword record is offered in that cycle

A map write therefore waits for at most the two codewords of its channel's
slots, which are mapped at the channel's pace, or for one encoding when the
channel is inactive. A status request waits as long as ``ncp_ready`` holds
the pointer egress full.

8.4 Counters
------------

Eight 16-bit counters record the drops and the late symbols. Each is read
with a status packet, and their indices, cases and resets are given in
Mangaia-CWM interface, section 3.3.

9 Clocks
========

9.1 Clock sources
-----------------

The block has one clock input in the functional mode. The clocks are as
follows.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - source
     - period
     - mode
     - units
   * - clk_core
     - port ``clk_core`` through the root mux
     - 1.0 ns
     - func
     - frame buffer to mapper, clk_core halves of the crossings
   * - clk_d2
     - divider flop, divide by 2, through its own mux
     - 2.0 ns
     - func
     - ingress and configuration
   * - clk_d4
     - divider flop, divide by 4, through its own mux
     - 4.0 ns
     - func
     - gearbox and pointer egress, clk_d4 halves
   * - scan_clk
     - port ``scan_clk`` through each of the three muxes
     - 10 ns
     - shift
     - every scan flop

9.2 Divider and phase enables
-----------------------------

The two divider flops are the only sinks on the clk_core root mux output
ahead of the clk_core tree, so each divided clock carries only the divider
and its buffer ahead of its own tree. The generated clocks are defined on a
clock buffer after each divider flop. A second counter on the clk_core tree,
``core_phase``, gives the phase of clk_core registers that meet the divided
clocks. ``core_phase`` is 0 in the core cycle that starts at a clk_d4 edge,
so clk_d2 edges start the cycles of phase 0 and 2. Every path among the
three functional clocks is timed as synchronous, and the registers that
cross follow these rules:

- A clk_core register read by clk_d2 logic loads only at the core edges
  between clk_d2 edges (enable ``core_phase[0]`` = 0), so that it never
  changes at a clk_d2 edge.
- A clk_core register that records a clk_d2 transfer loads at the core edge
  that is that clk_d2 edge (enable ``core_phase[0]`` = 1), so that it takes
  each transfer once.
- A clk_core register read by clk_d4 logic must not change at a clk_d4 edge.

Without these rules a zero-delay simulation, in which a divided clock rises
after the clk_core registers have changed, would see a different value from
the silicon, in which the trees are balanced.

9.3 Sync
--------

``sync`` is sampled by a clk_core register. The core edge that samples it
high is edge 0. The divider flops are loaded on edge 1, and clk_d2 and clk_d4
both rise on edge 2, after which clk_d2 rises on every second core edge and
clk_d4 on every fourth. A sync that finds the divider in that phase changes
nothing. One that moves the phase shortens a divided cycle, so it may be sent
only while ``d2_rst_n`` and ``d4_rst_n`` are asserted. ``sync`` must be high
for one core cycle, because the divider is held while it stays high. The
divider, its copy and the sync register have no reset, so the divided clocks
run through every reset.

9.4 Bring-up
------------

The chip brings the block up in this order:

1. ``clk_core`` running, with ``core_rst_n``, ``d2_rst_n`` and ``d4_rst_n``
   asserted.
2. One ``sync`` pulse.
3. Each reset held for its minimum length (section 10) after edge 2 of that
   sync, then released, in any order.
4. The code table and the maps written while every channel and profile is
   disabled, then the settings packets.

The code table and the maps are not reset and hold no valid content after
power-up.

10 Resets
=========

``core_rst_n``, ``d2_rst_n`` and ``d4_rst_n`` are asynchronous, active-low
inputs. Each enters the D input of a two-flop synchronizer of its own domain,
so both its assertion and its release take two edges of that clock. Only the
synchronized resets are used, and every register resets synchronously
because ASAP7 has no scan flop with an asynchronous reset. Each FIFO between
two domains is cleared as a whole while either of its resets is asserted.
The maps, the code table and the frame-buffer contents are kept through
every reset. The minimum lengths and the effect of each reset alone are as
follows.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 14 37 37

   * - reset
     - minimum length
     - why
     - what it does alone
   * - ``core_rst_n``
     - 16 core cycles
     - 2 cycles through the synchronizer, up to 3 more before ``in_ready`` falls at a clk_d2 edge, and up to 5 more before a clk_d4 edge clears the clk_d4 halves of the east FIFOs, with the rest as margin
     - clears the frame-buffer queues and free list, builder, encoder, slots, scheduler, mapper, the clk_core halves of all crossings and counters 1 and 7. Settings are kept, and each active channel is paced again as if it had become active at the edge where the synchronized reset ends, from symbol count 0. A frame open in the ingress is discarded to its last beat without a count, and a waiting map, table or status request is carried out after the reset
   * - ``d2_rst_n``
     - 16 clk_d2 cycles
     - 2 cycles through the synchronizer and 1 to clear the clk_d2 registers, with the rest as margin
     - clears the ingress, the configuration and counters 0 and 2 to 6. Every enable and CP code returns to 0, so the east units stop every channel and the builder flushes every queue. The open frame is ended and a waiting request is cancelled. The rest of an interrupted frame arrives as stray beats and counts in counter 3
   * - ``d4_rst_n``
     - 16 clk_d4 cycles
     - 2 cycles through the synchronizer and 1 to clear the clk_d4 registers, with the rest as margin
     - clears the gearbox and the pointer egress. Cells and records in their FIFOs are lost, and the mapper waits while they are cleared. After the reset the gearbox takes cells from the next beat boundary on. It loses at most nine beats of cells and five records, counting those on ``eg_`` and ``ncp_``, the cells on their way from the mapper and those up to the next beat boundary

``in_ready`` is gated by the synchronized clk_d2 reset and falls at the clk_d2
edge at which that reset is asserted. For a core reset it falls at the fourth
core edge after ``core_rst_n`` falls when the second is a clk_d2 edge, and at
the fifth otherwise, because clk_d2 logic sees the core reset through a
register loaded between clk_d2 edges. The ingress FIFO's clk_core half and
the frame buffer enter the core reset at that same edge and leave it with
the rest of the core domain, so no beat is taken once they are in reset. A
frame with beats still on their way at that edge is lost without a count,
and a configuration beat taken after ``core_rst_n`` falls is kept. After
either reset it rises within three core
cycles of the end of the synchronized reset. ``eg_valid`` and ``ncp_valid``
fall at the clk_d4 edges given in Mangaia-CWM interface, section 1.

11 Modes
========

The block has two modes, which are set by the test ports as follows.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - clk_core, clk_d2, clk_d4
   * - shift
     - 1
     - 1
     - scan_clk on all three trees

There are 16 scan chains, stitched after placement by clock domain and
location, so no chain needs a lockup latch, and none ends on the first stage
of a reset synchronizer. The two divider flops and the sync register stay
out of the chains, because they lie ahead of the clk_core tree.

12 Floorplan and power grid
===========================

12.1 Outline
------------

The outline follows from the synthesized area at 52% starting utilization
and a 4:1 aspect ratio, in whole rows of 0.27 um and sites of 0.054 um. The
sizes are derived below.

.. list-table:: Outline
   :header-rows: 1

   * - quantity
     - value
   * - standard cells (60,401 cells)
     - 8,569 um2
   * - macros
     - 20,265 um2
   * - core target, (cells + macros) / 0.52
     - 55,449 um2
   * - core height, 436 rows
     - 117.72 um
   * - core width, 8,723 sites
     - 471.04 um
   * - core utilization
     - 52.00%
   * - core margin on each side
     - 2.16 um
   * - die
     - 475.36 x 122.04 um

12.2 Macros
-----------

Every macro is flush with the north edge of the core, so one logic band runs
along the south edge from the west pins to the east pins, and the clock
enters in its middle. The frame buffer is 166.6 um long, more than the core
height, so it lies on its side (R90) with its pins facing south. The upright
macros are mirrored (MX) where their pins face west and turned (R180) where
they face east, so that their clock, address and enable pins lie at their
south ends beside the logic band. Each pair of codeword stores shares one
pin channel; every map faces west into a channel of its own. In facing
pairs (route-3, signoff-1), maps 0 and 1 sent 1,044 nets and the
write-data buffers that serve both through one channel mouth, where all
but one of the routing markers lay, while the same pair layout at maps 2
and 3 routed clean. Every
macro has a 2 um keep-out, and row segments shorter than 14 um are removed,
because they would get no tap. The macros are placed as follows.

.. list-table:: Macro placement
   :header-rows: 1

   * - macro
     - orientation
     - x (um)
     - y (um)
     - placed from
   * - frame buffer
     - R90
     - 4.16 to 170.76
     - 99.55 to 119.88
     - 2 um from the west core edge
   * - code table
     - MX
     - 176.74 to 191.37
     - 113.88 to 119.88
     - 6 um east of the frame buffer
   * - codeword stores 0 to 3
     - R180, MX, R180, MX
     - 237.82 to 317.82
     - 35.88 to 119.88
     - 4.56 um pin channels and a 4 um gap between the pairs, 10 um west of the maps
   * - maps 0 to 3
     - MX, MX, MX, MX
     - 322.49 to 469.73
     - 35.88 to 119.88
     - a 4.75 um pin channel west of each map, 3 um from the east core edge

The logic band below the stores and maps is 33.72 um high, and 31.72 um of it
holds rows. The region between the code table and the stores is 46.4 um
wide and full height. It holds the 1,800-bit accumulator and its rotator,
which lie lengthwise there and in the band below.

12.3 Pins
---------

The ports are placed by interface. The ingress ports lie on the west edge on
M4 at a 1 um pitch, between the core's south edge and the frame buffer. The
cell and record ports lie on the east edge on M4 at a 0.144 um pitch, below
the maps. The clock, sync, reset and test ports lie at the middle of the
south edge on M5 at a 1 um pitch, with ``clk_core`` on the track nearest the
middle. Signals use M2 to M7, clock nets M4 to M7.

12.4 Power grid
---------------

The grid runs from M1 and M2 rails to M7 straps, which carry the block's
supply pins. The layers are as follows.

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - core straps, joined to the upright macros' M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - core straps
   * - M7
     - vertical
     - 0.544
     - 5.4 per net, 2.7 between VDD and VSS
     - supply pins
   * - M5 over the code table
     - vertical
     - 0.312
     - 1.08
     - straps across its M4 supply stripes from 1.0 um off its pin edge, joined to the core M6 straps
   * - M5 over the frame buffer
     - vertical
     - 0.12
     - 0.768
     - one strap on each of its turned M4 supply pins

The static IR drop limit is 3% per rail, with 4 mW for each 256x256 map,
2 mW for each 256x128 store and for the frame buffer, and 0.5 mW for the code
table.

The chip feeds the block from its own M8 straps, which run east-west over the
block and alternate between VDD and VSS every 20 um, the first VDD strap
15 um above the block's south edge. Each strap joins every M7 supply pin of
its net that it crosses, so the block is fed at three heights on each of its
87 VDD and 87 VSS pins. The IR-drop check takes these crossings as its feed
points, which gives 261 points on each net. The drop in the chip's
own grid down to its M8 straps is the chip's share of the budget and is not
counted here.

The M7 pins stand 5.4 um apart per net. The code table lies in the strip
above the chip's last VDD strap, and its current runs down the M7 pins
next to it to that strap. At a 10.8 um pitch (43 VDD and 44 VSS pins),
signoff-11 read 3.29% of drop at the table, over the limit; at 5.4 um,
signoff-16 reads 2.30% on VDD and 0.85% on VSS, both at the table.

12.5 Clock trees and cells
--------------------------

The clock trees are built to an insertion delay of 350 ps for clk_core and
420 ps for clk_d2 and clk_d4, with a skew of at most 80 ps within each domain
and between clk_core and each divided clock at every crossing register pair.
The divider flops, their buffers and the muxes are placed beside the clk_core
root mux. At most 32% of the cells may be SLVT. The first placement has 7.8%.

On route-5 leaf-buffer inputs on the longest tree nets saw 213 ps of slew
at SS, against 150 ps. Routing the clock nets that span 30 um or more at
double width and double spacing on M4 to M7 was tried in route-6 and
given up: every routing layer of the kit allows rectangles only, and the
wider wires broke that rule where they met their vias (1,002 such markers
after two router passes). The flow keeps the rule's layers as a setting,
empty, and the slew of the long tree nets is open. A flop more than 60 um from the buffer
that drives its clock gets a buffer of its own beside it.

In shift mode scan_clk reaches the three root muxes at once, so the
divided trees, which in func mode start behind their divider flop, would
clock their registers 80 to 90 ps (SS) before the clk_core registers, and
every capture path from a divided tree into clk_core would need that much
hold delay. A chain of buffers on scan_clk ahead of each divided mux's test
input, sized on the built tree, puts the mean scan_clk latency of each
divided tree within a few ps of clk_core's; func mode blocks that input.

12.6 Placement and routing
--------------------------

Standard cells take 31% of the free rows at placement and 37% after the
clock trees, so the global placement target is 0.45 rather than a figure
near the outline's utilization. At 0.60 the placer packed the mapper's read
registers, their OR and the row registers under the maps to 80% of the
rows there, and detailed routing did not converge in that band. Placement
is routability-driven, and every cell keeps one free site on each side
through every legalization, for pin access between neighbours. Cells
within 16 um of a pin channel's mouth, from 4 um below its keep-out up to
the macros, keep two free sites on each side: the write-data bus's repair
buffers and the map read multiplexer's gates piled up against the
keep-outs there, and route-4 left all but one of its routing markers in
those piles.

Global route keeps 30% of M2 and 20% of M3 for pin access and the rail vias.
M4 to M7 keep every track, because M6 is the only free horizontal layer
over the macros, and the macros' read data crosses them there.

Hold buffers go in before the detailed route. The tree stage repairs
func-mode hold on placement parasitics with a 10 ps margin and then with
20 ps (the repair leaves an endpoint alone when its setup slack cannot
give the whole margin, so one 20 ps step mended fewer endpoints), and
shift-mode hold with 25 ps (with 30 ps on trees balanced on scan_clk,
cts-8 inserted 10,634 buffers, and most endpoints within that margin were
scan links inside one tree). Global route repairs func-mode hold with 10
and then 20 ps and, in a session of its own, shift-mode hold with 10 ps:
there each buffer is followed by an incremental global route of the
design. Every repair session reads the SDC again once its parasitics are
in, so that the port budgets count from the same reference pin as
sign-off's. Electrical repair mends slew to 15% under the limit, because
routed nets read slower than their estimates (route-5's long signal nets
read up to 213 ps at sign-off against the limit of 150 ps; at 30% the
tree stage's repair crowded the band under the maps with buffers). The
detailed router may run 24 passes.

On the routed database, flavour swaps mend setup, slew and hold without
moving a cell or a wire: slower flavours on hold paths, faster ones on
setup paths and on the drivers of pins within 8 ps of the slew limit
(registers, clock gates and clock drivers left out). Then a clock-tree
driver whose loads read over the limit less 8 ps at SS is moved halfway
between its feed and its loads, every other cell locked, and its two nets
are routed again with an incremental global route (the detailed router
passes over the whole block with the other wires kept: 25 minutes on
route-15). Last, a register whose hold path misses at FF, read one mode
at a time with the fast corner alone, gets the next slower flavour while
setup at SS keeps 3 ps; the final views start there. A repair stage with
new buffers on every net that misses (flow/eco_*.tcl) exists, but its
trial on route-4 left 2,183 markers, so it does not feed the final views.

.. list-table:: Placement and routing settings
   :header-rows: 1

   * - setting
     - value
   * - global placement target density
     - 0.45
   * - global placement density-penalty growth (max_phi_coef)
     - 1.02 (timing-driven attempts)
   * - padding each side of every cell
     - 1 site
   * - global-route reserve, M2 / M3 / M4 to M7
     - 30% / 20% / 0
   * - signal layers / clock layers
     - M2 to M7 / M4 to M7
   * - setup margin of every repair
     - 5 ps
   * - hold margin, tree stage: func / shift
     - 10 then 20 ps / 25 ps
   * - hold margin, global route: func / shift
     - 10 then 20 ps / 10 ps
   * - slew margin of electrical repair
     - 15%
   * - clock nets at double width and spacing
     - none (tried on nets of 30 um or more in route-6)
   * - detailed-route passes at most
     - 24
