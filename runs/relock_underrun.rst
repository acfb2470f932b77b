Underruns while the buffer holds words
======================================

The bench's resets run reports, and does not check, underruns of the port it
resets, because the first packet after a port locks again behind its
core-side reset could run its buffer empty. A trace of that case shows that
the buffer was not empty. The read pipeline was, and the read side sent Local
Fault and counted an underrun for it. The specification allows both only
when the buffer is empty inside a packet (sections Local Fault and Underrun),
so this is a departure of the RTL from the specification. A check written for
it found the same in the ppm run, without any reset. Release 1.0 carries it
as a known error; the RTL is not changed.

The case
--------

With every register starting at all ones (``+verilator+rand+reset+1``), the
resets run counts one underrun on port 7 (core cycle 34923). With a random
start (``+verilator+rand+reset+2``), Verilator seeds 1, 3, 6, 8, 9 and 10
give the same case and 2, 5, 7, 11 and 12 do not. The bench's default random
start (``tests/bench/run.sh --random``, seed 7) and the zero start that
sign-off uses do not show it.

Port 7 leaves its core-side flush at core cycle 31682, locks at 32870 and
writes from a start block at 32874. The writer then runs steadily (no
deletion, no overflow) and the bench's payload stays within 29 bytes of its
mean line, inside the arrival model of the specification. On the tx side,
from the trace bench in ``tests/relock/`` (``build.sh``, run with
``+relock_port=7 +relock_from=31500 +relock_to=32960``)::

  tx 17420: rd_fill 3 seen 1 | rd_en 1 rd_ptr 1 stored 0 pipe 0000 | gap 0     first read
  tx 17422: rd_fill 4 seen 3 | rd_en 0 rd_ptr 1 stored 1 pipe 0100 | gap 1     gap, no reads
  tx 17426: rd_fill 8 seen 6 | rd_en 1 rd_ptr 2 stored 1 pipe 0001 | gap 0     start word taken
  tx 17428: rd_fill 7 seen 7 | stored 2 pipe 1100 | hfault 1 inpkt 1          decode stage empty
  tx 17429: rd_fill 8 seen 7 | stored 3 pipe 1110 | hfault 1 | ev_underrun 1
  tx 17431: rd_fill 7 seen 8 | stored 4 pipe 1111 | held 1                     error block follows

At the packet's start the read side saw a fill of 6 against ``FILL_LOW`` 5,
and inside the packet it never saw less than 7, so no term of the Low
threshold budget was exceeded. Three of the four pipeline stages behind the
held word were empty, and a read takes four tx cycles to reach the decoder's
last stage, which gives the three words of Local Fault.

Cause
-----

In ``dmp_rate_adapt`` a marker gap stops every read (``read_next`` holds
``!in_gap_next``), even where the pipeline has free stages. In steady state
the pipeline is full whenever a gap starts (``stored`` 4 at every take), so
that costs nothing. After a restart from an empty buffer the first word is
read as soon as it is seen, and a gap that comes next leaves the pipeline with
one word. The low mark looks only at the fill, so the start word goes out, and
a missing word inside a packet (``take_fault = !word_valid && in_packet``) is
taken as an underrun. The specification's section Delays assumes the
pipeline's words are what the adapter holds through a gap, which the RTL
ensures only once the pipeline has filled.

Raising ``FILL_LOW`` to cover the pipeline would need 9 words, and the
100-cycle full-bus burst of the specification's section Full-bus burst would
then no longer fit, so the budget is not the place to fix it.

The check
---------

``make check-underrun`` (``tests/underrun/``) binds a checker into every
``dmp_rate_adapt``. A word taken in tx cycle t was read four cycles before at
the latest, so the last read decision that could have supplied it came in
cycle t-5. Where Local Fault replaces a word inside a packet, the checker
fails unless the read side had no word to read (its own ``available``) in
cycle t-5, and an ``ev_underrun`` fails unless such a miss came before it.
Lost lock and flushes are not judged. The runs that showed the case, and the
ppm run::

  resets     ones   6.530 s  BENCH PASS  3 false misses,  1 false events  FAIL
  ppm        zero   1.318 s  BENCH PASS  2 false misses,  2 false events  FAIL
    port 0 core cycle 7292 (tx cycle 3862): Local Fault replaces a word inside a packet while the buffer holds words, the read side saw fill 5 and a word to read 5 cycles earlier but its read was held by a marker gap, rd_fill 7 now
    port 0: 25 words missing inside packets, 1 of them with words to read, 25 underrun events, 1 of them false

In the ppm run port 0's pipeline had a hole (``stored`` 3) when a marker gap
held the reads at a fill of 4 to 6, and the hole reached the decoder's last
stage in mid-packet with ``rd_fill`` at 7. It takes a low fill, which that
phase of the ppm run gives on purpose, and the bench allows underruns there,
so it passed.

=============================  ==============  ==============  ==============
Run                            Release 1.0     Change A        Change B
=============================  ==============  ==============  ==============
resets, all-ones start         fails (port 7)  passes          passes
resets, seeds 1, 3, 6, 8-10    fails (port 7)  passes          passes
resets, seed 7 and zero start  passes          passes          passes
ppm                            fails (0, 4)    fails (0, 4)    passes
overflow                       passes          bench fails     passes
the other six runs             pass            pass            pass
=============================  ==============  ==============  ==============

Change B passes every bench run and every case of the check, and in the
ppm run the checker judged 84 missing words as real underruns, so it does not
pass for want of cases.

Proposed change
---------------

=====  ====================================================  =====================================
Fix    Change in ``dmp_rate_adapt``                          Result in the bench (scratch copy)
=====  ====================================================  =====================================
A      the low mark also holds while the pipeline is not     resets with the all-ones start passes,
       full                                                  and so do workload (1.99 and 8.0),
                                                             ppm, lock, ecc, registers, markers and
                                                             burst; overflow fails, since
                                                             ``FILL_LOW`` 0 then inserts after a
                                                             cut frame
B      reads go on in a gap while a pipeline stage is free   every run passes, with the check bound in
=====  ====================================================  =====================================

Fix B (``read_next`` without ``!in_gap_next``, so reads stop in a gap once
the pipeline is full, since nothing is taken there) leaves steady state as it
is and ``FILL_LOW`` with its meaning. The specification's "during a gap the
read pointer stops" and the module's header would then say "once the read
pipeline is full". It has been run only in the bench, not through synthesis,
equivalence or timing. A restart whose writes outrun one read per tx cycle
could in principle still start a packet with a hole in the pipeline.

What this does not cover
------------------------

- The first trace of this case (port 2, 19 idle words, an earlier build) was
  not reproduced. The port 7 case has the same signature and cause, and no
  other port was traced.
- The effect is a packet cut by up to three words of Local Fault and closed
  with an error block, and one count in ``CNT_FLOW``'s underrun field, after
  a port's restart or at a low fill, where a true underrun may follow soon.
- The checker judges emptiness as the read side sees it. Words still in the
  synchronizer count as absent, so a shortfall of the ``FILL_LOW`` budget
  itself would pass it. It relies on the read side's internal names and its
  four-stage pipeline.
