Rate-buffer crossings with late synchronizer bits
=================================================

In silicon the bits of a synchronized bus do not all arrive in the same
cycle, while our RTL synchronizer moves them together. ``make check-cdc``
(``tests/cdc/``) swaps in a model of ``dmp_sync`` in which each bit that
changed less than 670 ps before the edge may resolve one cycle late, drawn at
random per bit and per change, and binds checks into every ``dmp_rbuf``: the
pointer each side computes its fill from is one the far side held, a flush
exit sees a zero pointer, no word is read that was not written and none is
overwritten unread, and every event raised is counted once. Review rows C4
and C10 asked about the flush exit and about an event in the first tx_clk
cycle after a reset. The figures below are from the runs that wrote these
checks, with the RTL frozen at ``e0cc4ab`` (2 threads).

Results
-------

The testbench's resets, workload, ppm, overflow, ecc, lock and markers runs
and the two directed benches passed for jitter seeds 1 to 5, 45 of 45 runs in
840 s with the build.

==========================================  ===============  ===========  =========================
Run                                         Fills checked    Words read   Flush exits (zero late)
==========================================  ===============  ===========  =========================
resets, seeds 1 to 5                        2,063,821        634,553      170 (0)
workload, ppm, overflow, ecc, lock,         302,240 to       83,177 to    3 each (0)
markers, each over seeds 1 to 5             774,130          251,632
flush bench (resets of 1 to 16 cycles)      163,264          48,282       1,230 (210)
==========================================  ===============  ===========  =========================

The top-level bench never makes the zero pointer arrive after the falling
request; the flush bench does, 210 times, each by one cycle, and the fill
was right every time.

Faults, each in a copy of the RTL (``tests/cdc/faults.sh``):

===========================================  ==========================================
Fault                                        Result
===========================================  ==========================================
acknowledger leaves flush as it sees the     flush bench fails in all five seeds with
request fall                                 late bits, and passes without them
acknowledge not held after the request       flush bench passes (one held cycle covers
                                             a late bit); the top bench's resets run
                                             fails with an idle inside a packet
receivers copy for 40 cycles after a tx      event bench fails: events not counted
reset
no hold of the receivers                     resets with a random start fails: 9 SEC
                                             events counted, none raised
===========================================  ==========================================

C4 and C10
----------

C4 is not a fault of the RTL. The request falls only on ``request &&
far_ack``, and ``far_ack`` is part of the requester's far-flushing term, which
zeroes its Gray register in the same edge; the acknowledger's ``ack`` stays
three cycles after it sees the request fall and keeps its fill at 0. A
pointer bit that resolves a cycle late is therefore in place two cycles
before the fill uses it.

C10 is real only in ``dmp_rbuf`` alone: with the core side running, an event
in the first tx cycle after the reset is copied, not counted, at 3 to 6 of 16
phases, and every event from the second cycle on is counted. In the port no
event comes that early. Insertion and underrun events need the read side out
of flush, and SEC and DED come only from words read, while the tx side stays
in flush until its eleventh cycle. The earliest event after a tx reset in the
top bench came 12 tx cycles after it.

The same window holds a real fault, found here and recorded in
``runs/power_up_counts.rst``: a port whose tx_clk starts after ``rst_n``
can take its tx registers' power-up state as events.

What this does not cover
------------------------

- Only bits that changed within one core period of the edge resolve late. A
  late bit of the older of two pointer steps within one tx cycle would show a
  pointer two steps old, which the crossings' maximum delay of one core period
  rules out; with every changed bit eligible the workload run fails that way.
- The burst run is left out of the default set. Without any late bit, port 2's
  burst peaks at 57 words against the stop level's 57.9, where the
  specification's section Full-bus burst gave more than three words to spare;
  one late read-pointer bit then makes it an overflow episode. The cause is
  in the specification's table (``runs/overflow_burst.rst``).
- With a random start and late bits (Verilator seed 1, jitter seeds 1 and 2)
  the resets run failed on port 1: an error block was followed by 16 inserted
  idles inside the codeword that carries an injected double error, while the
  crossing checks stayed quiet. The fault was the bench's. The double error
  hit the codeword [terminate, idle], and the read side, taking that word at
  a fill of 4 under ``FILL_LOW`` 5, split it behind the first error block and
  inserted 16 idles before the second, which the specification allows (an
  error block ends a packet, and insertion goes at the first boundary between
  packets). The stream checker popped one stimulus block for each error
  block and matched idles greedily, so it charged the second error block to
  the next start::

    received error   | queue: terminate idle idle idle start   (error takes the terminate)
    received idle x3 | takes the queued idles, one of them the block the second error replaced
    received error   | queue: start                            (error takes the start)
    MODEL: mismatch: received start 355540000074155e1, expected data 2cb7d404d0dfa4f76

  The same fault shows without late bits or a random start at bench seed 4,
  where the write side had deleted the idles behind a terminate and the
  codeword was [terminate, start]. The checker now counts error blocks and,
  when the stream goes on, skips up to the next matching block, allowing as
  many blocks that cannot be deleted as there were error blocks. With it the
  random-start resets run passes at Verilator seeds 1 to 10 with late-bit
  seeds 1 to 5, except Verilator seed 4, which fails on the power-up error of
  ``runs/power_up_counts.rst``; the plain resets run passes at bench seeds 1
  to 19 and the ecc run at bench seeds 1 to 18. A copy of ``dmp_ecc_dec``
  that puts an idle in place of the second error block still fails the
  changed checker. A double error whose second block passes unchanged is
  still missed by the resets run; only the ecc run's replacement count
  catches it.
- The testbench's overflow run failed at bench seed 6 with the RTL as it is
  (no jitter model), so these runs keep bench seed 1 and vary the jitter
  seed. That was a fault of the bench, mended since
  (``runs/overflow_burst.rst``).
- Why the top bench's resets run fails with the acknowledge not held, while
  no crossing check fires, was not found.
