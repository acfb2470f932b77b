dmp_top: placement to routed GDS
=================================

This run took the top from the synthesized netlist through placement, scan
stitching, the clock trees, routing, fill and extraction to a merged GDS, with
the partition's routed views and GDS of the same pass. Everything ran through
``make gds-top power-top final-picture-top`` on 8 threads, and flat timing
through ``scripts/check_flat_timing.py`` with the placer as the timer.

.. image:: ../doc/images/dmp_top_final_first_route.png
   :width: 100%

The routed top, drawn from its final DEF by the flow's picture step
(``flow/lib/picture.tcl``, 1,200 pixels wide).

Placement
---------

The first placement with the current RTL and constraints missed core_clk by
132 ps and two tx_clk groups by 43 and 102 ps. Every failing path ran through
chains of slew and length buffers: the Gray-to-binary decode of
``u_rbuf6.rd_fill`` took 1.2 ns, and ``u_csr0.fill_high`` reached the partition
after a trip to the north rows and back::

  u_rbuf3.core_rst_local_n -> u_rbuf3.wr_gray[1]     -131.8 ps (11 buffers, 2 max_length)
  u_rbuf6.u_wr_gray_sync.stage2[6] -> rd_fill[6]     -101.9 ps
  u_port0/scan_out[10] -> u_port1/scan_in[10]        -153.2 ps (path delay)

The rate-buffer logic had no place of its own, so global placement spread it
over neighbouring strips and the west end. We now place each port's rate
buffer, register station, tx_clk mux and reset synchronizer in the strip under
its partition, and the register file and clock control at the west end, by
regions found from register names and their fan-in. A first try kept the
regions through legalization: the placer then kept every other cell out of
them, the client output buffers and later all repair buffers could only go to
the two rows along the north edge, and slack fell to -6.9 ns. The regions now
hold during global placement only, the output buffers and the gates that drive
a partition's or an SRAM's pins belong to their port's strip, and placement
ends with setup repair. All groups then met at placement.

Clock trees
-----------

core_clk runs from its pin along a trunk on M6 in the south strip, to the
middle of the block and then in balanced halves to one tap per partition, with
BUFx16f (SLVT) buffers 110 um apart and wires of double width and spacing
(35 ps less to the furthest tap than the default rule). Each partition's pin
hangs one trunk buffer above its tap, on a buffer of its own at the foot of its
channel and a wire up the channel on M7; the tree builder placed its own buffer
for the pin under the partition's edge, where the wire estimate ran round the
partition. The SRAM write ports hang beside the partition's pin, the read ports
beside the tx_clk mux. scan_clk reaches the tx_clk and cfg_clk muxes over a
second trunk of the same build, so that the trees stay in step in shift mode.

The first tree put the strips' registers on the taps. The payload ports then
missed hold on 4,100 pins, by 37 ps at SS and 54 ps at FF: their budget has no
minimum delay against the top's mean register, and the 5% on both 500 ps trees
gets no common-path credit through the reference register. Registers hung two
buffers below the tap closed the payload's hold at SS, but the byte counts,
whose path inside the partition is 55 ps longer than the data's, then missed
setup by 19 ps after routing. One buffer is the compromise that this run
shows below; no setting met both at once.

Hold repair is left to the flow, with the kit's delay cells freed for it.
Setup repair on the global routes ran 40 minutes past its last row without an
end, and ``repair_design`` there added 62,000 buffers that the router could
not place, so the routing stage repairs hold only. The core grid's M6 straps
ended 8 nm from three partitions' supply shapes, and now stop 0.5 um short.

Results
-------

The flow's own figures are from the extracted top with the partition's timing
views; flat timing reads both levels' netlists and parasitics. SRAM paths rest
on the kit's typical view and are estimates.

=========================  =================  ==================  ==================
Figure                     first placement    first tree          this run
=========================  =================  ==================  ==================
Stage                      placed             clock tree          routed, GDS
core_clk setup, SS         -131.8 ps          +9.4 ps             -26.9 ps (125)
core_clk hold, SS / FF     not timed          -36.8 / -41.8 ps    +33.4 / +2.1 ps
shift hold, SS / FF        not timed          -92.2 / -72.5 ps    +26.5 / -1.3 ps
tx_clk setup, SS (worst)   -101.9 ps          +198.9 ps           +155.3 ps
Flat setup, SS             not run            not run             -13.3 ps (22)
Flat hold, SS / TT / FF    not run            not run             -2.1 / -13.6 / -20.7 ps
Flat shift hold, TT / FF   not run            not run             -11.0 / -18.7 ps
Hold buffers               none               16.0%               13.4% of 7,161 um2
Global route overflow      not run            not run             100 gcell edges
Router DRC                 not run            not run             0
=========================  =================  ==================  ==================

The failing setup endpoints at SS are the byte counts (56, -26.9 ps), 49
payload bits (-5.7 ps) and 19 register-bus paths from cfg_clk to core_clk in
``u_regs`` (-13.3 ps). Of the 12,445 hold buffers about 6,800 sit on the payload
inputs, 2,000 on the rate buffers' crossings in shift mode and 900 on the client
outputs.

Flat timing at SS gives these clock figures:

==========================  ========  ========
Figure                      measured  target
==========================  ========  ========
core_clk, latest register   699.7 ps  640 ps
core_clk, top share         415.9 ps  380 ps
core_clk, partition share   157.2 ps  240 ps
Skew across levels          270.5 ps  120 ps
tx_clk, latest register     239.3 ps  640 ps
cfg_clk, latest register    548.3 ps  760 ps
==========================  ========  ========

The SRAM write ports lead the earliest register by 82 ps at FF (297.1 against
379.1 ps) and by 121 ps at SS, which the skew across levels counts in. The top
share follows from the trunk: every tap lies 840 um of wire and nine buffers
from the pin.

Power
-----

The supply enters at bumps on every M9 strap, 43.2 um apart along the block
and in three rows 50 um apart, four points along 16 um of strap a bump
(``build/dmp_top/power_sources.toml``). The flow's own drop analysis on them
gives 2.32% on VDD and 2.11% on VSS at 0.7 V and 227 mW, 205 mW of it in the
SRAMs. The partitions' timing views carry no power, so their current is left
out there.

Not checked
-----------

The byte counts' setup and the payload's hold at FF want opposite clock skew
under the present port budgets, and the hold-buffer area stays above 7% with
either. Global routing ended with 100 gcell edges one track over, which
detailed routing resolved. Sign-off's results are in its own report.
