dmp_top: clock rework and payload budgets
=========================================

These runs took the top from its first route (``dmp_top_route``) to the state
signed off in ``signoff_dmp_top``. Each ran ``make ci-flow`` on 8 threads from the
partition's synthesis to the top's GDS, and flat timing through
``scripts/check_flat_timing.py``.

.. image:: ../doc/images/dmp_top_final_b8b5801.png
   :width: 100%

The routed top, drawn from its final DEF by the flow's picture step
(``flow/lib/picture.tcl``, 1,200 pixels wide).

Where the first route stood
---------------------------

Reading the first route's paths again with the partition's routed views of the
same pass showed four separate causes behind its misses:

- The strips' register trees hung one buffer below their taps and were about
  200 ps deep at SS, with the trees behind clock gates 60 to 80 ps later still,
  because the tree builder grew the trees above the gates before it knew the
  gates' own trees. The latest register came at 695 ps, and the top's
  reference register for the payload budget 100 ps after the partitions'
  registers at SS.
- The trunk is mostly wire. Its delay grows by only a quarter from FF to SS,
  while the divider's register and the test mux take more than twice as long.
  cfg_clk therefore led core_clk at the west end by about 150 ps more at FF
  than at SS, and the register bus from cfg_clk to core_clk took 230 ps of hold
  buffers at FF that then cost 200 ps of setup at SS.
- Each payload bit needed hold buffers at FF, since the top launches the
  payload from its mean register and the 5% on each unshared clock branch gets
  no common-path credit. About 9,100 of them sat in the top (19.5% of its cell
  area in one trial), and on the byte count they sat ahead of the offset adder,
  where they also delayed the long paths.
- In shift mode the tx_clk muxes took scan_clk four buffers down a second
  trunk, so the tx_clk registers came 90 ps after the core_clk registers at FF,
  and the cfg_clk registers 65 ps before them. The crossings between them,
  timed as plain paths in shift mode, took hold buffers both ways.

Changes
-------

- The gated trees are built first, and the trees above them then count their
  delay (``flow/dmp_top/clock.tcl``). The registers hang on the taps, and the
  partitions' clock pins and the SRAM write ports two trunk buffers above them.
  The trunk's wires are four times the default width and spacing.
- The divider hangs on the fourth trunk buffer, with two buffers of its own
  near it. Deeper nodes lie further west, so the way to the divider grows no
  longer below the fourth.
- The partition takes the payload's hold against 25 ps (data) and 30 ps (byte
  count) before its own mean register, so the payload's hold buffers sit in the
  partition, on the byte count's short paths only (see the specification,
  section Partition port budgets).
- In shift mode the tx_clk muxes take scan_clk from the scan trunk's taps
  directly, and cfg_clk's mux four buffers down. The functional outputs' hold
  bound is eased in shift mode, since nothing captures them while the chains
  shift; a first try wrote that as a negative minimum delay, which tightens it,
  and the top took 18,000 hold buffers.
- Hold repair keeps 3 ps in hand instead of 5, and clock-stage setup repair
  20 ps instead of 10.

Two faults of the flow came to light on the way. A stage's stamp held its inputs
only, and the placement stage wrote its timing views under the same names as
the routed ones, so a placement run with unchanged results left the top reading
placed views of the partition (its clock pin at 361 fF) without any stage
running again. The placed views now go to ``views/placed``, and a stamp also
holds each output's sha256. The top's GDS stage now follows the partition's, so
the merged GDS can no longer hold an older partition.

Results
-------

Figures are the flow's own final reports at SS and FF in both modes, and flat
timing of both levels' final netlists and parasitics.

=============================  =======================  ==========================
Figure                         first route              this state (``b8b5801``)
=============================  =======================  ==========================
core_clk setup, SS             -26.9 ps (125)           -5.2 ps (13)
core_clk hold, SS / FF         +33.4 / +2.1 ps          +42.3 / +4.9 ps
shift hold, SS / FF            +26.5 / -1.3 ps          +30.4 / +9.7 ps
cfg_clk setup, SS              not reported             +76.1 ps
Hold buffers                   13.4% of cell area       5.99% of 6,583 um2 (4,901 cells)
Flat setup, SS                 -13.3 ps (22)            -0.4 ps (1)
Flat hold, SS / TT / FF        -2.1 / -13.6 / -20.7 ps  +40.4 / +6.8 / -14.6 ps (525)
Flat shift hold, TT / FF       -11.0 / -18.7 ps         +7.6 / -16.9 ps (629)
core_clk, latest register      699.7 ps                 617.7 ps (640)
core_clk, top share            415.9 ps                 419.7 ps (380)
core_clk, partition share      157.2 ps                 154.3 ps (240)
Skew across levels, registers  not measured apart       101.7 ps (120)
Skew with SRAM ports, FF       not measured apart       169.3 ps (120)
Global route overflow          100 gcell edges          143 gcell edges
Router DRC                     0                        0
=============================  =======================  ==========================

The ECO stage swapped 803 cells from RVT to LVT on the routed database and took
its setup at SS from -25.6 ps on 26 endpoints to -22.7 ps on three (its own
extraction, before fill); after fill and the final extraction the top misses
by 5.2 ps on 13 byte-count inputs of ``u_port5``::

  -5.2 Startpoint: pld5_bytes[6] (input port clocked by core_clk)
       Endpoint: u_port5 (rising edge-triggered flip-flop clocked by core_clk)

Flat timing (``build/flat/*_paths.rpt``) finds the same payload data failing
hold at FF, inside ``u_port3``, where the partition's timing view gives about
15 ps more hold credit than its flat netlist::

  -14.65 pld3_data[67] -> u_port3/u_gearbox.data_q[67]   (func, FF)
  -16.94 pld3_data[67] -> u_port3/u_gearbox.data_q[67]   (shift, FF)

and its one setup miss is 0.4 ps.

Not checked
-----------

- The payload's budgets against the partition's timing view and against flat
  timing disagree by about 15 ps in hold and the other way in setup: the top
  alone passes hold and misses the byte count's setup by 5.2 ps, while flat
  timing passes that setup and misses the payload's hold at FF. The partition's
  hold budget for the payload data would need about 20 ps more, at a cost in
  setup that only flat timing would accept.
- The top's share of the core_clk insertion is 419.7 ps against 380 ps. The
  whole, 617.7 ps, is under its 640 ps.
- The SRAM write clocks lead the earliest register by 94 ps at FF, so the skew
  with the SRAM ports is 169.3 ps there, against 120 ps.
- The partitions' clock branches were not tried with the partition's clock pin
  on its south edge, which would shorten each branch by about 45 um.
