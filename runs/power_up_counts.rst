Event counts of a port whose tx_clk starts late
===============================================

A port's tx_clk may still be stopped when ``rst_n`` is released (review row
S6). When it starts, the port can count false SEC, DED, underrun or insertion
events, and in one case it raised ``cli<n>_valid`` with random blocks in its
second tx cycle. This was a fault of release 1.0, repaired in the RTL of
``b247f97`` (section Repair).

How it shows
------------

The testbench's resets run holds ``tx_clk_3`` stopped through the release of
``rst_n``. In a four-state simulation, where registers start at X, port 3's
EVENTS, ECC_COUNT and CNT_FLOW read X once tx_clk_3 runs, and stay X
(``make check-four-state-bench``; the other eight runs pass)::

  FAIL  resets (6.6 s, 36 errors, ports 3)
    ERROR 666445 core cycle 983: register 0x410 (port 3 no false event once tx_clk_3 runs) reads 0x000000XX, expected 0x00000000 (mask 0x0000001b)
    ERROR 686784 core cycle 1013: register 0x420 (port 3 once tx_clk_3 runs) reads 0xxxxxxxxx, expected 0x00000000 (mask 0xffffffff)

In two states with a random start (``+verilator+rand+reset+2
+verilator+seed+N +test=resets``), seeds 4, 40 and 45 of 1 to 60 count false
SEC and DED events on port 3 (seed 4: EVENTS 0x18, ECC_COUNT 0x00030001),
and seed 32 raises ``cli3_valid`` with an illegal block in tx cycle 2. The
other 56 seeds pass, among them seed 7, which ``tests/bench/run.sh --random``
uses, and sign-off's runs start from zero, so neither saw it.

Cause
-----

The tx reset reaches the partition through two registers without a reset of
their own: ``port_tx_rst_n`` in ``dmp_rbuf`` and ``tx_reset_n`` in
``dmp_port``. When tx_clk runs through ``rst_n``, both are 0 long before the
synchronizer output ``tx_rst_n`` rises. When tx_clk is stopped, ``rst_n``
cannot reach them, and they keep their power-up values. If both start at 1,
the partition's tx registers are out of reset at the first edges of tx_clk.
The decoder's event registers then load flags from random check-stage
registers, while the Gray counts in ``dmp_rbuf``, reset by ``tx_rst_n``,
leave reset after the second edge and count them. The receivers' hold covers
two core cycles after the tx side is seen live, and the false step arrives as
it ends. Trace of seed 4 (``tx_reset_n`` is the partition's copy), from the
trace bench in ``tests/random_start/`` (``build.sh``, then ``sweep.sh`` over
seeds; ``START_PATCH`` names a folder of changed RTL files)::

  edge 1 core 858: tx_rst_n 0 port_tx_rst_n 1 | tx_reset_n 1
  edge 2 core 860: tx_reset_n 1 | single 0010 double 1101 | ev_sec 0000 ev_ded 0000
  edge 3 core 862: tx_rst_n 1 port_tx_rst_n 0 | ev_sec 0010 ev_ded 1101 | sec_gray 0000 ded_gray 0000
  edge 4:          sec_gray 0010 ded_gray 1101
  core 865: hold 0 | sec seen 0010 last 0000 | ded seen 1101 last 0000
  core 867: counted sec 1 ded 3

The same state lets the rate adapter's random valid flags through in seed 32,
and the top's ``cli<n>_valid`` gate, which follows ``tx_rst_n``, is open two
cycles before the partition's copy of the reset has caught up. None of these
values is one that hardware cannot have: both registers are plain flops on a
stopped clock. Whether a chip counts the step depends on the phase of tx_clk
against core_clk, and a few false counts or one or two random client words
after a late clock start are what it can show.

Proposed change
---------------

Gate the copy that goes to the partition with the synchronizer output, which
``rst_n`` clears at once, as the top already gates ``cli<n>_valid``. In
``dmp_rbuf`` the register becomes ``tx_release <= ~tx_reset`` and
``port_tx_rst_n = tx_release & tx_rst_n``. In a scratch copy of the RTL with
that change, the resets run passed with the random start for seeds 1 to 60,
and all nine bench runs passed from a zero start and from seed 7. It has not
been through synthesis, equivalence, crossings or timing. An asynchronous
reset on the register was also tried; it is the usual structure but did not
cure seed 4 in Verilator, whose asynchronous resets that are low from time 0
never fire, so it could not be judged there.

Repair
------

Commit ``952422f`` took the proposed gate with one difference: the partition
takes the gated copy through a one-stage reset synchronizer of its own
(``dmp_rstsync``) instead of a plain register, so every tx register of the
partition is in reset from the first edge of tx_clk. The testbench's
``late_tx`` run starts seven tx clocks 200 to 2,000 core cycles after
``rst_n`` with no payload and fails on release 1.0's RTL; it passes on the
repaired RTL at both ``BLOCK_LANES``. The four-state bench's ``resets`` run,
which failed on port 3 above, passes on the repaired RTL, and the row of this
fault left ``signoff/pending``.

What this does not cover
------------------------

- After tx_clk_3 starts, the bench masks the underrun bit of EVENTS and the
  UNDERRUN field of CNT_FLOW and never reads CNT_IDLE, so false underrun or
  insertion counts on this path would pass it.
- Verilator's random start leaves 379 registers at 0, the Gray counts among
  them, so no run started a Gray count from a random value.
