Tests for the surviving mutants
===============================

The sign-off's mutant check draws single-bit faults into the RTL and counts
those that some testbench run catches. Its last runs left six survivors: four
in the top's control draw (numbers 92, 99, 100 and 103 of
``build/signoff/dmp_top/mutants/mutants.csv``) and two in the partition's draw
(6 and 92 of ``build/signoff/dmp_port/mutants/mutants.csv``). We reproduced
each one in a scratch copy of the RTL in ``/var/cache/pollux/mutants/all/rtl``.
There every mutant sits behind its own plusarg (``+mutant_top92`` and so on)
and, for the top's draw, only in the drawn instance, so one build serves all
six and behaves as the real RTL without a plusarg. Counters in the copy report
the cycles in which the changed signal differs from the real one. With the
testbench as it was, all nine runs passed on every mutant.

Four of the mutants change what the client or the registers see, but only
under stimulus that the testbench did not give. The testbench now gives it,
and each new check fails on its mutant and passes on the RTL. The other two
change no output in functional operation, which we proved at module level.

Results
-------

============  ====================================================  ===============  ====================
Mutant        Change                                                Before           After, failing run
============  ====================================================  ===============  ====================
top 92        ``u_port4.u_wr_pack.in_packet`` is never updated      9 runs pass      ``burst``, ``overflow``
top 99        ``u_port4.u_rate_adapt.lock_seen`` loses its reset    9 runs pass      none, equivalent
top 100       ``u_port6.u_rate_adapt.check_take`` without           9 runs pass      ``ppm``
              ``!check_valid``
top 103       ``u_csr4.write_marker`` loses its reset               9 runs pass      none, equivalent
port 6        ``u_rate_adapt.held_resume`` stuck at 0               9 runs pass      ``overflow``
port 92       ``!fault_next`` stuck at 1 in ``read_next``           9 runs pass      ``lock``
============  ====================================================  ===============  ====================

On the real RTL all nine runs pass, in 19.3 s of cpu against 14.9 s before
(``tests/bench/run.sh`` with ``BENCH_BUILD=build/bench_mut``). They also pass
from random register contents (the start arguments of ``--random``) and from
all ones (``+verilator+rand+reset+1``, as the mutant check starts them). No run was
added, so the run lists in ``designs/`` and ``tests/bench/run.sh`` are
unchanged.

Frames cut short
----------------

Top 92 and port 6 both need a frame that ends without a terminate, which the
traffic never made. The traffic generator now has ``cut_percent``: such a
frame stops after its full data blocks, and one or two idles follow it. The
lock rules take this stream as good. The order check accepts the idle that
ends such a frame while a port carries cut frames, and still rejects a start
or data block where it may not stand.

Top 92 keeps ``in_packet`` at 0. That flag tells the write side that the first
block of a cycle follows a start or data block, and so must not be deleted as
an idle. In a legal stream an idle never follows data, so nothing changed.
``burst`` now ends with cut frames at FILL_HIGH 0, where every window has
credit. The RTL deletes only the second idle of a gap. The mutant also deletes
the first one when it lands in block 0 of a cycle, and the next start then
follows the frame directly::

  ERROR 3883632 core cycle 5728: port 4 tx cycle 3034: start 355540000075d55e1 inside a packet

Port 6 lets the read side close a packet with an error block even when the
stream resumes after the Local Fault with a start, idle or ordered set. After
a word that ends inside a packet, a legal stream goes on with data or a
terminate, so again nothing changed. ``overflow`` now runs frames of a start
block alone, cut short, and pauses the payload until every port has had an
underrun inside one of them. FILL_LOW is 0 there, because insertion would
otherwise stop the read side at the first gap and the buffer would never run
empty inside a frame. No data resumes after such an underrun, so per the
specification's section Underrun no error block may reach the client::

  NOTE core cycle 8641: port 0: first underrun in a cut frame at pause 4
  ERROR 6217663 core cycle 9171: port 0: 2 error blocks at the client, though no data resumed after any underrun

Holes in the read pipeline
--------------------------

Top 100 fills the decoder's check stage only when the stage in front of it
moves. While insertion holds the word in front, an empty check stage stays
empty, the word count of the pipeline still shows room, and the next read
overwrites the SRAM output before it was taken. The word in it is lost. That
needs reads that skip a cycle, at a fill of 2 or less, just before insertion
stops the held word. In ``ppm`` the slow payload ran short packets only, where
every word has a gap in it and insertion stops the held word as soon as the
fill drops under FILL_LOW, before any read is skipped. The old runs reached
the case once, in ``registers``, where the lost word held only blocks that
the scoreboard may take for deletions. ``ppm`` now adds a round of long
packets with short gaps at FILL_LOW 3. Inside a packet the fill falls to 2
and reads skip, so the pipeline has holes when the next gap stops the held
word::

  ERROR 5468347 core cycle 8066: port 6 tx cycle 4272: data 3b1c523e9a28c8fb6 outside a packet
  MODEL: port6: mismatch 1 after 32529 blocks: received data 3b1c523e9a28c8fb6, expected start 35554000008c555e1

Port 92 lets the read side read while it sends Local Fault for a lost lock.
The pipeline stops taking words then, so the reads stop when it is full, and
it was always full when lock went, since the fill sat near FILL_LOW. In
``lock``, port 0 now loses its lock behind a stopped tx_clk. With FILL_LOW at
0 its buffer and read pipeline run empty in a run of idles, tx_clk stops, the
payload writes 26 words, and the slip takes lock away before the payload
stops. When tx_clk runs again the tx side sees the lost lock through its
synchronizer before it sees the words, which pass a synchronizer and two
registers. The specification's section Local Fault says that the words left
in the buffer wait, so STATUS.FILL must hold. The mutant reads four of them::

  ERROR 7455636 core cycle 10997: port 0: STATUS 0x00001600 while the port sends Local Fault, the fill was 26 when tx_clk stopped

Mutants that change no output
-----------------------------

Top 99 keeps ``lock_seen`` following ``rd_lock`` through a tx reset. It
differs from the RTL only in the first cycle after the reset, and ``fault``
then only in the second. ``in_gap_next`` and ``in_gap`` reset to 1, so both
cycles are in the gap that starts every period, whatever GAP holds. Every
use of ``fault`` in them is gated by the gap (the output registers, the
events, ``error_pending``, ``underrun`` and the phase), and the read decision
waits for ``in_gap_next``. The counters saw ``lock_seen`` differ in 280 cycles
of ``resets`` and in none outside a gap.

Top 103 lets ``write_marker`` of station 4 take a MARKER write decoded just
before a reset. The fields it enables are held in reset themselves, and the
request valid behind it is reset, so it is 0 again from the second reset
cycle on. It could change MARKER only after a reset of one cycle. The
station's reset is the core_clk domain's own, which no port reset touches. It
is released two core cycles after the cfg_clk domain, whose four-stage
synchronizer runs at half the core clock once the divider is released, so it
lasts at least 11 core cycles, and each station passes it on through one
register. Only in test mode do the
synchronizers pass ``rst_n`` straight through, and that is scan shift, where
the registers shift their chains. A test that resets each port alone cannot
reach either mutant.

For both we built a miter of the module against its mutant with Yosys and
proved it with ABC (``&scorr`` and ``pdr``), from a start of zeros with every
input free, at the planned two block lanes. The scripts are in
``/var/cache/pollux/mutants/formal``. The clock gates were taken as enables at the rising edge, and the
station's reset came from a request that holds it for two cycles or more. The
same flow with the port 92 mutant, or with resets of any length, fails as it
should.

=============================  ====================  ================================================
Miter                          Inputs                Result
=============================  ====================  ================================================
``dmp_rate_adapt``, top 99     free                  ``Property proved``, 24 s, 2,267 flops
``dmp_rate_adapt``, port 92    free                  ``Output 0 ... was asserted in frame 3``
``dmp_port_csr``, top 103      resets of 2 or more   ``Property proved``, 0.1 s, 484 flops
``dmp_port_csr``, top 103      resets of any length  ``Output 0 ... was asserted in frame 3``
=============================  ====================  ================================================

Check against the sign-off's own mutants
----------------------------------------

We also built the testbench against the check's mutated netlists
(``mutated.v`` of both draws) in ``/var/cache/pollux/mutants/signoff_top`` and
``signoff_port``, and ran every test with ``+signoff_mutant=N`` and
``+verilator+rand+reset+1``. There the partition's mutants sit in all eight
ports. Without a mutant all nine runs passed at both levels. Top 92 failed
``burst`` and ``overflow``, top 100 failed ``ppm``, port 6 failed
``overflow`` on six ports and port 92 failed ``lock``, with the lines quoted
above. Top 99 and 103 passed every run.

Each port reset alone
---------------------

``resets`` used to reset the core sides of all eight ports together and then
all their tx sides, so a soft reset that also reached a neighbour went
unseen. It now goes on to reset each port alone, in turn, while all eight
carry traffic. Before that round every port gets one single and one double
error, so that its ECC_COUNT reads 0x0001_0001 and its ECC_SEC and ECC_DED
flags are set, which no soft reset may change. The register map has no reset
of a port's station besides the core_clk domain's, which the run's ``rst_n``
step already covers. Every expected value below comes from the Pollux-DMP
interface.

The write that ends a reset goes out together with a read, which the register
bus carries right behind it, so the read is the first access to reach the
port after the reset. The next access, back to back, is a write whose effect
can be seen outside the station. For port n the round is:

=====================================  ==============================================================
Step                                   Checked
=====================================  ==============================================================
CTRL = 0x1, held for 40 core cycles    STATUS reads 0x0000_0006, and every client word is Local Fault with ``cli<n>_valid`` high
CTRL = 0x0 with a read of STATUS       LOCK and FILL read 0
IRQ_EN = 0x18 with a read of IRQ_EN    IRQ_EN reads 0x18, and IRQ_PORTS gains bit n
Registers of port n                    CTRL, MARKER, THRESH, IRQ_EN, ECC_COUNT and CNT_LOCK keep their values, LOCK_LOSS and OVERFLOW are not counted, and CNT_IDLE does not go down
CTRL = 0x2, held for 40 core cycles    STATUS reads 0x0000_0007, and ``cli<n>_valid`` stays low
CTRL = 0x0 with a read of STATUS       LOCK reads 1
MARKER PERIOD = 320 with its read      MARKER reads back, and the first period at the client after the reset is 320 cycles long
Registers of port n                    as after the core side
Every port, once port n is in step     Port n locked and out of flush. On the other seven no Local Fault, no stream mismatch, no missing marker gap, lock, no flush, EVENTS 0x18, CNT_LOCK and CNT_FLOW 0 and ECC_COUNT unchanged. IRQ_PORTS and ``irq`` as enabled.
=====================================  ==============================================================

The flush bits are not checked in the first read after a release. The
Pollux-DMP interface gives only a bound for the register bus, so whether the
flush handshake has ended when the read arrives is not specified. They must
read 0 within 20 polls after it.

Underruns of the reset port are reported and not checked. With all-ones
registers at the start, port 7 counted one, and in an earlier build of these
steps port 2 did. The trace of port 2 shows it in the first packet after the
port locked again behind its core-side reset, after 19 words of idles::

  TRACE port 2 core 14718 tx 7796: idle idle idle start data data data data
  TRACE port 2 core 14720 tx 7797: data data data data data data data data
  TRACE port 2 core 14721 tx 7798: data data data data data data data data
  TRACE port 2 core 14723 tx 7799: LF LF LF LF LF LF LF LF
  TRACE port 2 core 14725 tx 7800: error data data data data data data data

The longer run also moved the phase of the ``rst_n`` step, and the access
that the step cuts short then hung. cfg_clk stops while ``rst_n`` is low, so
the testbench's AXI master saw no edge while its abort was set, carried on
after the reset without its read address and timed out::

  ERROR 24243529 core cycle 35759: AXI access timed out (write 1 to 0x008, read 1 of 0x60c)

The master now counts resets and ends every transfer that a reset began
after.

=================================  ==============================  ==============================
Run (``tests/bench/run.sh``)       Before                          After
=================================  ==============================  ==============================
``resets``, zero start             pass, 1.5 s, 8,659 core cycles  pass, 9.0 s, 38,141 core cycles
``resets``, ``--random``           pass                            pass, 6.8 s, 38,141 core cycles
``resets``, all ones               pass                            pass, 8.1 s, 38,317 core cycles
all nine runs, zero start          pass, 20.5 s                    pass, 27.1 s
=================================  ==============================  ==============================

All ones is ``+verilator+rand+reset+1``, given to the bench that ``run.sh``
built. The cpu times vary by a second or so with the load on the machine.

To show that the new steps catch a reset that reaches a neighbour, we built a
scratch copy of the RTL in ``/var/cache/pollux/resets_scratch``, in which
port 5's CTRL.CORE_RST also drives ``ctrl_core_reset`` of ``u_rbuf6``, so it
resets port 6's core side too. The resets of all ports together pass on it,
since they reset port 6 anyway. The round of port 5 fails::

  MODEL: port6: mismatch 1 after 97425 blocks: received ordered set 0000000000400012d, expected data 01f4f0e562e2b5396
  ERROR 16394615 core cycle 24182: port 6: the client stream differs from the stimulus
  ERROR 18506547 core cycle 27297: port 6: 5648 Local Fault blocks after the resets of port 5

Open items
----------

* The specification's deletion rule names every idle block, and does not say
  that the idle ending a frame cut short is kept. Its section Local Fault says
  that a packet the fault cut is closed with an error block, while its section
  Underrun adds "when data resumes". The testbench follows the order rule and
  the second reading, which the RTL meets, and the specification should state
  both.
* Top 99 and 103 stay survivors in the sign-off's report, because its proof
  does not finish at the top within its time limit.
* The documents do not say whether the first packet after a port locks
  again behind a reset may run its buffer empty. The specification's section
  Underrun allows one underrun only for a lock loss that empties the buffer
  before ``rd_lock`` falls, and should state this case too.
* We did not rerun the whole mutant check, nor the gate-level runs.
