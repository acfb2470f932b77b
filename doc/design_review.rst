========================
Pollux-DMP design review
========================

The plan was reviewed before design work by reviewers who had no part in it.
Each worked concrete cases through the whole design for one kind of failure:
ordinary operation, limits, errors and mode changes, and the budgets. Rows R1
to R13 are their findings. Rows S1 to S6 are the cases of a second review of
the plan, worked on paper. Each row held for the plan as it was reviewed, and
its fix is part of the Pollux-DMP specification. Rows C1 to C10 are the
findings of a review of the parts changed at closure (the clock split, the
SRAM write clocks as a group, the bump pattern and the payload input ECO), by a
reviewer who saw the requirements and those parts only. Rows D1 to D4 are the
findings of a review of the settle release inside a word and the two-stage
overflow stop (packer and encoder), by a reviewer with no part in them, who
worked cycle cases through the RTL and ran the write and read sides' unit
benches with a bursty reader, flushes and lock losses at a late stop. Where a
row names no test or run, it is open.

Testbench runs are named by their ``+test=`` argument of the top-level
testbench. The lock sweep is the reference model's test in
``tests/lock_sweep``, which starts a hunt at each of the 257 offsets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Idle deletion sat after the buffer, where the read port and the client
       both move one word per tx_clk cycle. With the payload at +20 ppm and
       tx_clk at -100 ppm the buffer gains about 94,000 words/s and overflows
       0.34 ms after starting half full.
     - serious
     - Deletion moved to ``dmp_wr_pack`` on core_clk, driven by the write
       side's fill. Insertion and the marker gaps stay on tx_clk.
     - ``+test=ppm``: tx_clk at +100 and -100 ppm against the payload at -20
       and +20 ppm over several marker periods, with no overflow, underrun or
       Local Fault after lock
   * - R2
     - The throughput figure could not be measured. A full-bus burst reaches
       1.99 blocks per cycle only over 100 cycles and adds 46.6 words, so it
       must start near the bottom of the buffer, and the output had no figure.
     - serious
     - Two figures, ``blocks_per_core_cycle`` over a 100-cycle burst from the
       low threshold and ``blocks_per_client_cycle`` over a sustained run,
       held as goals of the top.
     - ``+test=workload`` prints both figures and checks that the burst
       causes no overflow
   * - R3
     - Block lock never locked. The verdict for a new offset arrives L cycles
       after the slip, so slipping on every bad verdict walks past the true
       offset.
     - serious
     - Verdicts of the L cycles after a slip are discarded, so a slip happens
       at most every L + 1 cycles. L is 4, and the worst-case lock time is
       stated for all-idle streams and for packet traffic.
     - ``+test=lock``: hunts on traffic from starts of 1 to 256 bits and on
       all-idle streams from 0 to 128, each within the bound for its stream.
       The lock sweep over all 257 starts.
   * - R4
     - An all-idle stream passed a header-only test at offsets 64, 128 and 192
       (and 58, 59), so relocking during idle usually locked 64 bits off.
     - serious
     - The good-block test checks every control block's type and characters
       and the 64b/66b block order.
     - ``+test=lock``: all-idle hunts from 128, 66 and 62 bits, which pass
       the aliasing offsets 128, 64, 62, 59 and 58 and lock only at the
       boundary. The lock sweep, which also starts at 192.
   * - R5
     - The plan drew its own SRAM abstract with 210 pins facing north, which
       needs about 250 um per port against the 112 um available. The kit
       already has a two-clock 64 x 64 memory with its pins on a 28 um edge.
     - serious
     - ``fakeregfile_64x64`` with our model from its LEF pins, upright in
       mirrored pairs that share 5 um pin channels, about 100 um per port.
     - Floorplan check (macro orientation and channels)
   * - R6
     - A Gray event count could step by two in one tx_clk cycle (SEC in two
       codewords of one word) or jump to zero on a tx-side reset. The core
       side then added a large wrapped difference and saturated the counter.
     - serious
     - One Gray count per codeword, stepping at most once per cycle and summed
       on core_clk. Counts and their receiving copies are reset only by
       ``rst_n``. ECC_INJECT selects the codewords that get an error.
     - ``+test=ecc``: single errors in two codewords of one word count two,
       and double errors in one and in two codewords. ``+test=resets``: a
       tx-side reset in mid-traffic with counts not at zero.
   * - R7
     - Nothing stopped the writer at a full buffer. A stopped tx_clk or a long
       full-bus burst lapped the pointers, spliced packets and read a word
       while it was written.
     - serious
     - The writer counts the words it has in flight and stops at 62. It drops
       input up to the next start, idle or ordered set, ends the cut packet
       with an error block and counts one overflow.
     - ``+test=overflow``: tx_clk stopped and restarted mid-packet, and a
       burst past full
   * - R8
     - A whole-block reset held the divider, so cfg_clk stopped and the
       cfg_clk registers with synchronous reset were not reset. AXI ready
       could stay 1 in reset and accept a write that was then lost.
     - serious
     - The divider is released first, so cfg_clk runs while its domain is
       held. Ready, valid and ``irq`` are forced low by the asynchronous
       reset, and ready waits for the register bus too. The order is divider,
       cfg_clk domain, core_clk domain.
     - ``+test=resets`` with ``rst_n`` in mid-traffic, AXI accesses and an
       access in the first cycle after release, and the four-state reset
       simulation
   * - R9
     - 640 ps of core_clk insertion over about 900 um at SS closes only with
       SLVT clock buffers, the plan had no split between the levels, and the
       top owns no horizontal layer over the partitions.
     - serious
     - Trunk on M6 in the south strip with SLVT buffers about every 100 um.
       380 ps for the top and 240 ps for the partition. SLVT only through the
       tree builder's buffer list.
     - Insertion and skew script, per level and flat, at all corners
   * - R10
     - With the SRAM clocks matched to the partition's registers, the SRAM's
       50 ps hold and 5% OCV on about 315 ps of unshared clock need 1 to 5
       hold buffers on each of 5,500 SRAM inputs, over the top's 7% budget.
     - serious
     - SRAM ports are clocked about 80 ps (at FF) before the registers that
       feed them, inside the 120 ps skew across levels.
     - Flat hold at FF and the hold-buffer script per level
   * - R11
     - Nine SRAMs at 2 mW under each partition make about 4.5 W/mm2, and with
       bumps 50 um apart the drop on this kit scales to 3.4 to 7% against a
       2% share for the top.
     - serious
     - Split of 0.5% in the partition and 2.5% in the top, M5 and M6 straps
       over the SRAM rows, the strip's grid sized first, bump pitch in the
       integration notes.
     - Sign-off ir at both levels
   * - R12
     - The ``cells`` setting at twice the estimates (68,000 for the
       partition), with the size check at 1.5 times the setting, lets
       synthesis reach 102,000 partition cells before the check fails.
     - noted
     - No change. The ceiling absorbs synthesis settings, which alone move the
       count by half. The estimate is held by setting the sizing parameter at
       the first synthesis and reporting cells against 34,000 and 30,000.
     - First synthesis report and the cell counts in the run table
   * - R13
     - Minor arithmetic: 8 x 34,000 + 30,000 is 302,000, and 12 um channels
       make the die 924 um long.
     - minor
     - Figures corrected, channels planned at 8 um.
     - Floorplan check (channel width)
   * - S1
     - On an all-idle stream at offset 66 each candidate's header bit falls
       on a one of a type byte, so all candidates read as four data blocks
       and 64 of them declared lock. Offset 62 decodes as repeated starts and
       also locked.
     - serious
     - Only candidates with a control block count towards lock, a start after
       a start or a data block is bad, and a data run over 1600 blocks is
       bad.
     - ``+test=lock``: all-idle hunts from 66 and 62 and through 69 to 66
       from 128, frames of 1,600 and 1,601 data blocks starting on every block
       of a candidate, and frames cut short by error blocks at full bus. The
       lock sweep, which fails with any of the three rules switched off.
   * - S2
     - Reading on through a marker gap moved four words with no output slot,
       losing 32 blocks of a packet per gap, and kept the fill from rising.
     - serious
     - The read pointer stops for the gap and the read pipeline holds its
       words, so the fill rises and drives deletion.
     - ``+test=markers``: gaps of 1 to 8 cycles at periods of 128 to 400,
       with no block lost across gaps in mid-packet and the words that the
       gaps hold back removed by deletion
   * - S3
     - A continuous Remote Fault stream has no idles to delete, so at
       +20/-100 ppm the buffer overflows after about 0.7 ms, the drop waits
       for a start that does not come, and the client then sees idles.
     - serious
     - The second of two identical ordered sets is deleted like an idle, a
       drop ends at the first start, idle or ordered set, and the read side
       inserts copies of the last ordered set in place of idles after one.
     - ``+test=overflow``: Remote Fault streams with tx_clk at -100 ppm and
       the payload at +20 ppm, and gaps that need deletion, reach the client
       as Remote Fault alone, with no overflow. Drops at a full buffer on
       packet traffic. ``+test=ppm``: gaps that start with ordered sets, with
       the insertion point checked in every word. ``+test=burst``: an ordered
       set of zero data behind a T0 is never deleted.
   * - S4
     - Deleting on the present fill during a full-bus burst removed idles that
       the client needed once the burst paused, and the buffer ran empty
       inside the next packet.
     - serious
     - Deletion is limited to a credit that each window of 256 core cycles,
       longer than a burst and its pause, sets from its lowest fill less
       FILL_HIGH. Thresholds derived from the burst, the delays and the gaps
       give FILL_LOW 5 and FILL_HIGH 10.
     - ``+test=burst``: a burst of idles with a 1,518-byte packet across the
       pause, on ports held at either threshold, with no underrun or
       overflow, every idle deleted while the credit covers it, and no Local
       Fault word counted as an insertion over an underrun.
       ``+test=workload``: bursts with no overflow.
   * - S5
     - A tx-side reset zeroed the core side's copy of a Gray event count but
       not the count, so the next comparison counted 37 old errors again and
       could raise ``irq``.
     - serious
     - The copies follow the counts through all port resets, and both are
       reset only by ``rst_n``.
     - ``+test=resets``: tx-side reset after errors were counted and cleared,
       with the counters checked unchanged
   * - S6
     - With client 3's clock not yet running at power-up, its tx registers
       hold random values after ``rst_n``, so the core side counted false
       events and used a random read pointer.
     - serious
     - A flag set by the asynchronously asserted tx reset synchronizer keeps
       the core side in flush and the event receivers from counting until
       that tx domain has left reset. The partition's copy of the tx reset
       is masked by that synchronizer's output and passes a reset
       synchronizer of its own, so every tx register of the partition is in
       reset from the first edge of a late tx_clk
       (``runs/power_up_counts.rst``).
     - ``+test=resets`` with ``tx_clk_3`` stopped through the release of
       ``rst_n``; ``+test=late_tx``, with seven tx clocks started 200 to
       2,000 core cycles after ``rst_n``; ``make check-four-state-bench``
   * - C1
     - The SRAM write-clock lead was specified at FF only, against the mean
       arrival of the registers that feed each SRAM. At SS it is about twice
       as long, which the write path's setup pays for, and the earliest
       feeding register can be closer than the mean.
     - serious
     - The lead is held at FF as a group (135 +/- 35 ps) and reported at every
       corner with the SRAM inputs' worst setup and hold, which sign-off
       times at SS, TT and FF. A window to the earliest and latest feeding
       register is not specified yet (open).
     - Clock report in flat timing (``make check-flat-timing``) at SS, TT and
       FF; sign-off slack of the top
   * - C2
     - The register port is timed on cfg_clk, made inside the block; a master
       on the other core_clk phase sees its 680 ps budget shifted by a period.
     - serious
     - The block drives ``cfg_phase`` on the west edge for that reason
       (interface, section Register port). The divider is cleared at once by
       ``rst_n`` and released two core_clk edges after the release is taken,
       so cfg_clk can come back on either core_clk edge. The master must
       find the phase again after every reset, which the interface document
       now states. The cut high phase when ``rst_n`` falls reaches only
       registers that are in reset.
     - ``make check-cfg-phase``: ``rst_n`` falls and rises at 67 offsets in
       the core_clk period, 8,979 resets, with the release order, the
       cfg_clk pulse widths, the ``cfg_phase`` relation and a master that
       relocks after each reset. Each check is seen failing on a fault
       (clock-gate divider, ungated ``cfg_phase``, divider released from
       ``rst_n`` directly, core domain first, a master that locks late or
       once).
   * - C3
     - VDD and VSS pads 18 um apart with 16 um pads need a bump pitch finer
       than common micro-bumps, and the gain (2.65% to 2.07% on VDD) came
       from an own analysis.
     - serious
     - The pitch is stated as a requirement on the chip in the integration
       notes. Whether the chip's bump rules allow it is open, and a heavier
       M8 and M9 grid with the aligned pattern is the alternative.
     - Sign-off ir of the top with the committed bump list
   * - C4
     - Leaving a flush could take a partly synchronized Gray pointer if the
       pointer bits and the flush request resolve a cycle apart.
     - moderate
     - Not a fault of the RTL. The requester zeroes its Gray register in the
       edge in which it drops its request, and the acknowledger keeps
       flushing, with its fill held at 0, for three cycles after it sees the
       request fall, so a pointer that arrives a cycle after the request is
       in place two cycles before the fill first uses it.
     - ``make check-cdc``: every synchronizer bit that changed may resolve a
       cycle late, with checks bound into every rate buffer that the fill is
       computed from a pointer the far side held and that a flush exit sees
       a zero pointer; the directed flush bench reaches the window in 210
       exits, and an acknowledger that leaves flush as the request falls is
       caught there (``runs/cdc_jitter.rst``)
   * - C5
     - In shift mode the trees meet at one corner only, so chains that cross
       trees could miss hold at FF.
     - moderate
     - A lockup latch sits at every change of clock tree in a chain and at
       the end of every partition chain (specification, section Scan).
     - Sign-off hold in shift mode at SS, TT and FF; scan shift simulation
       through every chain (``make scan-test-port scan-test-top``)
   * - C6
     - The payload ECO checked hold at FF only, and its cause, hold repair on
       estimated clocks, stays in the flow.
     - moderate
     - The ECO is a scripted stage of the flow (``flow/lib/port_eco.tcl``)
       and is rebuilt from a clean checkout. Hold at SS and TT is judged by
       sign-off and flat timing. The global-route hold repair on estimated
       clock latencies is left as it is (open).
     - Sign-off hold at SS, TT and FF; ``make check-flat-timing``
   * - C7
     - The first split (380 and 240 ps) did not add up to 640 ps, and the
       partition clock pins' 39 ps spread came from the trunk, whose wire
       scales differently from the cells that the ECO slows.
     - moderate
     - The split is 440 and 200 ps and takes the whole 640 ps. The spread is
       balanced on the routed database, not in the trunk script (open).
     - Clock report at SS, TT and FF in flat timing
   * - C8
     - The hold padding on the cfg_clk to core_clk register bus costs about
       half the setup window at SS.
     - moderate
     - Not changed in this round (open); the bus meets setup and hold at
       sign-off.
     - Sign-off slack of the top
   * - C9
     - The partition's south pins over the SRAM strip, the strip's width and
       the first partition's clock tap were questioned.
     - moderate
     - The floorplan places them by script and the floorplan check holds pin
       sides, channels and keep-outs; the global router's overflow lies in
       the SRAM pin channels (open, see the top's closure record).
     - ``make check-floorplan``
   * - C10
     - An event in the first tx_clk cycle after ``rst_n`` is released could be
       copied rather than counted.
     - minor
     - The receiver does copy an event raised in the first tx_clk cycle after
       its tx reset ends, at some phases. No real event can come that early:
       the tx side stays in flush until its eleventh cycle, and no event is
       raised in flush. The tx registers of a port whose tx_clk starts after
       ``rst_n`` are in reset from its first edge (row S6), so no power-up
       state reaches the receivers in that window either.
     - ``make check-cdc`` (directed event bench, every tx cycle 1 to 24 after
       the reset at 16 phases); ``make check-four-state-bench``
   * - D1
     - With one ev_overflow per episode, ``ev_idle_deleted`` (masked by
       ev_overflow) counted deletions in the later overflow and late-stop
       cycles of an episode, 54 at seed 1 of a bench with a bursty reader.
     - minor
     - Masked by a registered copy of the drop itself.
     - ``make check-write-side``
   * - D2
     - The specification's Overflow section ended a drop below 66, where the
       RTL ends an episode only below 64, which is what lets the ending word
       pass the encoder's stop.
     - minor
     - Text corrected to 64 within an episode.
     - Specification, section Overflow
   * - D3
     - The Full-bus burst section still gave the single stop at 64 and a
       short room from the high floor.
     - minor
     - Section rebuilt on the packer's and the encoder's stops.
     - ``+test=burst`` chained with ``burst_gap``
   * - D4
     - The read side's unit bench (``tests/unit/rate_tb.sv``) expected the
       stream back at a word boundary and failed on the release inside a word
       at every seed; no make target runs it.
     - minor
     - Its model takes the release word's lead blocks as Local Fault; seeds 1
       to 8 pass when run by hand. It still has no make target (open).
     - ``tests/unit/rate_tb.sv`` by hand; ``+test=lock`` chained with
       ``relock`` in the top-level bench
