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
each rail. The block assumes bumps on every other strap of each rail, 43.2 um
apart, in rows 50 um apart along the strap, with 16 um pads, and the sign-off
configuration of the top names these points as its supply sources. The straps
between the bumped ones, and M8 straps 1.8 um wide every 10.8 um, spread the
current over the partitions. The 3% static drop is shared out as 2.5% in the top and 0.5% in
the partition, because the two drops add. Each SRAM is counted at 2 mW, and the
nine SRAMs under each partition make about 4 W/mm2 in the south strip, which is
why the strip has its own M5 and M6 straps.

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
     - at most 640 ps (380 in the top, 240 in the partition)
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

Register port
-------------

The AXI4-Lite slave runs on the block's own cfg_clk. The master must run on a
clock derived from the same core_clk at half its rate, and it finds the phase
from ``cfg_phase``, which toggles on every cfg_clk edge after reset (the
interface document gives the rule). The ready and valid outputs and ``irq`` are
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
``irq``, ``cfg_phase``      cfg_clk      output 680 ps
``rst_n``                   none         asynchronous, held low for at least
                                         four cfg_clk cycles
==========================  ===========  ======================================

Budgets count from the mean clock arrival at the block's registers, so the
chip's constraints for these paths are the block's SDC delays as written.

Scan
----

The block has 16 scan chains. Chain k starts at ``scan_in[k]`` at the west end,
passes through chain k of every partition from west to east, collects the top's
own flops on the way back and ends at ``scan_out[k]``. A lockup latch ends every
partition chain and sits at every change of clock tree. Shift runs on
``scan_clk`` at 250 MHz with ``test_mode`` and ``scan_en`` at 1, and
``test_mode`` may change only while the clocks are stopped.

Hand-off views
--------------

``make handoff`` collects the views of both levels from their last layout into
``build/handoff/dmp_top`` and ``build/handoff/dmp_port``: the GDS, the LEF
abstract, Liberty at SS, TT and FF, the netlist, the parasitics and the SDC of
each mode. The SRAM's only timing view is typical, so every figure that rests on
it, including the SRAM paths in the SS and FF views, is an estimate.
