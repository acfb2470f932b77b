========================
Pollux-DMP specification
========================

Pollux-DMP is the egress demapper of the line chip. Each of its eight ports
takes the ODUflex (IMP) payload of one 400GE client from the OTN deframer,
finds the 257b blocks in it, turns them back into 66b blocks and hands them to
that client's PCS at the client rate. Marker insertion, RS-FEC and FEC-lane
distribution stay in the client PCS.

The block is built in ASAP7 for 1.475 GHz at the slow corner (SS, 0.63 V,
100 C) as two levels. The port partition ``dmp_port`` is hardened once and
placed eight times as ``u_port0`` to ``u_port7``. The top ``dmp_top`` holds the
72 two-clock SRAMs of the rate buffers, the register file and the clocking.
All clock-domain crossings are in the top, and each port of the partition is
timed on one clock.

The sizing parameter ``BLOCK_LANES`` (257b blocks per core cycle per port) is
2 and is set in the package ``dmp_pkg`` at the first synthesis. At 1 a port
carries a 200GE client on half-width buses. All widths then halve, while the
word arithmetic of the rate buffer below stays the same. The ports, the
registers and their bit orders are given in the Pollux-DMP interface.

Data flow
=========

A payload word of 64 bytes arrives on ``pld<n>_data`` with its valid-byte
count on ``pld<n>_bytes``. It carries the 257b block stream without scrambling
and without alignment markers. The partition and the top handle it in these
steps.

.. list-table::
   :header-rows: 1
   :widths: 4 18 8 8 62

   * - Step
     - Unit
     - Level
     - Clock
     - Function
   * - 1
     - ``dmp_gearbox``
     - port
     - core
     - Appends the valid bits to a residue, cuts 0, 1 or 2 257b blocks per
       cycle at the block offset and hunts for block lock
   * - 2
     - ``dmp_transcode``
     - port
     - core
     - Checks each candidate block for lock and, once locked, reverses the
       256b/257b transcoding into four 66b blocks
   * - 3
     - ``dmp_wr_pack``
     - port
     - core
     - Deletes idle blocks and repeated ordered sets up to the fill that
       stood above the high threshold over the last window, packs the rest
       into 8-block words and stops at a full buffer
   * - 4
     - ``dmp_ecc_enc``
     - port
     - core
     - Encodes each pair of 66b blocks as one (141,132) SEC-DED codeword, four
       per word, and writes the word
   * - 5
     - ``dmp_rbuf``
     - top
     - core / tx
     - Nine SRAMs per port, 64 words of 576 bits, with Gray pointers, fill
       levels, the flush handshake and the event counts
   * - 6
     - ``dmp_ecc_dec``
     - port
     - tx
     - Corrects single errors and flags double errors per codeword
   * - 7
     - ``dmp_rate_adapt``
     - port
     - tx
     - Inserts idle blocks, or repeats an ordered set, while the read side's
       fill is low, leaves the marker gaps and drives eight 66b blocks per
       cycle on ``cli<n>_data``

Idle deletion sits before the buffer because the read side has no spare
bandwidth. The read port delivers one word per tx_clk cycle and the client
takes one word per cycle, so a deletion after the buffer could not drain it
when the payload runs faster than tx_clk. The write side needs about 0.53 words
per core cycle and can write one.

Gearbox
-------

The gearbox keeps a residue of fewer than 257 bits and appends the valid bits
of each payload word to it, so it cuts blocks out of at most 768 bits. The
block offset is the one true loop in the design. Each core cycle it adds the
valid bits (8 times ``pld_bytes``, plus one bit for a slip while hunting) to
the residue length and reduces the sum modulo 257, which also gives the number
of blocks cut. The extra bit of a slip moves the cut one bit earlier in the
stream. The loop itself is an 11-bit add and a three-way select. Its
result is registered in several copies, one for each slice of the shifter, and
the shifter is pipelined behind it, so no path runs from the loop through the
768-bit select in one cycle.

Transcoder
----------

``dmp_transcode`` tests each candidate block against the lock rules below and
reports a verdict to the gearbox. While the port hunts nothing is passed on.
Once it is locked, each cycle it hands ``xc_count`` (0 to 8), ``xc_blocks``
(valid 66b blocks packed from block 0, block 0 earliest) and the level
``xc_locked`` to the write packer, all registered.

Write packer and encoder
------------------------

``dmp_wr_pack`` applies the deletion and overflow rules of the rate buffer
section and packs the remaining blocks in order into words of eight blocks. It
writes at most one word per cycle. After lock is gained, after a flush and
after an overflow drop it starts with a start, idle or ordered-set block, so
the read side does not receive the middle of a packet. ``dmp_ecc_enc`` turns
blocks 2k and 2k+1 of the word into codeword k and drives the 564-bit word on
``wr_data``.

Rate buffer
-----------

Each port's ``dmp_rbuf`` holds nine ``dmp_sram`` (the kit's
``fakeregfile_64x64``, 64 words of 64 bits). SRAM i stores bits 64i+63 to 64i
of the word. Bits 575 to 564 are spare and are written as 0 with mask 0. The
write port is clocked from the core_clk tree and the read port from that
port's tx_clk tree. The partition drives the SRAM pins straight from its
boundary registers through the top's wiring, and ``rd_data`` comes straight
from the SRAM outputs. The SRAM registers its read data, which it holds while
``rd_en`` is low.

The top converts the partition's 7-bit binary ``wr_ptr`` (64 words plus a wrap
bit) to Gray code in a core_clk register and synchronizes it into tx_clk with
two stages. The read pointer crosses the other way in the same manner.
``wr_fill`` is the write pointer less the synchronized read pointer, in a
core_clk register. ``rd_fill`` is the synchronized write pointer less the read
pointer, formed without a register, because every tx_clk stage on that path
raises the buffer's floor by a word (section Delays). A word is read only after
its write has arrived through the Gray pointer, so no word is read in the cycle
it is written. The overflow rule keeps the writer from overwriting an unread
word.

Decoder and rate adapter
------------------------

``dmp_ecc_dec`` checks the four codewords of each word read and reports SEC
and DED per codeword. ``dmp_rate_adapt`` inserts idle blocks when the buffer
runs low between packets, holds ``cli<n>_valid`` low in the marker gaps and
sends Local Fault where the stream has nothing valid to give. From the read
address (``rd_en`` and ``rd_addr`` registered in the partition, cycle 0) to
``cli_data`` is at most six tx_clk cycles. The SRAM samples the address at
edge 1, the partition registers the read data at edge 2, and ``cli_data`` is
registered at edge 6 at the latest.

Block lock
==========

The lock test looks at each candidate 257b block with the transcoding rules
and the 64b/66b block order. The 66b sequence runs on across candidates.

A candidate is **bad** when any of these holds:

* its header bit is 0 and its four flag bits are all 1
* the low type nibble of its first control block is not one of E, 8, B, 7,
  9, A, 4, C, 2, 1 or F
* a later control block carries an illegal type byte
* a control block carries an illegal control character
* a data block follows anything but a start or a data block
* a terminate is followed by anything but a start, an idle block (type 0x1E)
  or an ordered set (0x4B)
* a start follows anything but a terminate, a block of type 0x1E or an ordered
  set, so a start after a start or after a data block is bad
* it makes a run of more than 1600 consecutive data blocks, which is longer
  than a 12,800-byte frame

After a bad candidate the order rules take its last block as decoded. With all
four flag bits 1 its blocks count as data blocks, and an unknown type counts as
a control block that only an idle, ordered set or terminate may follow.

A candidate that contains at least one control block and is not bad is
**good**. A candidate of four data blocks (header bit 1) that breaks no rule is
**neutral**. It neither counts towards lock nor is bad.

While hunting, lock is declared after 64 consecutive good candidates. Neutral
candidates neither reset nor advance the count. A bad candidate resets the
count to 0 and slips the offset, which moves the cut one bit earlier in the
stream. A hunt that starts s bits after a block boundary therefore tries the
offsets s, s - 1 and so on down to the boundary, and needs s slips. The
verdicts of the next L cycles after a slip are discarded, where L is the
pipeline depth in core cycles from the offset register to the verdict. Those verdicts belong to candidates cut at
the old offset. The order history and the data-run count start afresh with the
first candidate at the new offset, whose first 66b block has no predecessor.

While locked, lock is lost after 16 bad candidates within a window of 1024
candidates. The window restarts every 1024 candidates, and good and neutral
candidates count as candidates. The first window starts with the candidate
after the one that completes lock. A bad candidate passed on while locked leaves
as four error blocks. On a loss the port raises the lock-loss event and hunts
again from the current offset.

Aliasing on an all-idle stream
------------------------------

An all-idle 257b block has ones only at bits 6 to 8, 66 to 69, 130 to 133 and
194 to 197. Bits 6 to 8 are the upper three bits of the type nibble 0xE, which
is all that block 0 keeps of its type byte 0x1E, and the others are the middle
bits of the whole type bytes 0x1E of blocks 1 to 3. The stream repeats every
257 bits, so a wrong offset sees the same candidate again and again. Worked
through the rules, such a stream locks only at its true offset.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Offset
     - Candidate decodes as
     - Verdict
   * - 64, 128, 192
     - terminate (nibble 0x1, type 0xE1), data, data, data
     - bad, because a data block follows a terminate
   * - 62
     - terminate, start, start, data
     - bad, because a start follows a start
   * - 255
     - start, start, start, start
     - bad, because a start follows a start
   * - 66 (and 6 to 8, 67 to 69, 130 to 133, 194 to 197)
     - four data blocks, since the header bit falls on a one of a type byte
     - neutral, so not counted, and bad at the 401st candidate through the
       data-run rule
   * - any of the other 236 wrong offsets
     - illegal flags or nibble (219 offsets), or an illegal type byte or
       character (17 offsets)
     - bad at the first candidate

A header-only test would have locked at 64, 128 and 192 (the idle structure
repeats every 64 bits) and at 66. The lock sweep of the reference model starts
a hunt at each of the 257 offsets and prints this table for the all-idle
stream.

Lock time
---------

Each wrong offset costs L cycles of discarded verdicts and then the candidates
judged there up to its first bad one. Since the first of them has no
predecessor and a candidate of four data blocks is neutral, a wrong offset can
hold several candidates before one is bad. We write R for the sum, over the
wrong offsets that the hunt passes, of the candidates judged before the bad
one. The true offset costs L cycles and then G candidates, up to and including
its 64th good one. In the worst case the hunt starts 256 slips away from the
true offset, and while the payload brings at least one candidate every cycle
it locks within

   T = L + 256 (L + 1) + R + G core cycles.

The first L is the pipeline from the offset register to the first verdict.

An all-idle stream gives only neutral candidates at 15 wrong offsets, and each
of those needs 400 of them before the data-run rule marks the 401st bad. Every
other wrong offset is bad at its first candidate, and every candidate at the
true offset is good. So R = 15 x 400 and G = 64, and T = 257 L + 6,320.

On packet traffic a candidate at a wrong offset takes its header bit from the
payload, so about half of the first candidates there are neutral. A run of
neutral candidates ends at the first one with header bit 0, which is almost
always bad, so a wrong offset is left within L + 1 + R_max candidates, where
R_max is the longest such run. At the true offset the candidates inside a frame
are neutral, so G grows with the frame length. For the traffic of the testbench
and the reference model (frames of 64 to 1,518 bytes with random data and
gaps), the lock sweep measures over all 257 starts a longest run R_max of 14
candidates and at most G = 1,018. With R at most 256 R_max, such traffic locks
within T = 257 L + 4,858. A longer run is possible but rare, since each further
neutral candidate halves its chance.

At the full bus the gearbox cuts 1.99 candidates per cycle on average, so R and
G shrink by about half. At lower input rates a cycle can pass without a
candidate, and the terms after L stretch accordingly.

L is 4 in the RTL (two gearbox stages, decode and check). The bounds are then
7,348 cycles (4.98 us) for an all-idle stream, 4,332 cycles (2.94 us) for an
all-idle stream at the full bus, and 5,886 cycles (3.99 us) for packet
traffic. The lock run of the testbench holds each port to the bound of its
stream, measured from the first payload byte to the first block at the client
that is not Local Fault, with 650 cycles more for the write side to restart
(120 cycles), the read side's settle (484 cycles) and the rest of a frame in
progress at its end (46 cycles, section After a restart).

Transcoding and 66b blocks
==========================

The payload carries the 256b/257b transcoding of IEEE 802.3, clause 91.5.2.5,
without scrambling. Bit 0 of a 257b block is its earliest bit on the payload.
Bit 0 of a 66b block is its first sync-header bit. A data block has bit 0 at 0
and bit 1 at 1, and a control block has bit 0 at 1 and bit 1 at 0. Payload bits
are 65 to 2, and the type byte of a control block is bits 9 to 2 with its low
bit at bit 2.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Header (bit 0)
     - Bits
     - Content
   * - 1
     - 256 to 1
     - Four data blocks. Block j's 64 payload bits are 64j+64 to 64j+1.
   * - 0
     - 4 to 1
     - Bit 1+j is 1 when block j is a data block and 0 when it is a control
       block. At least one is 0.
   * - 0
     - 64c+4 to 5
     - The 64-bit payloads of blocks 0 to c-1, in order, where block c is the
       first control block (none when c is 0)
   * - 0
     - 64c+8 to 64c+5
     - Low nibble (type bits 3 to 0) of block c's type byte
   * - 0
     - 64c+64 to 64c+9
     - The other 56 payload bits of block c (its bits 65 to 10)
   * - 0
     - 256 to 64c+65
     - Blocks c+1 to 3 whole, block j's 64 payload bits at 64j+64 to 64j+1

The transcoding thus drops the upper nibble of the first control block's type
byte and keeps the low one in place. For example, the candidate D0, D1, S, D3
has the flags 1, 1, 0, 1 at bits 1 to 4, D0 at bits 68 to 5, D1 at 132 to 69,
the nibble 0x8 at 136 to 133, the start's 56 bits at 192 to 137 and D3 at 256
to 193. The decoder takes each block j from one of three fixed places, for j
below, at or above c, which flags 1 to j+1 select.

The low nibble identifies each 400GE type byte uniquely, so the decoder
restores the byte from it. The type bytes of IEEE 802.3, clause 82, that the
port accepts are listed below. Control characters are 7 bits wide and start
at bit 10 in the order C0 to C7. Any other type byte is illegal, including
0x2D, 0x33, 0x55 and 0x66, which 400GE does not use.

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 50

   * - Type
     - Low nibble
     - Block
     - Accepted when
   * - 0x1E
     - E
     - C0 to C7 (idle or error)
     - Each control character is Idle (0x00) or Error (0x1E)
   * - 0x78
     - 8
     - S0, D1 to D7 (start)
     - Always
   * - 0x4B
     - B
     - O0, D1 to D3 (ordered set)
     - Always
   * - 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF
     - 7, 9, A, 4, C, 2, 1, F
     - T0 to T7 (terminate after 0 to 7 data bytes)
     - The control characters after the terminate are Idle (0x00)

Three blocks are made by the port itself. As 66-bit numbers with bit 0 as the
least significant bit they are:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Block
     - Value
     - Content
   * - Idle
     - 0x0_0000_0000_0000_0079
     - Type 0x1E, all characters Idle
   * - Error
     - 0x0_F1E3_C78F_1E3C_7879
     - Type 0x1E, all characters Error (0x1E)
   * - Local Fault
     - 0x0_0000_0000_0400_012D
     - Type 0x4B, D1 = 0x00, D2 = 0x00, D3 = 0x01, O code 0x0, then zeros

ECC
===

Each pair of 66b blocks is one extended Hamming (141,132) codeword. Its data
bits d131 to d0 are block 2k+1 above block 2k, so d65 to d0 is block 2k.
Codeword k occupies ``wr_data[141k+140:141k]`` and the same bits of the read
word.

The codeword positions are numbered 1 to 140. The positions that are powers of
two (1, 2, 4 and so on up to 128) hold the check bits c0 to c7. The other 132
positions hold d0 to d131 in ascending order, so d0 sits at position 3, d1 at
5, d2 at 6, d3 at 7 and d4 at 9. Check bit cj is the XOR of the data bits whose
position has bit j set. c8 is the XOR of all 132 data bits and c0 to c7. The
stored codeword holds d131 to d0 in bits 131 to 0, c7 to c0 in bits 139 to 132
(c0 at bit 132) and c8 in bit 140.

The decoder recomputes c0 to c7 from the stored data, XORs them with the stored
check bits to form the syndrome s, and XORs all 141 stored bits to form the
overall parity.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Syndrome and parity
     - Result
   * - s = 0, parity 0
     - Clean
   * - parity 1, s from 1 to 140
     - Single error at position s, corrected (SEC)
   * - parity 1, s = 0
     - Single error in c8, corrected (SEC)
   * - parity 1, s above 140
     - Double error (DED)
   * - s not 0, parity 0
     - Double error (DED)

ECC_INJECT selects the codewords of the next word written that receive an
error, or codeword 0 when it selects none. An injected single error flips d0
of each selected codeword, which the decoder sees as s = 3 with parity 1 and
corrects. An injected double error flips d0 and d1, so s = 3 XOR 5 = 6 with
parity 0, a DED. A single error injected into codewords 0 and 2 of one word,
for example, counts two SEC in the same tx_clk cycle.

Rate buffer and fill regulation
===============================

In the sizing below, a word is eight 66b blocks, which is one client cycle of
data. The client reads one word per tx_clk cycle outside the marker gaps. At
the client rate the payload brings 401.56 Gb/s of 257b blocks, which is 34.03
valid bytes or 0.530 words per core cycle. At the full bus it brings 64 bytes,
which is 512/257 = 1.99 blocks or 0.996 words per core cycle.

Rules
-----

The write side deletes against a credit that it sets once per window of 256
core cycles. Over each window it takes the lowest ``wr_fill``, and at the end
of the window it sets the credit for the next one to that lowest fill less
``FILL_HIGH`` in words, counted as eight blocks a word, or to 0 when the
lowest fill is at or below ``FILL_HIGH``. During a window an idle block (type
0x1E, all characters Idle), or an ordered set identical to the block before it
in the received stream, is deleted while credit remains, and each deletion
uses one block of it. An idle block that directly follows a start or data
block ends a frame that was cut short upstream, and is never deleted, so that
the client sees where that frame ended. Credit left at the end of a window is
lost. The first window starts when the core side leaves reset or flush, with
no credit. A run of identical ordered sets keeps its first one. For example, a
window whose lowest fill was 13 with ``FILL_HIGH`` at 10 allows 24 deletions
in the next window.

Deletion thus removes only the excess that stood in the buffer for a whole
window. A passing input burst raises the fill for less than a window, so the
idles that the client needs once the burst is over are kept.

The read side inserts while ``rd_fill`` is below ``FILL_LOW`` and the stream
is between packets (after a terminate, error block, idle or ordered set, before
a start). An error block ends a packet here, as it does at the writer.
The read side takes a block as inside a packet when the block before it is a
start or data block. A word missing between packets is replaced by inserted
blocks, whatever ``FILL_LOW`` is.
It inserts a word of eight blocks at a time at the first block boundary
between packets, so the blocks ahead of that boundary go out first and the
rest of the word follows the inserted ones. Words stay aligned to the client
cycle. The inserted blocks are idles, except when the last block passed to the
client was an ordered set of the stream. They then repeat that ordered set, as
the rate matching of IEEE 802.3, clause 82 does, so a stream of Remote Fault
stays a fault stream. A Local Fault sent by the port counts as no block here,
so idles follow it.

The client PCS inserts its alignment markers after this block. We leave room
for them by holding ``cli<n>_valid`` low for the first GAP cycles of every
period of PERIOD client cycles (reset values 4 and 81,920), counted from the
tx side leaving reset. A 400GBASE-R marker group of eight 257b blocks comes
once per 163,840 257b blocks (IEEE 802.3, clause 119), which is 32 66b blocks
every 81,920 client cycles. During a gap the words in the read pipeline are
held, and reads go on only while one of its four stages is free. A gap
therefore ends with the pipeline full, so the first packet after it never
starts behind a hole. In steady state the pipeline is already full, so the read
pointer stops and the fill rises by GAP words, which drives deletion on the
write side. A gap that meets a pipeline with free stages raises the fill by
GAP words less those stages.

Delays
------

Each side sees the other side's pointer late and its own pointer a little
late. These delays set the thresholds.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Path
     - Stages
     - Effect at the client rate
   * - Write pointer to ``rd_fill`` as the rate adapter uses it
     - Gray register (one core cycle) and two synchronizer stages (up to two
       tx cycles), up to 0.68 + 2 x 1.28 = 3.2 ns
     - 2.5 written words not yet seen by the read side
   * - Read pointer to ``wr_fill``
     - Gray register (one tx cycle), two stages (up to two core cycles) and the
       ``wr_fill`` register, up to 1.28 + 3 x 0.68 = 3.3 ns
     - 2.6 read words not yet in ``wr_fill``
   * - Read pointer to the packer's stop
     - as to ``wr_fill``, and the packer's registered compare, up to
       1.28 + 4 x 0.68 = 4.0 ns
     - 3.1 read words not yet seen by the packer's stop
   * - Read pointer to the encoder's stop
     - as to ``wr_fill``
     - 2.6 read words not yet seen, four core cycles fresher than the
       packer's
   * - Read side's reads to ``rd_fill``
     - ``rd_ptr`` register, from which ``rd_fill`` is formed
     - none
   * - Write side's writes to ``wr_fill``
     - write decision to ``wr_ptr`` (four cycles: place stage, word register
       and the encoder's two stages), ``wr_fill`` register
     - decisions of the last five cycles, 2.1 words of them not yet in
       ``wr_ptr`` and 0.5 in ``wr_ptr`` only
   * - Read address to ``cli_data``
     - read pipeline, six tx cycles
     - 6 words outside the buffer

The words in the read pipeline have already left the buffer, so neither fill
level includes them and the thresholds need not cover them. They add six
cycles to the latency and are what the adapter holds through a gap.

Here the content is the write pointer less the read pointer. A given content
is seen differently on each side. With reads and writes at the client rate,
the read side sees ``rd_fill`` as the content less 2.5, and the write side sees
``wr_fill`` as the content plus 2.6 less 0.5. For its stop the packer adds
every decision that ``wr_fill`` does not yet include, so the figure it tests
is the content plus the 2.1 words not yet in ``wr_ptr`` plus 3.1, about the
content plus 5.2. The encoder tests ``wr_fill`` and the write of its own
cycle, which is the content plus 2.6 at the client rate.

Payload at the port
-------------------

We size the buffer for this payload at each ``pld<n>`` port, which the
testbench also follows:

* Its mean is the client rate within 20 ppm. The marker gaps take another
  4/81,920 = 48.8 ppm of the read slots.
* It runs at most one full-bus cycle (64 bytes, or 32 at ``BLOCK_LANES`` = 1,
  about one word) behind the line of its mean rate.
* It runs at most 2,997 bytes (1,498 at ``BLOCK_LANES`` = 1) ahead of that
  line, which is a full-bus burst of 100 core cycles, and is back on the line
  within 250 core cycles of leaving it. A burst of 100 cycles needs 88 cycles without payload to return.

Low threshold
-------------

At the start of each packet ``rd_fill`` is at least ``FILL_LOW``, since
otherwise the adapter would still be inserting idles. Inside the packet the
read side cannot insert, so ``FILL_LOW`` must cover everything that can lower
what it sees before the packet ends:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Term
     - Words
   * - Payload behind its mean line (64 bytes)
     - 1
   * - Word quantization of the writer, which completes a word every one or two
       core cycles, and drift over the longest packet (120 ppm of 200 words is
       0.02)
     - 1
   * - One word present to read
     - 1
   * - ``FILL_LOW``
     - **3**

``rd_fill`` already includes every read issued, so no term covers reads in
flight. The 2.5 words still in the synchronizer are in the buffer but not in
``rd_fill``, so the buffer holds about 3 plus 2.5 = 5.5 words when insertion
stops. The write side sees that floor as ``wr_fill`` = 5.5 + 2.6 - 0.5 = 7.6.
Between insertions the content stays between the floor and the floor plus a
word.

After a restart
---------------

After a flush, a tx reset or lost lock the buffer starts empty, while the
payload can stand up to 2,997 bytes (46.8 words) ahead of its mean line. A
packet that started as soon as ``rd_fill`` reached ``FILL_LOW`` would have
that lead for its floor and run dry when the payload went back to its line.
The read side therefore settles first. For S tx cycles from its first read it
treats every word boundary as between packets, so it passes a word on while
``rd_fill`` is at or above ``FILL_LOW`` and inserts otherwise. It sends Local
Fault to the client in place of every word, counts no underrun and no
insertion, sends no error block and follows the packet state of the words it
reads.

The payload is back on its line within 250 core cycles (133 tx cycles) of
leaving it, so a settle of more than 133 cycles contains a moment at which the
payload is on or behind its line. The insertion at that moment sets the
buffer's base as in steady state, with the content between the floor and the
floor plus a word, and the lead goes out as Local Fault. We take
S = **256** (327.6 ns, 484 core cycles), which leaves 123 cycles of margin.
After the S cycles the read side goes on sending Local Fault up to the first
block boundary between packets, and from that boundary on it passes the
stream. The boundary can fall inside a word, since a stream whose packets
span whole words (108-byte frames are 16 blocks) can keep every word boundary
inside a packet. The blocks of that word before the boundary go out as Local
Fault too, and any idles that the word's insertion adds come after them. With
frames of up to 1,518 bytes the boundary comes within 24 words.

High threshold
--------------

The credit brings the lowest ``wr_fill`` of a window down to ``FILL_HIGH``
within the next window, which is a buffer content of ``FILL_HIGH`` less 2.1. To
keep insertion and deletion from working on one floor, that content must lie
above the 5.5 words of the insertion floor, so ``FILL_HIGH`` is at least 7.6,
which gives **8** and a floor of 5.9 words. Word quantization and the
payload's jitter keep the usual ``wr_fill`` one to two words above its lowest.

The set point of the buffer is therefore about 6 words, seen as ``rd_fill`` 3
by the read side and ``wr_fill`` 8 by the write side. The latency from a write
to the client is about 6 plus 6 = 12 tx cycles and the write pipeline.

Full-bus burst
--------------

A full-bus burst must not reach the stop level of the overflow rule. While the
stream runs, the packer writes a word while its figure is 65 or less, and the
encoder writes it while ``wr_fill`` and its own write of the cycle are 63 or
less (section Overflow). The packer's figure is ``wr_fill`` of the cycle before
plus the decisions of the five cycles that it does not yet include, 2.6 words
at the client rate. In 100 core cycles (67.8 ns) the burst decides 99.6 words
while 53.0 are read at tx_clk less 100 ppm, a gain of 46.6 words. A marker
gap inside the burst, or one shortly before it whose words the credit has not
yet removed, stops 4 reads more. A burst can start anywhere in the swing above
a floor, which is a word at the low floor and two at the high one.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Packer's figure in a burst of 100 cycles
     - From the low floor
     - From the high floor
   * - Lowest ``wr_fill`` at the floor
     - 7.6
     - 8
   * - Swing above it
     - 1
     - 2
   * - Decisions not yet in ``wr_fill``
     - 2.6
     - 2.6
   * - Figure when the burst starts
     - 11.2
     - 12.6
   * - Figure at the peak, without / with a gap
     - 57.8 / 61.8
     - 59.2 / 63.2
   * - Room below 65, without / with a gap
     - 7.2 / 3.2
     - 5.8 / 1.8

The low floor's ``wr_fill`` is counted with the longest delays on both
pointers. The encoder sees each word four cycles after the packer, and while
reads flow that is at least two reads later, so its view of the peak lies two
words or more below the packer's figure and leaves the same room below 63.
When a gap falls in the burst's last cycles the reads stop for both, but the
gap's four tx cycles (7.5 core cycles) outlast the read pointer's way to
``wr_fill``, so at its end the encoder sees every read made before it and its
view is the content and the words of its own two stages. Neither stop is
reached from either floor. A lower ``FILL_HIGH`` would put deletion on the
insertion floor.

The window of 256 core cycles is longer than a burst and its return (100 plus
88 cycles) and the write side's view delay (6 cycles). Every window that
overlaps a burst therefore also sees the fill before the burst or after its
return, and its credit does not grow by the burst. A burst of 100 cycles thus
leaves the regulation untouched.

The clock offsets set how much deletion and insertion have to do. With the
payload at +20 ppm and tx_clk at -100 ppm the write side must delete up to
20 + 100 + 48.8 = 168.8 ppm of the blocks, one in about 5,900. With the payload
at -20 ppm and tx_clk at +100 ppm the read side inserts up to
100 + 20 - 48.8 = 71.2 ppm. Over a window or a packet either drift is under
0.03 words, which the quantization word above covers. A marker gap lifts the
floor by 4 words, which the credit removes in the window after the one that
saw it when the payload is fast. When it is slow, the removed idles are
inserted again later, which costs nothing but counts.

Overflow
--------

The write side stops in two places. The packer adds to ``wr_fill`` the words
it has decided to write that ``wr_fill`` does not yet include, and when a word
is ready and that sum is 66 or more, the word is not written. The encoder,
four cycles later, writes a word only if ``wr_fill``, with the write of the
same cycle that it does not hold yet, is 63 or less. Otherwise it cancels the
word and the words behind it in the pipeline, and the packer takes its pointer
back to that word and drops from there. ``wr_fill`` never falls below the
content, because the synchronizer delay of the read pointer only makes the
fill look higher, so the encoder's check lets the buffer fill all 64 words and
nothing overwrites an unread word. The 7-bit pointers tell a full buffer from
an empty one.

The packer's figure may run two words over the buffer because the encoder
sees the read pointer four cycles later, and reads at the client rate free two
words or more in that time. The packer's stop is therefore the usual one, and
the encoder's stops a burst only when reads have stopped as well, in a marker
gap or with tx_clk stopped.

Either stop opens an episode. The port drops its input up to the next start,
idle or ordered-set block at which the packer's sum is below 64 again, writes
an error block as the first block after the drop and raises ``ev_overflow``
once for the episode, which ends with that write. A drop can meet the stop
level again at each start, idle or ordered set before it ends, and none of
these counts again. The error block ends the cut packet. Words dropped by a
flush are not overflows.

Throughput
==========

At 64 valid bytes every cycle the gearbox cuts 512/257 = 1.992 blocks per
core cycle, which is more than the client drains. A full-bus burst is
therefore bounded by the buffer headroom derived above, and the sustained
input is the client rate. The output carries eight 66b blocks in every client
cycle outside the marker gaps.

The workload run of the testbench (``+test=workload``) measures both figures,
and the sign-off limits of the top hold them as goals.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Figure
     - Goal
     - Measurement
   * - ``blocks_per_core_cycle``
     - 1.99
     - After lock, with the payload at -20 ppm and tx_clk at +100 ppm so that
       insertion holds the fill at the low threshold, the testbench drives 100
       full-bus cycles of packet traffic and then pauses 88 cycles. It counts
       the 257b blocks whose last bit arrived in the burst and whose four 66b
       blocks all reach ``cli<n>_data`` in order, and divides by 100. It
       expects 199 or 200 blocks and no overflow.
   * - ``blocks_per_client_cycle``
     - 8
     - Over a sustained run after lock that spans several marker periods (the
       testbench shortens PERIOD through the MARKER register), it counts the
       66b blocks of every word with ``cli<n>_valid`` high, inserted blocks
       included and Local Fault excluded, and divides by the tx_clk cycles
       outside the marker gaps.

The run prints each as a line ``FIGURE blocks_per_core_cycle`` or ``FIGURE
blocks_per_client_cycle`` followed by the value.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 13 22 12 11 12 10 20

   * - Clock
     - Source
     - Frequency
     - Period (SDC)
     - Uncertainty setup / hold
     - Insertion
     - Reaches
   * - ``core_clk``
     - pin ``core_clk`` (west) through the test clock mux
     - 1.475 GHz
     - 677.97 ps
     - 20 / 8 ps
     - 640 ps
     - partitions' core side, SRAM write ports, register bus and stations
   * - ``cfg_clk``
     - core_clk divided by two in ``dmp_clkrst``
     - 737.5 MHz
     - 1355.93 ps
     - 40 / 8 ps
     - 760 ps
     - AXI slave and register file at the west end
   * - ``tx_clk_0`` to ``tx_clk_7``
     - pins ``tx_clk_<n>`` (south) through the test clock mux
     - 781.25 MHz within 100 ppm
     - 1279.87 ps (at +100 ppm)
     - 38 / 8 ps
     - 640 ps
     - partition n's ``tx_clk``, its nine SRAM read ports and its read side in
       the top
   * - ``scan_clk``
     - pin ``scan_clk`` (west)
     - 250 MHz
     - 4000 ps
     - 100 / 8 ps
     -
     - all registers in shift

The tx clocks are asynchronous to core_clk and to each other. cfg_clk is
synchronous to core_clk, with timed paths both ways. Skew is at most 60 ps
within a partition and 120 ps across levels.

There are two modes. In ``func`` both ``test_mode`` and ``scan_en`` are 0. In
``shift`` both are 1, the test clock muxes put ``scan_clk`` on all trees, and
the SDC defines only ``scan_clk``. In the partition's SDC the clocks are
``core_clk`` and ``tx_clk`` in ``func`` and ``scan_clk`` on both clock ports in
``shift``. ``test_mode`` changes only while the clocks are stopped, so the
clock muxes are static.

In ``shift`` every scan flop takes its scan input and every clock gate is open,
so the payload inputs (``pld*``) are captured nowhere, and both levels' shift
SDCs make their paths false. That exception inside ``scan_clk`` rests on a walk
of each level's final netlist (``scripts/shift_capture.tcl``, run in CI), which
shows that the payload reaches only scan flops' data inputs and clock gates'
enables whose scan enables follow ``scan_en``, and at the top only the
partitions' payload pins. The payload keeps its functional budgets in the
shift SDCs.

Clock structure
---------------

core_clk enters at the west and must reach the east end within 640 ps of
insertion delay at the slow corner. Of this, at most 440 ps belongs to the
top's trunk and branches and at most 200 ps to the tree inside the partition.
The first split was 380 and 240 ps. The built trees took 414 ps in the top and
155 ps in the partition at SS, because the trunk crosses 800 um of wire that
the tree builder cannot shorten, while the partition's tree spans only 100 um
and fans out from one pin. The top now has 440 ps and the partition 200 ps,
which together take the whole 640 ps (the first split left 20 ps unassigned).
The top's share ends at the first cells inside the partition's clock pin.
The top owns no horizontal layer over the partitions, so a scripted trunk runs
on M6 in the south strip with SLVT buffers about every 100 um. It taps off
balanced branches to the eight partitions, the eight SRAM rows and the west
end. SLVT reaches the clock tree only through the tree builder's buffer list.

The trunk splits in balanced halves down to one tap at the foot of the channel
west of each partition, so every tap lies the same wire and buffers from the
pin. The strip's registers hang on the taps, through trees that the tree
builder grows, and the trees behind clock gates are grown first, so that the
trees above them count their delay. The partition's clock pin and the SRAM
write ports hang two trunk buffers above the tap, so that the partition's
registers, after its own tree, meet the strip's registers. The trunk is mostly
wire, and its delay changes by only a quarter from FF to SS, while cells change
by more than twice. Relations between the trunk and logic in a clock path (the
divider, the test muxes) therefore shift between corners.

The SRAM write ports form a group of clock pins with a designed lead over the
registers that feed them. They hang on the trunk's taps two buffers above the
partitions' clock pins, so they lead the partitions' registers by about the
partition's own tree and those two buffers. The lead is counted from the mean
clock arrival at the registers that drive each SRAM's write address, data and
enable. The lead is 135 ps at FF and 250 ps at SS, with a tolerance of 35 ps
at FF and 40 ps at SS over the 72 SRAMs. Its mean grows from FF to SS with the
cells of the partition's tree, while its spread over the SRAMs comes mostly
from wire and grows little. The built trees gave 108.4 to 167.3 ps at FF and
217.2 to 284.3 ps at SS. The lead covers the SRAM's 50 ps hold requirement,
and the partition's SRAM-port budgets take the longest lead at SS for setup
and the shortest at FF for hold. The skew across levels (120 ps) is held over
the registers of both levels at SS and FF, and the group's lead on its own at
FF. At SS the write path's setup, which sign-off times, bounds the lead. The
read ports are placed early on their tx_clk tree in the same way and have the
same designed lead.

cfg_clk comes from a divider register with asynchronous reset, followed by a
``dmp_clkmux`` that selects ``scan_clk`` in test mode. The SDC creates the
generated clock on the mux output, not on the divider register. The divider is
clocked from a tap of the core_clk tree chosen so that cfg_clk arrives at its
registers together with core_clk at the west-end registers they exchange data
with. Since the divider's register and mux slow more than the trunk, cfg_clk
comes about 150 ps earlier against core_clk at FF than at SS, and the register
bus from cfg_clk to core_clk takes hold buffers for the difference. Each
core_clk and tx_clk tree starts at a ``dmp_clkmux`` as well.

In shift mode the core_clk trees take ``scan_clk`` at their root, and the
tx_clk and cfg_clk muxes take it from a second trunk of the same build, with
leads of their own chosen so that the trees meet.

Each tx_clk tree starts at its south pin and reaches the partition's
``tx_clk`` pin and the nine read ports. Our insertion and skew script measures
these figures at every corner from flat timing and holds them at the slow
corner.

Clock-domain crossings
======================

Every crossing is in the top and uses one of five schemes. In a Gray pointer
synchronizer, a Gray-coded value that changes by at most one bit per source
cycle passes two ``dmp_sync`` stages. A level synchronizer passes a level that
stays put far longer than the two stages take. In a qualified handshake the
source holds its data still and flips a request toggle, which is
synchronized. The destination takes the data when it sees the toggle change
and returns the toggle, and only then may the source change the data. A
Gray event count is a 4-bit Gray counter in the source domain, stepping at
most once per cycle, that the destination synchronizes, converts and
differences. A reset synchronizer (``dmp_rstsync``) asserts at once and
releases after its stages.

.. list-table::
   :header-rows: 1
   :widths: 32 13 13 42

   * - Signal (per port unless noted)
     - From
     - To
     - Scheme
   * - Write pointer, 7 bits
     - core_clk
     - tx_clk_n
     - Gray pointer synchronizer
   * - Read pointer, 7 bits
     - tx_clk_n
     - core_clk
     - Gray pointer synchronizer
   * - SRAM words
     - core_clk
     - tx_clk_n
     - no synchronizer, since a word is read only after its write is seen
       through the write pointer
   * - ``lock`` to ``rd_lock``
     - core_clk
     - tx_clk_n
     - level synchronizer
   * - Core flush request and its acknowledge
     - core_clk
     - tx_clk_n
     - level synchronizers, four-phase
   * - Tx flush request and its acknowledge
     - tx_clk_n
     - core_clk
     - level synchronizers, four-phase
   * - Tx side held by ``rst_n`` (flag of the tx reset synchronizer)
     - tx_clk_n
     - core_clk
     - level synchronizer
   * - CTRL.TX_RST
     - core_clk
     - tx_clk_n
     - level synchronizer, then the tx reset
   * - STATUS.TX_FLUSH
     - tx_clk_n
     - core_clk
     - level synchronizer
   * - FILL_LOW, PERIOD, GAP (28 bits)
     - core_clk
     - tx_clk_n
     - qualified handshake
   * - ``ev_sec`` and ``ev_ded`` per codeword, ``ev_underrun``,
       ``ev_idle_inserted`` (ten counts)
     - tx_clk_n
     - core_clk
     - Gray event counts
   * - ``rst_n``
     - pin
     - each domain
     - reset synchronizer
   * - AXI requests and responses to the register bus (global)
     - cfg_clk
     - core_clk
     - synchronous, registers on both sides
   * - Station interrupt levels to ``irq`` (global)
     - core_clk
     - cfg_clk
     - synchronous, registers on both sides

An event that can happen in several codewords of one word has one Gray count
per codeword, so each count steps at most once per cycle. core_clk is faster
than any tx_clk, so each receiver sees small steps, well inside the 4-bit
range, and sums the deltas of one kind into the port's counter. The Gray counts and their receiving copies
are reset only by ``rst_n``, never by a port's own reset, and a receiver keeps
following its count through every port reset. While the synchronized flag
says the tx side is held by ``rst_n``, and for two cycles after, a receiver
copies the synchronized value without counting.

A Gray pointer may change by more than one step only while the other side
holds its fill level at zero, or the other side can capture a mixed value for
a cycle. The flush handshake below therefore zeroes each Gray register only
once the other side is known to be in flush.

Floorplan
=========

The outlines below are the plan. The partition's outline is fixed after the
first synthesis from 62% utilization, and the die follows from it.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Region
     - Planned size
     - Contents
   * - Die
     - about 900 x 145 um (6.2:1)
     - between the OTN deframer to the north and the client PCS to the south
   * - West end
     - about 40 um wide
     - AXI slave and register file, divider, test clock control, reset
       synchronizers, the west pins
   * - North rows
     - about 5 um
     - input port buffers, each ``pld<n>_*`` pin above partition n
   * - Partitions
     - about 100 x 100 um each
     - ``u_port0`` to ``u_port7`` west to east in a row along the north edge,
       with 8 um channels (the limit is 12 um)
   * - South strip
     - about 40 um tall
     - under each partition its nine SRAMs, ``dmp_rbuf``, ``dmp_port_csr``,
       output port buffers and ``tx_clk_<n>`` pin

The length adds up as 40 + 8 x 100 + 7 x 8 = 896 um. The SRAMs (8.36 by 28 um)
stand upright in mirrored pairs, so that each pair's west-edge pins face a
shared channel of about 5 um. Four pairs and one single take
9 x 8.36 + 5 x 5 = 100 um, the width of a partition.

The partition's north edge carries the 519 payload pins. Its south edge carries
the rate-buffer, client, tx clock and register-bus pins, about 1,750 of them,
on M3 and M5. The partition routes up to M6 and the top up to M7. The SRAMs
block M1 to M4, so the strip routes over them on M5 to M7. M8 and M9 carry
power. Our floorplan check holds utilization, keep-outs, pin sides, macro
orientation, channels and routing layers.

Power
=====

The partition has M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The top adds M5 and M6 straps over the SRAM rows, M7 straps over the
partitions and the strip, and an M8 and M9 mesh that carries the current along
the block. The supply enters at bumps on M9, whose locations the sign-off
configuration names and whose pitch the integration notes give.

The 3% static drop per rail (18.9 mV at 0.63 V) is split into 0.5% (3.2 mV)
inside the partition and 2.5% (15.8 mV) in the top, because the drops of the
two levels add. Each SRAM counts exactly 2 mW. The view of
``fakeregfile_64x64`` that power analysis reads is a copy made at run time
without the kit's internal power tables, and the limits add the 2 mW to each
instance. Nine SRAMs under each partition make 18 mW in a strip of about
100 x 40 um, about 4.5 W/mm2, so the strip's grid and bumps are sized first.

Scan
====

Both levels are fully scanned with 16 chains. Chain k at the top starts at
``scan_in[k]``, passes through chain k of all eight partitions from west to
east, collects the top's own registers on the way back and ends at
``scan_out[k]``. A lockup latch ends every partition chain and sits at every
change of clock tree within a level, because the partitions' trees differ. No
chain ends on the first stage of a synchronizer. Every clock gate takes
``scan_en`` on its test enable.

The RTL carries the scan ports with ``scan_out`` tied to 0. The flow swaps the
flops for scan flops after the floorplan and stitches the chains by location
after a first global placement, since the tools have no scan insertion for
ASAP7.

Partition port budgets
======================

The partition's budgets are taken relative to the mean clock arrival at its
registers. Each is the top's budget, or the requirement of the SRAM or top
register at the far end, plus the top's share of the path. The SRAM clocks
lead by the designed amount of the section Clock structure, 210 to 290 ps at
SS and 100 to 170 ps at FF. Note that a minimum output delay of D asks for an
arrival no earlier than -D after the clock edge, so an SRAM input whose hold
ends before the partition's edge gets a positive minimum.

.. list-table::
   :header-rows: 1
   :widths: 26 8 11 11 44

   * - Ports
     - Clock
     - Max
     - Min
     - Derivation
   * - ``pld_data``
     - core
     - input 345 ps
     - input -15 ps
     - Top input 260 ps, up to 80 ps through the north buffer row and 5 ps
       for the hold padding's delay. For hold, the top's input at 0 ps
       against its own mean register and the top's input buffer alone, whose
       earliest arrival at FF the -15 ps covers. The two levels' trees scale
       differently with the corner, so that register lags the partition's
       registers by about 100 ps at SS and leads the gearbox's registers by
       up to 57 ps at FF in the built trees. The partition pads the short
       paths. The top puts no hold buffer on the payload's nets, since one
       ahead of the fan-out would also delay the byte count's way to the
       gearbox's clock gate; its ECO stage gives each payload input
       buffer a threshold flavour by its hold at FF and turns an early one
       into the delay cell of its width (``pld3_data[491]`` takes HB4xp67 on
       the present layout), keeping 3 ps of setup at SS.
   * - ``pld_bytes``
     - core
     - input 370 ps
     - input -11 ps
     - Top input 260 ps, up to 80 ps through the north buffer row and 30 ps
       that the top's lag at SS takes beyond its budget on the way to the
       gearbox's clock gate. For hold as for ``pld_data``, with -11 ps
       covering the byte count's earliest arrival at FF through the top's
       input buffer alone. Flat timing holds both ports' setup at SS and hold
       at FF.
   * - ``cli_data``, ``cli_valid``
     - tx
     - output 580 ps
     - output 0 ps
     - Top output 500 ps plus 80 ps through the strip's output buffers. No
       credit for hold.
   * - ``wr_en``, ``wr_addr``, ``wr_data``
     - core
     - output 460 ps
     - output 50 ps
     - SRAM setup 50 ps plus 120 ps of wire and buffers to the SRAM pins plus
       the longest lead at SS (290 ps). For hold, the SRAM's 50 ps hold
       counts from its clock, which leads by at least 100 ps at FF, so the
       data may reach the pin 50 ps before the partition's edge. No credit
       for the top's wire.
   * - ``rd_en``, ``rd_addr``
     - tx
     - output 460 ps
     - output 50 ps
     - As for the write port
   * - ``wr_ptr``, ``lock``, core events
     - core
     - output 250 ps
     - output 0 ps
     - 200 ps of wire and buffers to a register in the strip plus its 50 ps
       setup
   * - ``rd_ptr``, tx events
     - tx
     - output 250 ps
     - output 0 ps
     - As for the core outputs
   * - ``rd_data``
     - tx
     - input 200 ps
     - input 60 ps
     - SRAM clock-to-output 218 ps at typical plus 10% (240 ps) and 170 ps of
       wire, less the shortest lead at SS (210 ps). For hold 218 ps less 10%
       (196 ps) and 34 ps of wire, less the longest lead at FF (170 ps).
   * - ``wr_fill``, ``wr_flush``, core ``cfg_*``, ``core_rst_n``
     - core
     - input 200 ps
     - input 20 ps
     - Clock-to-output of the top's register (50 ps) plus 150 ps of wire. At
       least 20 ps at the fast corner.
   * - ``rd_flush``, ``rd_lock``, tx ``cfg_*``, ``tx_rst_n``
     - tx
     - input 200 ps
     - input 20 ps
     - As for the core inputs
   * - ``rd_fill``
     - tx
     - input 600 ps
     - input 20 ps
     - Formed in the top without a register from its synchronizer and our
       ``rd_ptr``. ``rd_ptr`` reaches the strip within 200 ps, the subtract
       and the flush select take up to 200 ps and the wire back 150 ps, with
       50 ps to spare. The hold figure is that of the core inputs.

The SRAM figures rest on the kit's typical-only timing view and are estimates.
The write outputs leave the partition 198 ps at SS from its mean register to
the pin, after the 20 ps of core_clk uncertainty.
The top's own budgets are listed in the Pollux-DMP interface and held by the
sign-off limits of the top.

Errors and faults
=================

Local Fault
-----------

A port sends Local Fault ordered sets, eight per word with ``cli<n>_valid``
high outside the gaps, while ``rd_lock`` is 0, while ``rd_flush`` is 1 and
while its buffer is empty inside a packet, as ITU-T G.709 asks of an Ethernet
demapper. The read pipeline stops while Local Fault is sent, so words left in
the buffer wait. When the fault ends, a packet that it cut is closed with an
error block in place of the first block after the fault, if that block is a
data or terminate block. If it is a start, idle or ordered set, the packet was
already cut short before the buffer and no error block is sent. After Local
Fault for lost lock or a flush the read side settles (section After a
restart) and sends Local Fault until the settle ends. The write side starts
again after lock with a start, idle or ordered-set block.

Underrun
--------

When the buffer is empty inside a packet while ``rd_lock`` is 1 and the port
is not in a flush, the read
side sends Local Fault ordered sets in place of the missing words and raises
``ev_underrun`` once for the episode. When data resumes the packet is closed
with an error block, so the client discards it. As for Local Fault, a stream
that resumes with a start, idle or ordered set gets no error block. A lock
loss that empties the buffer before ``rd_lock`` falls can count one underrun.

Double error
------------

A codeword with a double error has both of its 66b blocks replaced by error
blocks, and ``ev_ded`` is raised for that codeword. A corrected single error
raises ``ev_sec`` for its codeword and passes the corrected blocks.

Resets
======

``rst_n`` is asynchronous at the west pin and is synchronized into each domain.
Every functional register uses a synchronous reset, because ASAP7's scan flops
have none, and only the reset synchronizers and the divider use asynchronous
flops. In test mode the synchronizer outputs follow ``rst_n`` through a mux, so
scan controls them.

Whole block
-----------

When ``rst_n`` falls, every reset synchronizer asserts at once. The AXI ready
and valid outputs and ``irq`` are forced low from that moment, and each tx
reset synchronizer raises its flag that the tx side is held. The divider is
held, so cfg_clk stops while ``rst_n`` is low.

When ``rst_n`` rises the domains are released in this order:

#. The divider, after two core_clk cycles, so cfg_clk runs while its domain is
   still held.
#. The cfg_clk domain, after at least four cfg_clk cycles of running clock.
#. The core_clk domain (register bus, stations, the ports' core side and the
   write side of each rate buffer), after the cfg_clk domain.
#. Each tx_clk domain two cycles after ``rst_n`` rises, on its own clock and
   independently of the others. A tx_clk that is not running keeps its tx side
   held. The partition's tx side follows two cycles later, through a
   register of the rate buffer and a reset synchronizer in the partition. Both
   assert with the domain's synchronizer, also without a running clock, so the
   port's tx registers are in reset from the first tx_clk edge on.

Each port then completes its flush handshakes in both directions before
either side leaves flush. A port whose tx_clk is not running keeps its core
side in flush, with no writes and no events counted, until tx_clk runs and the
tx reset ends. Its gearbox and transcoder stay in reset meanwhile, so the
payload is ignored and STATUS reads 0x6.

The cfg_clk domain has no reset of its own besides ``rst_n``. Its place in the
order ensures that its registers see at least four reset edges of a running
clock.

Port core side
--------------

CTRL.CORE_RST holds the port's core side in reset until software writes it
back to 0. The gearbox, transcoder, write packer and encoder are reset, the
write pointer goes to 0 and the core side raises its flush request. The port's
register station is not reset, so its registers and counters keep their
values and stay accessible. Lock drops without a lock-loss event. The tx side
sends Local Fault, and the words left in the buffer are discarded. The gearbox
and transcoder stay in reset until the flush that follows has ended, and then
the gearbox hunts from offset 0.

Port tx side
------------

CTRL.TX_RST, synchronized to tx_clk, holds the port's tx side in reset, and
reaches the partition by the same path as the reset from ``rst_n``. The
decoder and rate adapter are reset, ``cli<n>_valid`` is 0, the read pointer
goes to 0 and the tx side raises its flush request. The core side keeps its
lock, because its gearbox and transcoder run through this flush. It stops
writing and drops its blocks while it acknowledges, and resumes at the next
start, idle or ordered-set block after the flush. The tx-side copies of
FILL_LOW, PERIOD and GAP sit in the top and are reset only by ``rst_n``, so
they keep the values software wrote.

Flush handshake
---------------

Each side that is reset raises a flush request level, which crosses to the
other side through a level synchronizer. The four phases are:

#. The requesting side, in reset, raises its request. From then on it writes
   or reads nothing, and its fill level is held at 0. Its Gray pointer
   register keeps its last value.
#. The other side sees the request, stops writing or reading, sets its
   pointer to 0, holds its fill level at 0 and raises its acknowledge. Its
   Gray register goes to 0 at once, since the requester is known to be in
   flush.
#. The requester sees the acknowledge and sets its Gray register to 0. Once
   its own reset has ended it lowers its request.
#. The other side sees the request fall and keeps its acknowledge for three
   more cycles, then lowers it and leaves flush. The requester leaves flush
   when it sees the acknowledge fall.

A side knows that the other is in flush when it sees the other's request or
acknowledge through its synchronizer, and the core side also while the flag
of the tx reset synchronizer is set. Until then a flushing side holds its Gray
register, so the jump to zero is never sampled while the other side uses the
pointer. While that flag is set the core side also ignores the tx side's
acknowledge, which a stopped tx_clk leaves at its power-up value. The
requester's zero pointer and its falling request cross through separate
synchronizers and can arrive a cycle apart. The three extra cycles of the
acknowledge make sure that the zero has arrived before the acknowledger leaves
flush and computes its fill from it.

While a side is in flush (own reset, own request pending, or acknowledging
the other's request) its pointer is 0, its fill level is 0 and its
``wr_flush`` or ``rd_flush`` is 1. STATUS.CORE_FLUSH and STATUS.TX_FLUSH show
the two levels. After ``rst_n`` both handshakes run at the same time.

A core-side flush that began with a reset of the core side (``rst_n`` or
CTRL.CORE_RST) holds the gearbox and transcoder in reset until ``wr_flush``
falls, even when a tx-side request arrives during it. One that only
acknowledges the tx side leaves them running.

What the ports accept
---------------------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port
     - ``rst_n``
     - Port core-side reset
     - Port tx-side reset
   * - AXI
     - Ready and valid low until the cfg_clk and core_clk domains are both out
       of reset. The ready outputs rise at most 14 core_clk cycles after the
       first core_clk edge that takes the release. A request held from before
       is accepted in the first cycle after.
     - Accepted throughout
     - Accepted throughout
   * - ``pld<n>``
     - Ignored until the core side is out of reset and out of flush, also
       while a stopped tx_clk holds it in flush. The first word after that is
       the first that the gearbox takes.
     - As for ``rst_n``
     - Taken by the gearbox throughout. Blocks are dropped until the flush
       ends and the next start, idle or ordered set arrives.
   * - ``cli<n>``
     - ``cli<n>_valid`` low until the tx side leaves reset and through the
       first GAP cycles after, since a period starts with its gap. Valid then
       rises with Local Fault, GAP + 7 tx_clk cycles after ``rst_n`` rises
       (11 at the reset GAP of 4).
     - Local Fault with valid high, until lock returns and the settle after
       it ends
     - As for ``rst_n``, with valid rising GAP + 7 tx_clk cycles after
       CTRL.TX_RST returns to 0. Local Fault until the settle after the flush
       ends.

RTL freeze
==========

The RTL was frozen at commit ``e0cc4ab`` for release 1.0. The repairs since
(the transcoding of IEEE 802.3 clause 91.5.2.5, the tx reset without tx_clk,
the payload in the flush, the overflow error block, reads in a marker gap, the
overflow stop and pointer views, and the settle after a restart) each name in
their commit the failing case that asked for them, and the present layouts,
sign-off runs and figures of both levels rest on the RTL of ``b247f97``. Every
further RTL change names its failing case in the same way.
