=================
Integration notes
=================

Pollux-DMP is delivered as one hard block, ``dmp_top``, which holds the eight
port partitions ``u_port0`` to ``u_port7`` and the 72 rate-buffer SRAMs. It sits
between the OTN deframer to the north and the client PCS to the south, with its
register port and clocking at the west end. This note lists what the chip must
provide and what it gets, and where the hand-off views are built.

Outline and pins
----------------

The block is 895.10 um wide and 153.36 um tall (5.8:1). The partitions stand in
a row along the north edge, so each port's pins sit above and below its own
partition.

=====  ==========================================================  ==========
Edge   Pins                                                        Layers
=====  ==========================================================  ==========
North  ``pld<n>_data``, ``pld<n>_bytes``, above partition n         M3, M5
South  ``cli<n>_data``, ``cli<n>_valid``, ``tx_clk_<n>``, under      M3, M5
       partition n
West   ``core_clk``, ``scan_clk``, ``rst_n``, ``test_mode``,        M4
       ``scan_en``, ``scan_in``, ``scan_out``, ``s_axi_*``,
       ``irq``, ``cfg_phase``
=====  ==========================================================  ==========

Signals route up to M7. M8 and M9 carry the supply mesh, so the chip's own
routing may cross the block on M8 and above only where it leaves the mesh
straps free.

Power
-----

VDD and VSS enter on the M9 straps, which run north to south 21.6 um apart for
each rail, 1.6 um wide, with the VSS strap 3.6 um west of its VDD strap. The
block requires bumps in a staggered grid on each rail. VDD bumps stand on every
other VDD strap (43.2 um apart) in rows 50 um apart about the middle of the
core, at y = 26.7, 76.7 and 126.7 um, and in rows midway between those
(y = 51.7 and 101.7 um) on the VDD straps in between. So each rail has a bump
at the corners and at the centre of every 43.2 by 50 um cell, and the nearest
bump of the same rail is 33 um away. The VSS grid is the same, moved 21.6 um
along the row, so that along each row the pads alternate VDD and VSS 18 and
25.2 um apart. Each pad covers 16 um of its strap. The sign-off configuration
of the top names four points along each pad as the supply sources, and the
flow's power step writes that list (``signoff/dmp_top_power_sources.toml``,
412 VDD and 408 VSS points).

The bumps are staggered because the drop at the worst point, a partition's
supply pins, comes mostly from the spreading along M9 between bump rows and
from the partition's own pins: bumps in aligned rows 50 um apart left 18.5 mV
on VDD. The staggered grid gives 14.7 mV on VDD and 13.4 mV on VSS in the
sign-off of the present layout, whose power analysis reads 502.0 mW at TT.
Whether the chip's bump rules allow pads 18 um apart is for the chip team to
confirm.
The straps between the bumped ones, and M8 straps 1.8 um wide every 10.8 um,
spread the current over the partitions.

The static drop is budgeted at 3% of 0.63 V per rail, 18.9 mV, and split into
15.8 mV in the top and 3.2 mV in the partition, because the two drops add at
the partition's pins. In the sign-off of the present layouts, the top's
14.73 mV and the partition's 2.30 mV make 17.03 mV on VDD (2.70% of 0.63 V),
and 13.40 and 1.92 mV make 15.32 mV on VSS (2.43%), which leaves 1.9 mV.
Sign-off analyses the drop at the typical corner and states it as a share of
that corner's 0.7 V, so its percentages are not shares of the budget.
Each SRAM is counted at 2 mW, and the nine SRAMs under each partition make
about 4 W/mm2 in the south strip, which is why the strip has its own M5 and M6
straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Insertion delay in the block
   * - core_clk
     - pin ``core_clk``, west
     - 677.97 ps
     - at most 640 ps, shared between the top and the partition as the
       specification's clock structure gives
   * - cfg_clk
     - core_clk divided by two inside the block
     - 1355.93 ps
     - at most 760 ps
   * - tx_clk_n
     - pin ``tx_clk_<n>``, south
     - 1279.87 ps
     - at most 640 ps
   * - scan_clk
     - pin ``scan_clk``, west
     - 4000 ps
     - shift mode only

The tx clocks come from the clients' SerDes PLLs and are asynchronous to
core_clk and to each other. A tx clock may start after ``rst_n`` is released;
that port then holds its write side in flush and counts no events until its
clock runs. The chip's clock tree should balance core_clk to the block's pin
against the block's internal insertion delay, which the Liberty view carries.

Insertion delay at the clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the clock arrival at the registers, counted from the block's
clock pin, as the flat timing of both routed netlists reports it
(``make check-flat-timing``, clock report in ``build/flat/func_<corner>.log``)
for the layout that the hand-off manifest names. Each register's arrival is
taken midway between its early and late arrival, so the 5% derate is left out.
cfg_clk counts from the ``core_clk`` pin through the divider.

==============  ======================  ===========  =============  =============  =============
Pin             Sinks                   Count        SS (ps)        TT (ps)        FF (ps)
==============  ======================  ===========  =============  =============  =============
``core_clk``    core_clk registers      67,626       544.9 - 605.5  434.1 - 490.2  372.2 - 430.3
``core_clk``    SRAM write ports        72           from 377.1     from 301.3     from 261.6
``core_clk``    cfg_clk registers       186          629.6 - 632.9  482.1 - 485.3  402.4 - 405.9
``tx_clk_<n>``  tx_clk_n registers      2,994 each   139.6 - 239.1  100.2 - 175.0  79.5 - 140.4
==============  ======================  ===========  =============  =============  =============

core_clk reaches its latest register at 605.5 ps at SS, within its 640 ps.
The SRAM write ports are clocked early on purpose, to give the partitions'
write data its hold at FF, and the partitions' SRAM-port budgets are derived
from their designed lead (specification, section Clock structure). The tx
figures span all eight ports, which differ by less than 9 ps.

The port budgets count from the mean arrival at the top's own registers, which
is what the chip's tree should balance against. For core_clk it is 585.6,
473.0 and 414.1 ps at SS, TT and FF, for cfg_clk 631.4, 484.0 and 404.6 ps,
and for the eight tx clocks between 202.3 and 231.7 ps at SS (148.7 to 169.2
at TT, 120.0 to 135.4 at FF). These means come from the resolution of the
hand-off SDC (``build/dmp_top/sdc/resolve.log``), described below.

Register port
-------------

The AXI4-Lite slave runs on the block's own cfg_clk. The master must run on a
clock derived from the same core_clk at half its rate, and it finds the phase
from ``cfg_phase``, which toggles on every cfg_clk edge after reset (the
interface document gives the rule). cfg_clk can come back on either core_clk
edge after a reset, so the master must find the phase again after every
reset. The ready and valid outputs and ``irq`` are
low from the moment ``rst_n`` falls until the core_clk domain behind the
register bus has left reset.

Port budgets
------------

==========================  ===========  ======================================
Ports                       Clock        Budget outside the block
==========================  ===========  ======================================
``pld<n>_*``                core_clk     input 260 ps
``cli<n>_*``                tx_clk_n     output 500 ps
``s_axi_*``                 cfg_clk      680 ps in and out
``irq``                     cfg_clk      output 680 ps
``cfg_phase``               cfg_clk      route 280 ps to a core_clk register
``rst_n``                   none         asynchronous, held low for at least
                                         four cfg_clk cycles
==========================  ===========  ======================================

Budgets count from the mean clock arrival at the top's own registers, so the
chip's constraints for these paths are the block's SDC delays as written. The
partitions' registers do not count, since the top sees the partitions through
their views.

``cfg_phase`` must reach the master's core_clk register within one core_clk
period (677.97 ps) of our cfg_clk edge, less that register's setup, or the
master takes the wrong core edge for cfg_clk. The block takes 320 ps of the
period, which its own SDC writes as an output delay of 1,035.93 ps on cfg_clk,
and the chip's route takes 280 ps. The chip therefore times this route with
the block's 320 ps as an input delay on core_clk, not with the block's delay
as written. That leaves 78 ps for the setup of the master's register (56 ps at most for the kit's RVT flops at SS) and for its clock's
uncertainty. The route counts from the mean cfg_clk arrival at the top's
registers, so a master clock that arrives earlier takes the difference from
the route. By the means given under Clocks, the block's own core_clk
registers arrive 45.8 ps before its cfg_clk registers at SS.

Clock references in the hand-off SDC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the project's own SDC each budget gets its clock reference from the
sign-off command's helper: ``[at_mean_arrival core_clk]`` returns
``-clock core_clk -reference_pin PIN``, where PIN is the register clock pin
whose arrival lies nearest the mean arrival of the level's registers at every
corner loaded. The chip's tools do not have the helper, so the SDC that leaves
the block names the pin. ``make sdc-top`` (and ``make sdc-port`` for the
partition) loads the level's final database with its SPEF as three scenes of
each mode at SS, TT and FF, the top with the partition's view of each corner,
reads the project's SDC, records the helper's answer for every clock, and
writes ``build/<level>/sdc/<mode>.sdc``. In it each call reads, for example::

  set core [list -clock core_clk -reference_pin [get_pins {u_csr7.east_req_data[0]$_DFF_P_/CLK}]]

A call inside the loop over the tx ports gets a table of the eight pins, looked
up by the clock's name. The ``source`` of the helper is gone, and the first line
names the layout that the pins were taken from, with its checksum.

The pins follow the built clock tree. Another tree, or another placement of
the registers, moves the mean, so the SDC is resolved again from every new
final database, and a hand-off SDC goes with exactly the layout that its first
line names. For the layout in the hand-off manifest the references are:

========  =====  ========  ===================================================================  ============
Level     Mode   Clock     Reference pin                                                        Off the mean
========  =====  ========  ===================================================================  ============
dmp_top   func   core_clk  ``u_rbuf0.codeword[2].u_ded_receiver.u_sync.stage1[2]$_DFF_P_/CLK``  0.4 ps
dmp_top   func   cfg_clk   ``u_regs.bus_data_q[10]$_DFFE_PP_/CLK``                              0.0 ps
dmp_top   func   tx_clk_0  ``u_rbuf0.codeword[3].u_sec_gray.gray[0]$_DFF_P_/CLK``               5.6 ps
dmp_top   func   tx_clk_1  ``u_rbuf1.u_inserted_gray.gray[0]$_SDFF_PP0_/CLK``                   4.3 ps
dmp_top   func   tx_clk_2  ``u_rbuf2.codeword[1].u_sec_gray.gray[1]$_DFF_P_/CLK``               5.0 ps
dmp_top   func   tx_clk_3  ``u_rbuf3.codeword[2].u_sec_gray.gray[0]$_DFF_P_/CLK``               4.6 ps
dmp_top   func   tx_clk_4  ``u_rbuf4.u_lock_sync.stage2$_DFF_P_/CLK``                           4.5 ps
dmp_top   func   tx_clk_5  ``u_clkrst.u_tx_rst5.stages[1]$_DFF_PN0_/CLK``                       2.6 ps
dmp_top   func   tx_clk_6  ``u_rbuf6.rd_gray[1]$_DFFE_PP_/CLK``                                 3.6 ps
dmp_top   func   tx_clk_7  ``u_rbuf7.u_wr_gray_sync.stage2[1]$_DFF_P_/CLK``                     4.4 ps
dmp_top   shift  scan_clk  ``u_rbuf4.sec_count[5]$_DFF_P_/CLK``                                 0.5 ps
dmp_port  func   core_clk  ``u_gearbox.block_data[3]$_DFF_P_/CLK``                              0.0 ps
dmp_port  func   tx_clk    ``u_rate_adapt.cli_data[359]$_SDFF_PP0_/CLK``                        0.0 ps
dmp_port  shift  scan_clk  ``u_wr_pack.fill_high[4]$_DFF_P_/CLK``                               1.2 ps
========  =====  ========  ===================================================================  ============

"Off the mean" is the largest distance from the mean over SS, TT and FF.
Each tx clock reaches only 126 of the top's registers, so its pin lies a few ps
off. The helper in a session of one corner would pick that corner's own pin,
and the budgets then move by that distance at most.

A pin behind a clock gate that case analysis holds open is not taken. In shift
mode scan_en holds the test enable of every clock gate at 1, and OpenSTA and
OpenROAD then pass no rising edge through the gate, so they drop every budget
that counts from a pin behind it, without a message. The resolution takes the
register nearest the mean among those that no held gate feeds in its place.

``make check-handoff-sdc`` reads each hand-off SDC in OpenSTA with the helper's
folder barred, and fails on an error or an unknown object. It then times each
routed level, the top through the partition's views, one corner a session, at
SS for setup and at FF for hold in both modes, and compares the worst slack of
every path group with the project's SDC in the same session. They must agree
within the pin's distance stated in the SDC plus 4 ps, which covers the two
timers' means: the pins are chosen on the router's timer, the chip's tools and
the check time in OpenSTA, and the top's scan_clk mean differed by 3.5 ps
between them on this layout.

Reset
-----

``rst_n`` is asynchronous and active low, and must stay low for at least four
cfg_clk periods (eight core_clk cycles) with core_clk running. Every reset synchronizer asserts at once
when it falls. When it rises, the block releases its domains in order: the
cfg_clk divider after two core_clk cycles, the cfg_clk domain after four
cfg_clk cycles, then the core_clk domain, and each tx_clk domain two of its own
cycles after ``rst_n`` rises, each independently (specification, section
Resets). A port whose tx_clk is not yet running keeps its tx side held until
it runs. The chip needs no reset sequencing of its own beyond holding
``rst_n`` low until core_clk runs.

Scan
----

The block has 16 scan chains. Chain k starts at ``scan_in[k]`` at the west end,
passes through chain k of every partition from west to east, collects the top's
own flops on the way back and ends at ``scan_out[k]``. A lockup latch ends every
partition chain and sits at every change of clock tree. Shift runs on
``scan_clk`` at 250 MHz with ``test_mode`` and ``scan_en`` at 1, and
``test_mode`` may change only while the clocks are stopped. In functional mode
both are held at 0.

Each partition chain holds 672 or 673 flops (10,758 in a partition), and the
top adds 311 to 329 of its own to each chain (5,092 in all), so a top chain is
about 5,700 flops long with 17 lockup latches in the top. The scan shift
simulation (``make scan-test-port scan-test-top``) shifts through every chain
of both routed netlists. 512 synchronizer first stages are left out of the
chains.

Hand-off views
--------------

``make handoff`` takes the views of both levels from their final databases and
puts them in ``build/handoff/dmp_top`` and ``build/handoff/dmp_port``, with
``build/handoff/MANIFEST.rst``, which lists each file with its level, corner or
mode and checksum, the databases it came from, and each level's hold-buffer
area and SLVT share against their limits. It stops when a view is missing, or
when the flow's record of the stage that wrote it names another database than
the present one.

============  ============================================  ==============  =====================================
View          File                                          Corner or mode  Written by
============  ============================================  ==============  =====================================
GDS           ``<level>.gds``                               all             the GDS stage (the merge at the top)
LEF abstract  ``<level>.lef``                               all             the final stage
Liberty       ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``  SS, TT, FF      the views stage, one corner a session
Netlist       ``<level>.v``                                 all             the final stage
SPEF          ``<level>.spef``                              SS, TT, FF      the extraction of the final stage
SDC           ``<level>_func.sdc``, ``<level>_shift.sdc``   func, shift     ``make sdc-top``, ``make sdc-port``
============  ============================================  ==============  =====================================

The kit has one set of extraction rules, so one extraction serves every
corner, and each level's SPEF is the one file for SS, TT and FF. The top's GDS
holds the eight partitions, merged from the partition's own GDS. The kit has no
layout of the SRAM, so the 72 ``fakeregfile_64x64`` instances are empty cells
of the LEF's name and size, and the chip merges the SRAM's layout into them.

The Liberty views' delay arcs are written without the 5% derate of the block's
SDC, so that the chip's timer applies its own derate to them as to any cell,
while their setup and hold constraints already hold the derated paths. The
register port is related to ``core_clk``, the pin that cfg_clk is divided
from, so the chip's timer checks its setup against the next core_clk edge. The
registers behind it capture on every other edge, so the chip should give these
paths two core_clk cycles for setup (and keep hold on the launch edge), or time
them from its own cfg-phase clock. On the port paths that ``make view-paths``
times, the top's views agree with flat timing of both netlists within 1.3 ps
(``runs/handoff.rst``).

The SRAM's only timing view is typical, so every figure that rests on it,
including the SRAM paths in the SS and FF views, is an estimate.

Known limits
------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Limit
     - Effect
     - What the chip can do
   * - After an underrun the read side resumes on the first word that its
       fill shows. A write-pointer bit that resolves a cycle late in the
       synchronizer can keep the next word out of the fill for a cycle
     - The buffer is empty to the read side again one word into the resumed
       packet: one more word of Local Fault, a second error block and a
       second underrun count (seen in the crossing runs with late
       synchronizer bits, overflow run at seed 1)
     - Read an underrun count as at least one cut packet, not as a count of
       payload stops

