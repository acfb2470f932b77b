Payload window at the top-to-partition boundary
===============================================

.. image:: ../doc/images/dmp_top_final.png
   :width: 100%

The top after this round's ECO (routed DEF drawn by ``flow/lib/picture.tcl``
at 3,000 pixels, scaled to 1,200).

The whole top run at a8ded5e missed setup at SS by 13.3 ps on 58 payload
endpoints (``pld7_bytes[6]`` worst), timed through the partitions' views, while
flat timing of both netlists met that setup (+11.4 ps) and missed hold at FF by
9.5 ps (``pld3_data[2]`` into ``u_port3/u_gearbox.data_q[2]``). The two disagreed
by about 25 ps in both directions. This record finds the cause of the
disagreement and of the setup miss, on the routed layouts of a8ded5e.

Paths were timed with ``scripts/payload_paths.tcl`` (the router's timer, one
corner a session), flat from both netlists with their SPEF, and through the
partition's Liberty view of the corner with the top's SPEF. It writes the worst
setup and hold path of ``pldN_data`` and ``pldN_bytes`` at ports 0, 3 and 7 with
the clock paths expanded.

Views against flat timing
-------------------------

Each session resolves ``at_mean_arrival core_clk`` for the payload budget on
its own. Through the views, the partitions are macros and only the top's
registers count, so the reference is a top register near their mean. Flat, the
67,626 registers of the eight partitions count too, and their mean arrival is
earlier.

.. list-table:: Reference register of the payload budget (ps, early:late)
   :header-rows: 1

   * - Corner
     - Flat session
     - View session
   * - SS
     - ``u_port4/u_gearbox.history[16]``, 503.0:582.8
     - ``u_rbuf0.u_rd_gray_sync.stage1[4]``, 544.5:627.4
   * - FF
     - ``u_port4/u_transcode.g_decode[1].blocks_q[245]``, 355.9:410.6
     - ``u_csr0.u_ded_count.count[7]``, 385.5:443.5

The flat inputs thus started 43 ps earlier at SS and 31 ps earlier at FF. With
the reference pinned to the register that the top's sign-off picked at each
corner (``u_csr0.east_req_data[8]`` at SS, ``u_regs.resp_hold[26]`` at FF, from
its effective SDC), views and flat timing agree within 0.3 ps:

.. list-table:: Worst slack per bus with the same reference register (ps)
   :header-rows: 1

   * - Bus
     - Setup SS, view
     - Setup SS, flat
     - Hold FF, view
     - Hold FF, flat
   * - ``pld0_data``
     - -0.7
     - -0.9
     - 45.4
     - 45.4
   * - ``pld0_bytes``
     - 8.9
     - 8.7
     - 43.9
     - 44.0
   * - ``pld3_data``
     - 18.9
     - 18.7
     - 22.8
     - 23.0
   * - ``pld3_bytes``
     - 25.9
     - 25.6
     - 25.4
     - 25.6
   * - ``pld7_data``
     - -5.3
     - -5.6
     - 39.5
     - 39.7
   * - ``pld7_bytes``
     - -16.4
     - -16.7
     - 43.0
     - 43.2

The views are written one corner a session from an SDC without driving cells
(``flow/lib/final_views.tcl``), and their check tables are indexed by the
transition at the partition's clock pin and at the input, so the 44 to 53 ps
that the top gives there is looked up, not assumed. The views were not the
cause, and their error on these paths is under 0.5 ps. The flat check now reads
the top's stand-alone SDC (``make sdc-top``), whose budgets name one reference
register per clock, picked as the helper does but over SS, TT and FF together,
from the top's own registers as sign-off sees them. In functional mode that
moves slack by at most 1.0 ps against sign-off's pick at each corner
(``runs/handoff.rst``), so both judge one budget.

The setup miss
--------------

Worst setup at SS through the view, ``pld7_bytes[6]``, with the session's own
reference:

.. list-table:: (ps)
   :header-rows: 1

   * - Part
     - Time
   * - reference register's clock, late (``u_rbuf0``, west end)
     - 627.4
   * - input delay
     - 260.0
   * - port and wire
     - 1.6
   * - delay cell ``HB2xp67`` in the input buffer's place
     - 57.7
   * - capture clock at ``u_port7/core_clk``, early
     - 378.5 (after the 678.0 edge)
   * - common path credit
     - 0.0
   * - uncertainty
     - 20.0
   * - view setup time (the partition's path and tree)
     - 101.2
   * - slack
     - -11.3

The 5% derate costs about 30 ps on the late launch branch (627 ps) and 20 ps on
the early capture branch (379 ps). The two share the trunk up to
``core_clk_trunk_4`` (233 ps late, 202 ps early), but the timer gives no common
path credit to an input delay counted from a reference pin, so none of the
30 ps on the shared part comes back. The reference register sits at the west
end and port 7 is 800 um east, where only the trunk is common.

The worst hold at FF, ``pld3_data[2]`` (+22.8 ps through the view with the
sign-off's reference), has only a ``BUFx2`` on its input: the reference's early
clock 388.4, the input 11.7, against ``u_port3/core_clk`` at 327.6 late, 8 ps
of uncertainty and a view hold time of 41.7. The payload's hold at FF thus
needs no delay cell anywhere.

The delay cell came from hold repair on the global routes. There, before the
clock nets are routed, the clock latencies read about 20% long (the reference
register at 771.8 ps at SS against 627.4 ps after extraction), and the
repair found 525 hold misses at FF on the payload (-21.7 ps) that the extracted
layout does not have. It put delay cells on 1,000 or so of the 4,152 payload
inputs. The routed ECO stage then read the extracted parasitics straight from
the extractor, which left the clock trunks on their estimate (the reference at
588.9 ps against 631.8 ps), and saw the payload nearly met (-1.7 ps).

Fix
---

- The routed ECO stage (``flow/lib/route_eco.tcl``) writes and reads back its
  SPEF, so that it times the layout as the final stage and sign-off do (the
  payload's worst setup then read -15.8 ps, as at the final stage).
- The partitions' clock pins spread over 39 ps at SS (372.2 to 411.1 ps, from
  the trunk's wires to the channels). Each early pin's buffer takes a slower
  threshold flavour of ``BUFx16f``, whose pins are drawn alike, where that
  brings it nearer the latest pin: 397.3 to 417.2 ps after. This helped most,
  since the payload into port 5 missed for its early clock alone.
- On each payload input that then misses 10 ps of setup at SS (416 of 4,152),
  each delay cell on the way to the partition becomes a plain buffer of the
  same width in place, or of the next width where the site beside it is
  free, as long as hold at FF keeps 10 ps and the wiring stays whole: 291
  swaps, of which extraction found 2 open and put them back.
- A delay cell on a path still under 3 ps of setup takes the SLVT flavour of
  the same cell where hold through it keeps 10 ps in both modes at FF (the
  register bus from cfg_clk to core_clk, and one payload input whose cells
  had no room to widen).

All three are steps of the routed ECO stage (``flow/lib/port_eco.tcl``,
settings in ``flow/dmp_top/eco.tcl``); no wire moves.

Attempts that failed on the way: swapping a narrow delay cell for a wider
buffer where the wiring check passed left three nets open, which extraction
found (RCX-0570), and one wider cell touched another net's wire (RCX-0572).
The stage now extracts after the swaps and puts back the cells on any net that
extraction names.

Result
------

On the rebuilt top (same RTL, partition and views; the top rerouted from its
clock tree stage with the same settings):

.. list-table:: (ps)
   :header-rows: 1

   * - Figure
     - Before (a8ded5e)
     - After
   * - sign-off setup, func SS (``--only slack,electrical``)
     - -13.3 (58 endpoints)
     - +4.1
   * - sign-off hold, worst mode and corner
     - +8.6
     - +8.6
   * - flow setup, func SS, final stage
     - -15.8 (87)
     - +1.6
   * - flat setup, func SS (stand-alone SDC)
     - +11.4 (own reference)
     - met (0 failing)
   * - flat hold, func FF
     - -9.5 (224, own reference)
     - +12.7
   * - flat hold, shift FF
     - +8.5
     - +8.5
   * - hold buffers of the top
     - 6.88%
     - 6.90%
   * - router violations at the final stage
     - 0
     - 0

Flat timing ran all modes and corners (``make check-flat-timing``: 100
passed, 0 failed). The partition's own sign-off run (8bd5057) stands, since the
partition did not change.

Left as they were: the partition, its budgets (340 ps, -25 and -30 ps) and its
views, the top's budgets (260 ps, 0 ps), the clock gate on the payload
register, whose enable from ``pld_bytes`` is not among the worst paths (setup
at its ENA pin has 167 ps or more at FF and is not near the worst at SS), and
the fan-out of ``pld_bytes`` inside the partition.
