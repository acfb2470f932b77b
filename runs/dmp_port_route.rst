dmp_port: scan chains, clock tree, routing and sign-off
=======================================================

The port partition ``dmp_port`` was taken from its placement to a routed, filled
and extracted layout with its GDS, LEF abstract and timing views at SS, TT and
FF. The stages ran as ``make final-port gds-port views-port final-picture-port``
and then ``make scan-test-port``, 8 threads each, in about five minutes in all.
The synthesized netlist had 10,758 flops (7,890 on ``core_clk``, 2,868 on
``tx_clk``) and the die is the floorplan's 99.36 by 103.68 um.

.. image:: ../doc/images/dmp_port_final_first_route.png
   :width: 400

Flow
----

=====================  ==================================================================
Stage                  What it does
=====================  ==================================================================
Placement              Global placement, then the scan stitch by location, the
                       constraints read again, design repair and detailed placement.
Clock tree             SLVT buffers only, clock wires priced on M5, skew bounded at
                       60 ps. Then both modes at SS and FF, the constraints read again
                       after ``::clock_tree_built``, setup and hold repair (hold margin
                       6 ps, setup margin 5 ps) and detailed placement.
Routing                Global route with 20% of each layer's tracks held back, repair on
                       the global routes, incremental global route, detailed route.
Finish                 Fillers in all three threshold flavours, the database, DEF,
                       netlist and abstract, then extraction with the platform's rules
                       into one SPEF for every corner.
GDS, views             KLayout streams the DEF with the kit's cell layouts as instances.
                       Each corner's view is written in a session of its own, from the
                       SDC without driving cells and with the routed parasitics.
=====================  ==================================================================

Scan chains
-----------

The 16 chains run from ``scan_in[k]`` to ``scan_out[k]``. The flops are taken tree
by tree from the lowest mean height up, each tree sorted by height, and the list
is cut into 16 equal pieces. Within a chain each tree's flops are ordered in lanes
of about 2 um, west to east and back, so that every chain starts and ends at the
west edge where its pins are. Chains 0 to 3 hold only ``tx_clk`` flops, chains 5
to 15 only ``core_clk`` flops, and chain 4 holds the top of the ``tx_clk`` tree
followed by the bottom of the ``core_clk`` tree.

A lockup latch (``DLLx1_ASAP7_75t_R``, on the launching flop's clock net) stands
at the one change of tree and at the end of every chain, 17 in all, named
``scan_lockup_<chain>_<n>``. Each ``scan_in`` has its own input buffer and a
hold buffer ``hold_scan_in_<chain>`` ahead of the chain's first flop, and
``scan_en`` reaches its 10,779 pins (flops and clock gates) through 562 buffered
nets of at most 45 loads.

=======  =======  ==================  ===================================================
Chain    Flops    Trees               Lockup latches
=======  =======  ==================  ===================================================
0-3      672-673  tx_clk              one at the end
4        672      tx_clk, core_clk    ``scan_lockup_4_0`` (tx_clk to core_clk), one at the end
5-15     672-673  core_clk            one at the end
=======  =======  ==================  ===================================================

The chain report is ``build/dmp_port/reports/scan_chains.rpt``. The shift
simulation (``tests/scan/scan_shift.py``) runs the final netlist in shift mode
with ``scan_clk`` on both clock ports, shifts 64 random bits beyond each chain's
length and expects each bit at ``scan_out`` after exactly that many edges,
inverted once per flop. It gave::

    PASS  chain 0: 672 flops, 65 bits compared, 0 wrong
    ...
    PASS  chain 15: 673 flops, 64 bits compared, 0 wrong
    16 passed, 0 failed

With ``SCAN_TEST_ARGS=--break-chain=5``, a copy of the netlist whose last flop of
chain 5 takes its scan input from the chain's head, it fails as it should::

    chain 5: scan input of u_ecc_enc.coded_blocks[8]$_DFF_P_ moved to the chain's head
    FAIL  chain 5: 673 flops, 64 bits compared, 24 wrong
    15 passed, 1 failed

The kit's Verilog models cover RVT alone and read delayed copies of their inputs
that exist only with timing checks, so the simulation builds its own models at
run time from the Liberty functions, with flops and latches written by hand.

Decisions
---------

**Scan outputs timed on core_clk.** After the first stitch the placement report
read core_clk at -1193 ps, 31 endpoints failing::

    Startpoint: scan_lockup_2_0 (negative level-sensitive latch clocked by tx_clk)
    Endpoint: scan_out[2] (output port clocked by core_clk)
    ...
    -1193.2   slack (VIOLATED)

The constraints had been read before the chains existed, so their exceptions for
the chains' ends matched nothing. The placement now reads them again right after
the stitch, and core_clk came back to +1.1 ps at that placement.

**Congestion at global route.** With a placement density of 0.80 the first
global route left 9 gcell edges over the adjusted capacity (all with free
tracks), and 4 after the repair's incremental route. We placed again at 0.72 and
compared at global route; the lower density was kept.

===========================  ==================  ==================
At global route, repaired    density 0.80        density 0.72
===========================  ==================  ==================
Edges over capacity, first   9                   2
Edges over capacity, final   4                   0
core_clk setup, func_SS      +16.3 ps            +18.8 ps
Hold buffers                 1,340 (1.43%)       1,064 (1.13%)
===========================  ==================  ==================

Holding back 25% of the tracks, which we tried first, left 932 tracks over on
920 edges at the first route. Detailed routing was clean in every case, in six or
seven iterations.

**Smaller fixes.** SLVT cells are ``dont_use`` for the logic, so the tree builder
refused its own list (LPN-0130). The clock script frees the four SLVT buffers for
the tree alone and bars them again after it. Filler placement stopped with
DPL-0050 (no filler for SLVT rows), so fillers of all three flavours go in.

**Chain heads at FF in shift mode.** The first whole sign-off run failed one
hold check by 0.08 ps::

    fail hold/shift/FF: -8e-05 ns (at least 0), scan_in[2] to u_rate_adapt.cli_data[2]$_SDFF_PP1_/SI

The chain heads are timed from ``scan_in`` with no input delay against the mean
arrival of ``scan_clk``, that is from a reference register that the SDC picks.
Our session loads SS and FF together and its reference register sat at 93.8 ps
at FF, while sign-off loads FF alone and picked one at 88.9 ps, so the head read
4.7 ps worse there than in the flow (4.6 ps). A post-route repair with the 6 ps
margin (``repair_routed_timing``) lifted it to 10.6 ps but added 617 hold
buffers, although only the 16 heads were under 6 ps. We kept a hold buffer at
each chain head instead, inserted with the stitch, and the heads now read
+12.0 ps at FF in the flow. In the top these inputs come from the previous
partition's lockup latch, which gives them half a cycle.

The two stitches differ by 32 cells, and the tree builder then made a tree of
228 buffers with 13.7 ps of skew for ``core_clk`` in place of 378 buffers and
6.1 ps. Hold repair answered with 1,544 buffers in place of 1,064 (1.63% of cell
area against 1.13%), and setup at SS rose from +29.2 to +36.1 ps.

Results
-------

Timing is from the flow's own session, both modes at SS and FF, with 5% OCV. The
final column reads the extracted SPEF. All figures are of the final build, with
the chain-head hold buffers.

==========================  =========  =========  ==========  =========
Figure                      Placement  Tree       Global      Final
                                       repaired   route       extracted
==========================  =========  =========  ==========  =========
core_clk setup WNS, SS      +23.2      +22.6      +20.2       +36.1
tx_clk setup WNS, SS        +233.6     +352.3     +326.7      +333.8
core_clk hold WNS, FF       n/a        +7.3       +7.9        +6.1
tx_clk hold WNS, FF         n/a        +14.3      +14.7       +14.0
scan_clk hold WNS, FF       n/a        +6.1       +7.5        +6.1
TNS, every scene            0          0          0           0
Cells                       44,291     45,470     46,121      46,121
Cell area (um2)             7,259      7,392      7,466       7,466
Hold buffers (share)        0          935        1,544       1,544 (1.63%)
Router violations           n/a        n/a        n/a         0
==========================  =========  =========  ==========  =========

The first global route left 4 gcell edges one track over the adjusted capacity,
all with free tracks, and the route after the repair none. The worst setup path
at SS runs from ``u_transcode.xc_blocks[76]`` to
``u_wr_pack.kind_deletable_total[2]`` with +36.1 ps. The clock tree of
``core_clk`` has 7,902 sinks and 228 buffers, 175 to 189 ps of insertion and
14 ps of skew by the tree builder; ``tx_clk`` has 2,873 sinks, 137 buffers, 133
to 139 ps and 6 ps. Both are inside the 240 ps and 60 ps of the partition. SLVT
cells are 0.8% of cells, all of them in the trees. Utilization is 76.1% of the
core with taps (62.0% at the floorplan).

Sign-off
--------

Both whole runs (``signoff run signoff/dmp_port.toml -j 8``, 49 minutes each) ran
on a copy of the tree with a build folder of its own, because runs of the other
levels re-synthesized the partition in the shared build folder while we worked.
Their results were copied into ``build/dmp_port`` and ``build/signoff/dmp_port``.

The first run, on the build before the chain-head buffers, failed ``slack`` on
the chain head described above. The second run, on the final build, passed 23
checks: lock, design, bench, coverage, gatesim, size, equiv, rtl, structure,
placement, grid, routing, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc and exceptions.

=========================  ===========  ===========
Figure                     First run    Final run
=========================  ===========  ===========
Setup slack (func, SS)     +37.9 ps     +43.6 ps
Hold slack, worst          -0.08 ps     +3.5 ps
Hold slack (func, FF)      +10.9 ps     +9.4 ps
IR drop                    0.36%        0.38% (limit 0.5%)
Power                      38.4 mW      38.3 mW
Router and DRC markers     0            0
=========================  ===========  ===========

The worst hold check of the final run is ``pld_data[191]`` to
``u_gearbox.data_q[191]`` in shift mode at FF, a port path with the 20 ps input
budget. The mean clock arrival at SS is 167.5 ps for ``core_clk`` and 128.4 ps
for ``tx_clk``, with 49 ps of skew and 33 ps of clock slew. It failed four
checks:

==============  ==========================================================  ==================
Check           Line of the report                                          Cause
==============  ==========================================================  ==================
crossings       4 crossings with no [[crossing]] entry: scan_lockup_0_0     configuration
                (tx_clk) to scan_out[0] (core_clk) and 3 more
constrained     crossings/func: core_clk to tx_clk: no bound on the paths   constraints
                to u_ecc_dec.read_word[4]$_DFF_P_/SI and 3 more
mutants         73.333 % (at least 85), 22 of 30 caught                     bench
record          runs/signoff.csv has no row for dmp_port                    record
==============  ==========================================================  ==================

The crossings are the ends of chains 0 to 3, whose last lockup latch is on
``tx_clk`` while the functional SDC times ``scan_out`` on ``core_clk``. The
unbounded paths ran from ``scan_in`` to the heads of the ``tx_clk`` chains, which
``set_false_path -from [get_ports scan_in*]`` took out of every bound. The
configuration and the constraints have since gained a ``[[crossing]]`` entry for
the scan outputs and a 2 ns bound on the scan inputs. With them, a run of
crossings, constrained, slack, exceptions, clocks and sdc on the same layout
passed all six with the same slack, which leaves mutants and the record row.

Open
----

The scan shift simulation is zero-delay, so it shows the chains' order and
inversions but not their timing, which sign-off's shift mode covers. Flat timing
with the top, and the partition's views against the routed layout, were not run
here. A whole sign-off run with the new configuration and constraints was not
made; only the six checks named above were run again.
