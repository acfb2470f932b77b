dmp_top: shift-mode payload, test-control slew, supply mesh and SLVT swaps
==========================================================================

These runs took both levels from the state of ``dmp_top_clock`` (layout of
``b8b5801``) to the state of commit ``a8ded5e``, which the whole sign-off runs in
``signoff_dmp_port`` and ``signoff_dmp_top`` judge. Each ran ``make ci-flow`` on 8
threads, and each idea was judged by ``signoff run ... --only slack,electrical``
or ``--only power,ir`` with its own ``--out`` on the rebuilt layout, before any
whole run.

.. image:: ../doc/images/dmp_top_final_a8ded5e.png
   :width: 100%

The routed top, drawn from its final DEF by the flow's picture step
(``flow/lib/picture.tcl``, 3,000 pixels wide, scaled to 1,200).

What the earlier runs left, and why
-----------------------------------

- The partition's one sign-off miss (hold, shift mode, FF, -1.5 ps on
  ``pld_data[355]``) was on a path that captures nothing: in shift mode
  scan_en holds every scan flop on its scan input and every clock gate open.
  The flow picks the port budgets' reference register over both corners at
  once, and sign-off at each corner alone, which alone accounts for 1.5 ps of
  the gap on that path at FF (``u_ecc_enc.wr_data[66]`` at 99.5 ps against
  ``u_wr_pack.kind_blocks[40]`` at 98.0 ps, both in the flow's timing).
- The slew miss on ``net9465`` (523 ps against 320 ps) is on the test-mode tree.
  Case analysis holds test_mode and scan_en constant in both modes, so the
  flow's timer gave those nets no transition and no repair saw them; with the
  case analysis lifted, the flow's own timer read 454 ps on the same pin. The
  driver, a BUFx8 at placement, had been sized down to BUFx2 at the clock tree
  stage, and its wire runs 305 um from the north band to the strip.
- The drop at the bumps (4.10% on VDD) was inside the partitions midway between
  two bump rows. The mesh above them is no thicker than M6 (about 0.4 ohm a
  square), with M8 at 21.6 um and M9 at 43.2 um per rail.
- The routed ECO's threshold swaps, held to LVT, ended worse than they began
  and were taken back, so the register bus and the rate buffers' fill counts
  kept setup misses of up to 9 ps at sign-off.

Changes
-------

- Both levels' shift SDCs make the payload's paths false. The exception inside
  scan_clk rests on ``scripts/shift_capture.tcl``: it walks each level's final
  netlist from the payload ports through combinational cells and fails on any
  endpoint but a scan flop's data input or a clock gate's enable whose scan
  enable follows scan_en (at the top, the partitions' payload pins, which the
  partition's walk covers). ``make check-shift-capture`` runs it in CI on both
  levels and sees it fail on two bad inputs. On the partition it found 519
  ports, 2,892 cells, 579 flop data inputs and one clock gate enable on the
  layout of ``a8ded5e``.
- ``flow/lib/case_slew.tcl`` lifts the case analysis on the test controls for a
  repair_design pass at the clock tree stage and, on the global routes, makes
  each buffer or inverter that drives a pin over its slew limit a BUFx6f or
  INVx4 (five of them at the top).
- The top's M9 straps run at 21.6 um per rail with bumps on every other strap,
  43.2 um apart as before, and its M8 straps at 10.8 um and 1.8 um wide
  (``flow/dmp_top/floorplan.tcl``, ``flow/lib/power_sources.tcl``).
- The top's routed ECO may swap late cells to SLVT (``eco_fast_flavours``):
  1,492 swaps, 314 of them taken back for their pin shapes.

Results
-------

Sign-off figures are from ``--only`` runs on each layout; flow figures from the
flow's final reports; flat figures from ``make check-flat-timing``.

================================  ==========================  ==========================
Figure                            before (``b8b5801``)        this state (``a8ded5e``)
================================  ==========================  ==========================
Partition hold, sign-off          -1.5 ps (shift FF)          +5.6 ps
Partition setup, sign-off         +47.4 ps                    +49.5 ps
Partition hold buffers            4.20%                       4.25% of cell area
Top setup, sign-off, SS           -20.5 ps (441 endpoints)    -13.3 ps (58, all payload)
Top hold, sign-off                +4.1 ps                     +8.6 ps
Top slew, sign-off                15 pins over, 523 ps        within the limits
Top drop, sign-off, VDD / VSS     4.10% / 3.69%               2.65% / within 2.5%
Top setup, flow, SS               -5.2 ps (13)                -15.8 ps (87)
Top hold buffers                  5.99%                       6.88% of cell area
Top SLVT share                    1.5%                        2.5% of cells
Flat setup, SS                    -0.4 ps (1)                 +11.4 ps
Flat hold, FF                     -14.6 ps                    -9.5 ps (224)
core_clk latest register, flat    617.7 ps                    605.7 ps (640)
core_clk top share, flat          419.7 ps                    414.0 ps (380)
Skew across levels, registers     101.7 ps                    86.2 ps (120)
Skew with SRAM ports at FF        169.3 ps                    168.9 ps (120)
Global route overflow             143 gcell edges             159 gcell edges
Router DRC                        0                           0
================================  ==========================  ==========================

The payload's flat hold miss is on ``pld3_data[2]`` into
``u_port3/u_gearbox.data_q[2]`` (-9.5 ps) and on ``pld3_bytes[6]`` into the
byte copies (-6.9 ps).

Tried and not taken
-------------------

- A partition hold margin of 18 ps in place of 12 passed the partition's hold
  at sign-off (+2.7 ps) but took its hold buffers to 6.3% of cell area, and the
  extra buffers sat on the payload paths: the top's flow then missed setup by
  27 ps. The shift-mode false path took its place.
- Payload hold budgets of -15 ps (data) and -20 ps (byte count) in place of
  -25 and -30 ps, with the SLVT swaps, took the top's sign-off setup to
  -7.4 ps on 9 endpoints (hold +5.8 ps; partition slack passed at +41.0 and
  +7.8 ps, with 4.0% hold buffers). It was not taken, because the partition's
  whole run would have had to be made again; and flat timing already misses
  the payload's hold at FF by 9.5 ps with the wider budgets.

- M8 and M9 straps 1.9 um wide in place of 1.8 and 1.6 um (the deck's limit is
  2 um) took the drop to 2.55% on VDD, still over 2.5%, at the same place
  (17.8 mV at ``u_port4``, x 518 um, y 96 um), and sign-off's setup to
  -10.6 ps on 33 payload endpoints (``--only power,ir`` and ``--only
  slack,electrical``). It came too late for a second whole run of the top and
  was not taken. The worst point lies midway between two bump rows 50 um apart,
  so rows closer than the integration notes' 50 um, not wider straps, are the
  next step there.

Not checked
-----------

- The payload's window. Sign-off times the partitions by their Liberty views
  and misses setup on the payload by 13.3 ps; flat timing of both netlists
  meets that setup (+11.4 ps) and misses the payload's hold at FF by 9.5 ps.
  The views are thus about 25 ps off in both directions. The views are
  written with no transition at the partition's clock pin, where the top's
  branch gives about 53 ps at SS, which would make the partition's own tree
  late in flat timing and early in the view by about that much; that cause is
  not proved. Either way the payload's window between setup at SS and hold at
  FF is a few ps short in flat terms.
- The top's share of core_clk insertion (414.0 ps against 380 ps) and the skew
  with the SRAM ports at FF (168.9 ps against 120 ps) are unchanged in kind.
- The drop was judged with the partitions' 40 mW each from the partition's
  whole run and the SRAMs at 2 mW each; the flow's own analysis leaves the
  partitions out.
