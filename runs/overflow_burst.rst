Overflow run seeds and the full-bus burst's margin
==================================================

Two points that the crossing runs left open (``runs/cdc_jitter.rst``): the
testbench's overflow run failed at bench seed 6 with the RTL as it is, and
the burst run took port 2 to within a word of the overflow stop level, where
the specification's section Full-bus burst counts on more than three. Both
were traced with the bench in ``tests/relock/`` and the scripts in
``tests/fill_trace/``, on the RTL of release 1.0.

Overflow run: a fault of the bench
----------------------------------

The run's first phase stops the payload of every port on the same cycle and
expects each to run its buffer empty inside a packet, count one underrun and
send Local Fault. With 1518-byte frames the stop can fall a few words after a
terminate. The next packet's start then waits in the buffer at a fill under
``FILL_LOW``, the read side inserts idles between the packets as the
specification asks, and no underrun is due. Port 1 at seed 6 (payload stopped
at core cycle 4447)::

  TX 4473: rd_fill 3 seen 4 low 5 | rd_en 1 rd_ptr 108 | inpkt 1 take 1 ins 0 | inside 00111111   terminate at block 6
  TX 4475: rd_fill 2 seen 3 low 5 | rd_en 0 rd_ptr 108 | split 1 inpkt 0 ins 1 | inside 11111110   idle, then the next start
  CORE 4540: bytes 0 | wr_ptr 110 wr_fill 2                                                       two words held through the pause

Over seeds 1 to 20, 11 of 120 port runs (six ports a run) failed this way (seeds 6, 7, 8, 10,
11, 12, 13, 19 and 20), each with the read side inserting 74 to 78 words and
no underrun, and seeds 21 to 60 gave 13 more. Every port that passed sent
Local Fault 42 to 44 cycles after the stop, inside a packet.

The run now switches every port to one 9,600-byte frame, waits
until each has started it and 60 cycles more, and then stops the payload.
With that, seeds 6, 7, 8, 10, 11 and 12 pass, seeds 1 to 60 no longer show
this failure, and all nine runs pass at the default seed.

Cut-frame phase: built to have its underrun
-------------------------------------------

The run's cut-frame phase needs a pause to end the last word written before
the stop on a start block. It used to draw one or two idles behind each start
and count on chance: misses came in ten pauses at seeds 17, 28 and 58, and
with up to 20 pauses ``make check-cdc`` still failed at late-bit seed 4,
where port 1 had no underrun in 20 pauses and port 7 first at pause 12. A
trace of that port (the bench of ``tests/fill_trace/`` with the late-bit
synchronizer and a probe of the block kinds at the write packer) showed the
last written word ending on an idle at all 20 stops, while 40% of all
transcoded groups begin with a start. The write side ends its words at a
fixed place in the block stream between deletions, and the phase ran at
``FILL_HIGH`` 10, where deletions of the second idle behind a start can move
that place between pauses. With ``FILL_HIGH`` at 63 and the same traffic port
1 had its underrun at pause 7, so the deletions are not the whole cause; why
the stops kept missing the starts was not followed further.

The phase now puts exactly one idle behind each start, at ``FILL_HIGH`` 63,
so nothing is deleted and the starts stand on every other block of the
written stream: either every word ends on a start or none does. A pause
without an underrun puts one idle more behind the next frame, 100 cycles
before the next stop, which moves the starts by one block, so every port
has its underrun at the first or the second pause; the phase allows four.
Over overflow runs at bench seeds 1 to 60 (plain synchronizer) and late-bit
seeds 1 to 30 (bench seed 1), every port had its underrun at pause 1 or 2.
With the extra idle taken out of a copy of the bench, ports 4, 5 and 7 at
bench seed 1 fail with "no underrun in 4 pauses", as the construction says.

Overflow run at other late-bit seeds
------------------------------------

Late-bit seeds 7, 14, 24, 25 and 26 (bench seed 1) fail earlier in the same
run, before the cut-frame phase, on port 5. ``make check-cdc`` runs late-bit
seeds 1 to 5 and does not reach them. Both failures were traced with a probe
of the written words bound into ``dmp_port``, and neither needs late bits:
those only move the start and end of an overflow episode.

At seeds 7 and 25 the run stops with "the client stream differs from the
stimulus" at core cycle 1251. The last word written before the overflow ends
on two ordered sets behind a terminate, the drop then takes a whole packet,
and the stream resumes with idles and a start and no error block::

  PACK 1129: dropping 0 overflow 1 close 0
  WR   1130: ptr 61 | data data data data data terminate os os
  XC   1133: data data data terminate idle idle idle idle      (dropped)
  WR   1138: ptr 62 | idle idle idle idle idle start data data

The specification (section Overflow) asks for an error block as the first
block after every drop, and ``dmp_wr_pack`` writes one only when the written
stream stands inside a packet (``close = count_found && written_in_packet``).
This is a third error of release 1.0. Plain bench seed 76 shows it on port 1
without late bits. The write side's unit bench now checks the rule, and
``make check-write-side`` fails at seeds 5 and 9 of ten ("overflow drop
outside a packet not closed with an error block"); it is listed in
``signoff/pending``. A change that keeps an owed error block from the
overflow until the drop ends passes that bench at seeds 1 to 40 and the
overflow run at late-bit seeds 7 and 25, in simulation only. The RTL of 1.0
is not changed.

At seeds 14, 24 and 26 the run fails with "14 overflows and 1 underruns, at
least one overflow and no underrun expected" at core cycle 3197. An overflow
at core cycle 1153 opens a drop inside a packet just as the payload pauses,
and the drop lasts until the next start after the pause, about 100 core
cycles without a write. The read side meanwhile drains the buffer to the last
word before the cut, which ends inside the packet, so it sends Local Fault
and counts an underrun before the drop's error block arrives::

  TX 1265 tx 669: rd_fill 2 seen 2 | rd_en 0 rd_ptr 74 pipe 1111 | inpkt 1
  TX 1274 tx 674: held 0 hfault 1
  client tx 675: LF LF LF LF LF LF LF LF       (ev_underrun at core cycle 1276)
  client tx 676: error idle idle idle idle idle idle idle

That is an underrun as the specification defines it (section Underrun), and
the bench's "no underrun" is stricter than the specification. A bench that
allows one underrun per overflow port, only inside a packet that the
overflow cut, passes late-bit seeds 1 to 30 with the RTL change above; it is
not applied, because no whole sign-off run has read it (open).

The workload run fails on port 2 at late-bit seeds 11, 15, 26 and 27
("EVENTS 0x02 after the bursts") with the RTL as it is. That is probably the
burst margin of the next section, and was not analysed.

The same phase also shows the known error of ``runs/relock_underrun.rst``
(Local Fault held by a marker gap while words wait), which the bench allows
there.

Burst run: the specification's table is short
---------------------------------------------

At seed 1, port 2's burst (core cycles 2077 to 2176) took the write side's
stop figure, the content plus what is decided and not yet written plus the
reads not yet seen, to 62 at core cycle 2185, which is the stop level itself.
No word was dropped only because none was ready then. Against the table's
row for a burst from ``FILL_HIGH``:

================================================  ======  ========  =====
Term                                              Table   Measured  Extra
================================================  ======  ========  =====
Content when the burst starts                     8.0     9.2       +1.2
Stop figure less content at the start             3.1     4.7       +1.6
Gain over the burst                               46.6    48.1      +1.5
Reads lost to a marker gap, insertion, pipeline   0       0         0
Stop figure at the peak                           57.7    62        +4.3
================================================  ======  ========  =====

- The deletion credit holds the lowest ``wr_fill`` of a window at
  ``FILL_HIGH``, and word quantization and the payload's jitter keep its
  usual value one to two words above that. A burst can start at any time, so
  the table's floor needs that swing as a term, as the Low threshold table
  has one.
- The stop rule counts the words already decided and not yet in ``wr_ptr``
  (2.1 here), which the table's 3.1 leaves out. The specification's section
  Delays gives three cycles from the write decision to ``wr_ptr``, where
  ``dmp_wr_pack`` has a lag of four (``WRITE_LAG``).
- Of the gain, 0.47 words are the bench's: the payload drive cycle before the
  burst met its 64-byte clamp, and the payload ended 3,021 bytes ahead of its
  mean line, against the specification's 2,997. About half a word is the
  packer's leftover and the rest rounding.

The other seven ports agree: stop figure 13.1 to 13.9 before the burst on the
ports held by deletion (table 11.1) and 11.6 to 11.8 on those held by
insertion (table 10.6), with peaks of 58 to 61. So about 2.8 of the 4.3 words
are the table's, up to 0.5 the bench's, and the RTL behaves as specified
apart from the lag that the Delays section states as three cycles. A
100-cycle burst from either floor has no word to spare, and one that meets a
marker gap ends in an overflow episode.

Neither the specification's table nor the design was changed. Getting the
margin back is a decision for the design (the two spare words of the buffer,
or a shorter burst allowance); the table should be rebuilt in terms of the
stop figure. Only seed 1 of the burst run was traced.
