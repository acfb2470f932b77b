Top closure, second round: drop, clock targets and routing
==========================================================

This round started from the top at a8ded5e (sign-off OPEN on setup at SS and
the drop on VDD). The payload's setup is in ``runs/payload_window.rst``. This
record covers the static drop, the clock targets and the global router's
overflow, on the same routed layout unless a line says otherwise.

Static drop
-----------

Sign-off read 2.65% on VDD (18.5 mV at ``u_port4``, x 518 um, y 96 um) and
2.41% on VSS. To see where the drop sits, ``scripts/ir_split.tcl`` solves the
routed top with the same instance power as the sign-off run (its script holds
each instance's watts, with each partition at 40 mW and each SRAM at 2 mW) and
feeds the rail at the bumps, along whole layers, or at other bump patterns. Its
bump feed gives 18.5 mV at the same point, as sign-off does.

.. list-table:: VDD, worst drop with the supply fed at (mV)
   :header-rows: 1

   * - Feed
     - Worst drop
     - Part at the worst point
   * - bumps (sign-off's pattern)
     - 18.5
     -
   * - the whole length of the bumped M9 straps
     - 14.6
     - 3.9 spreading from the bumps along M9
   * - every M9 strap
     - 11.7
     - 2.9 in M9 between straps
   * - every M8 strap
     - 9.3
     - 2.4 in M8
   * - every M7 strap
     - 7.8
     - 1.4 in M7
   * -
     -
     - 7.8 under M7

The worst point is always a partition's supply node: sign-off's solver takes
each partition's 40 mW at its supply pins, which on the top are the
partition's M6 straps (0.288 um every 3.84 um) reached through the top's M7
straps every 10.4 um. The part under M7 is the largest, and the top cannot
reach it without more M7 over the partitions, where M7 is the only layer
that carries the top's vertical wires across them. The next largest, the
bumps' spreading, is what the bump pattern sets.

.. list-table:: Bump patterns, worst drop in the same analysis
   :header-rows: 1

   * - Pattern
     - VDD
     - VSS
   * - rows 50 um apart on every other strap (a8ded5e)
     - 2.65%
     - 2.41%
   * - rows 40 um apart
     - 2.71%
     -
   * - rows 33.3 um apart
     - 2.28%
     -
   * - rows 50 um apart on every strap
     - 2.11%
     -
   * - staggered rows: also midway between rows, on the straps between
     - 2.11%
     - 1.87%
   * - staggered, with the VSS grid half a bump pitch along (taken)
     - 2.07%
     - 1.89%

Rows 40 um apart lost, because fewer rows then fit the core's 153 um. The
staggered pattern gives each rail a bump at the corners and at the centre of
every 43.2 by 50 um cell. The VSS grid now starts half a bump pitch along
the row, since its pads had stood 3.6 um from the VDD pads; along a row the
pads now alternate 18 and 25.2 um apart. The integration notes state the
pattern as a requirement on the chip; whether the chip's bump rules allow
pads that close is open. The two levels' drops add at the partition's pins,
and ``scripts/check_drop_sum.py`` holds their sum per rail to 3% (it failed
on the a8ded5e figures: 2.65% + 0.44% = 3.08%).

Clock targets
-------------

The split of the 640 ps core_clk insertion was 380 ps for the top and 240 ps
for the partition, which left 20 ps unassigned. The built trees took 414 ps in
the top and 155 ps in the partition at SS (flat, a8ded5e), because the top's
share is mostly the trunk's 800 um of wire. The specification now gives the
top 440 ps and the partition 200 ps.

The skew across levels with the SRAM ports at FF was 168.9 ps, because the
SRAM write clocks are early on purpose. The SRAM write ports are now a group
with a designed lead over the registers that feed them (135 +/- 35 ps at FF),
and the skew across levels is held over the registers at SS and FF. Flat
timing of the rebuilt top gives:

.. list-table:: core_clk, flat timing of the rebuilt top (ps)
   :header-rows: 1

   * - Figure
     - Target
     - SS
     - TT
     - FF
   * - insertion at the latest register
     - 640 at SS
     - 605.5
     -
     -
   * - top share / partition share
     - 440 / 200 at SS
     - 420.0 / 155.0
     -
     -
   * - skew across levels, registers
     - 120
     - 60.6
     -
     - 58.2
   * - SRAM write clock lead
     - 135 +/- 35 at FF
     - 217.2 to 284.3
     - 152.0 to 210.2
     - 108.4 to 167.3
   * - SRAM inputs, worst hold
     -
     - 199.2
     -
     - 65.7
   * - SRAM inputs, worst setup
     -
     - 34.6
     - 206.6
     - 297.8

The write ports' hold at FF keeps 65.7 ps, so about 55 ps of the lead could
go; trimming it is a change to the clock script, which this round did not
make. tx_clk and cfg_clk figures at every corner are in the closing table of
``make check-flat-timing``; cfg_clk reaches its latest register at 632.9 ps at
SS (760 ps).

Global routing
--------------

The top's global route ends with 153 to 167 overflowed gcell edges, which the
detailed router clears (0 violations at the final stage).
``scripts/congestion_map.py`` puts them in the floorplan: 133 are vertical
edges in the 4 um in front of an SRAM's pin edge, and 20 over an SRAM; none
is over a partition or in a partition channel. The worst SRAMs are the fourth
of their row (``u_rbuf1.u_sram3`` and ``u_rbuf4.u_sram3``, 13 edges each).
Each row's SRAMs face each other in pairs (orientations FN and N), so the
wires to two SRAMs' pins share one channel. A wider pin channel, or pins
spread along the SRAM's edge, would relieve it; the floorplan was not changed
in this round, since the detailed router closes these edges and any change
there would rebuild the whole top. The next ECO in the strip will meet the
same channels.
