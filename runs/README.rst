Runs
====

Each row is one run of the flow that decided something. WNS and TNS are at SS
for core_clk, hold at FF, in ps.

=====================  ==========  =========  ========  =======  =========  ======  ===========  ======================
Run                    Level       Stage      WNS       TNS      Hold       Overfl  DRC          Area (um2)
=====================  ==========  =========  ========  =======  =========  ======  ===========  ======================
`place_first`_         dmp_port    placed     +17.5     0        not run    n/a     n/a          7,270 cells
`place_first`_         dmp_top     placed     -383.7    -2,240   not run    n/a     n/a          5,735 cells
=====================  ==========  =========  ========  =======  =========  ======  ===========  ======================

.. _place_first: place_first.rst
