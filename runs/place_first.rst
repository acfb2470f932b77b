First placement of both levels
==============================

Both levels were taken from RTL to a placed design at full size, at the real
clocks and with the project's constraints, on the RTL of commits ``f7c54e6`` to
``45b133d``. Timing is the placement estimate at SS with 5% OCV and the
uncertainties of the SDC, after ``repair_design`` only.

Cell counts and sizing
----------------------

The first full synthesis gave 37,426 cells (9,312 registers, 5,595 um2) for the
partition against its 34,000 estimate, and 18,770 cells of the top's own logic
against 30,000. At ``BLOCK_LANES`` = 1 the partition would be about half of that,
so 2 is the value nearest the estimate and stays. The partition's outline is
6,115 um2 at 62% over a 97.2 um core width, which gives a 99.36 x 103.68 um die.

Results
-------

==================  ==================  ==================
Figure              dmp_port            dmp_top
==================  ==================  ==================
Placed cells        46,743              49,713 (own), 72 SRAMs
Utilization         62.0% / 74.1%       17.2% outside macros
core_clk WNS        +17.5 ps            -383.7 ps
tx_clk WNS          +251.9 ps           +22.9 ps (tx_clk_3)
cfg_clk WNS         n/a                 +206.3 ps
rst_n bounds        n/a                 -643.5 ps
==================  ==================  ==================

Worst paths of the top::

  rst_n -> cli7_valid                        -643 ps   set_max_delay 678 ps
  rst_n -> u_clkrst.u_tx_rst7 (recovery)     -358 ps
  u_csr6.east_rst_n -> u_rbuf7.wr_gray[1]    -384 ps   core_clk
  u_rbuf7 read-pointer sync -> wr_fill[2]    -127 ps   core_clk

Diagnosis and fixes
-------------------

The top's misses were in the reset, not in the data path. The reset
synchronizer's test bypass was a plain mux that synthesis merged into the reset
logic, so the timer followed ``rst_n`` into synchronous resets of every domain
under a 678 ps bound. The bypass is now a pair of kept kit cells. ``rst_n`` must
also cross 900 um to the east-end synchronizers, which one core_clk period
cannot cover, so it is bounded at 2 ns with the reason in the SDC. The station's
reset copy fanned out over about 107 um into the next rate buffer in one cycle;
each rate buffer now takes it once more beside itself.

Placement changes tried at the top were judged on the failing paths. Regions by
instance name scattered the logic (-638 to -2,095 ps) and were dropped. A
45.36 um south strip, no rows in the partition channels and a placement density
of 0.85 were kept (TNS -2.26 to -1.23 ns).

Not checked
-----------

No timing repair ran after placement, the clock trees are ideal and hold was
not judged in this run.
