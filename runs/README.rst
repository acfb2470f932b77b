Runs
====

Each row is one run of the flow that decided something. WNS and TNS are setup at
SS for core_clk, hold is the worst over SS, TT and FF, all in ps. Areas are
standard-cell areas.

========================  ========  ==========  ======  =======  ======  ========  ====  ==========
Run                       Level     Stage       WNS     TNS      Hold    Overflow  DRC   Area (um2)
========================  ========  ==========  ======  =======  ======  ========  ====  ==========
`place_first`_            dmp_port  placed      +17.5   0        n/a     n/a       n/a   7,270
`place_first`_            dmp_top   placed      -383.7  -2,240   n/a     n/a       n/a   5,735
`dmp_port_route`_         dmp_port  signed off  +43.6   0        +3.5    0         0     7,466
CI flow at ``a55748b``    dmp_top   placed      +25.9   0        n/a     n/a       n/a   n/a
`dmp_top_route`_          dmp_top   routed      -26.9   -1,442   -1.3    100       0     7,161
`dmp_top_clock`_          dmp_top   routed ECO  -5.2    -28      +4.9    143       0     6,583
`signoff_dmp_port`_       dmp_port  sign-off    +47.4   0        -1.5    0         0     7,684
`signoff_dmp_top`_        dmp_top   sign-off    -20.5   -2,645   +4.1    143       0     6,583
`dmp_top_closure`_        dmp_top   routed ECO  -15.8   -155     +8.5    159       0     6,592
`signoff_dmp_port`_       dmp_port  sign-off    +49.5   0        +5.6    0         0     7,688
`signoff_dmp_top`_        dmp_top   sign-off    -13.3   -113     +8.6    159       0     6,592
`payload_window`_         dmp_top   routed ECO  +1.6    0        +8.5    159       0     6,593
`payload_window`_         dmp_top   sign-off    +4.1    0        +8.6    159       0     6,593
`signoff_all`_            dmp_port  sign-off    +49.5   0        +5.6    0         0     7,688
`signoff_all`_            dmp_top   sign-off    +4.1    0        +8.6    159       0     6,593
`release_1_0`_            dmp_port  release     +49.5   0        +5.6    0         0     7,688
`release_1_0`_            dmp_top   release     +4.1    0        +8.6    159       0     6,593
`signoff_repaired`_       dmp_port  sign-off    +26.8   0        +5.5    0         0     7,628
`signoff_repaired`_       dmp_top   sign-off    +3.4    0        -1.3    n/a       0     6,407
`signoff_rtl_repairs`_    dmp_top   routed ECO  +14.8   0        +4.0    n/a       0     6,418
`signoff_rtl_repairs`_    dmp_port  sign-off    +24.1   0        +6.2    0         0     7,676
`signoff_rtl_repairs`_    dmp_top   sign-off    +9.3    0        +4.0    n/a       0     6,418
========================  ========  ==========  ======  =======  ======  ========  ====  ==========

The first two sign-off rows are the earlier whole runs (partition at
``198e97e``, top at ``d875648``); their records were replaced by those of the
later runs, at ``8bd5057`` and ``a8ded5e``. The equivalence of each level's
last netlist with its RTL is recorded in `equivalence`_, and CI proves it
again on every run. The sign-off runs' figures
are in ``signoff.csv``, written by the command's ``--record``. The two
``signoff_all`` rows are the whole runs of the clean-clone ``make signoff`` at
``d467e89``, both SIGNOFF PASS. The second ``payload_window`` row is the sign-off command's partial run (``--only
slack,electrical``) on the rebuilt top at ``b3b96ba``; its drop is in
`dmp_top_closure_2`_, the hand-off checks in `handoff`_ and the bench's new
tests in `mutant_tests`_. The cfg_clk divider's bench across ``rst_n``
offsets is in `cfg_phase`_. The two ``release_1_0`` rows are the whole runs
with the release bars of the clean-clone ``make release`` at ``da4ebe2``, both
SIGNOFF PASS. The crossing runs with late synchronizer bits are in
`cdc_jitter`_, and the three errors of release 1.0 in `power_up_counts`_,
`relock_underrun`_ and `overflow_burst`_. The two ``signoff_repaired`` rows
are the whole runs on the layouts of the repaired RTL, the partition at
``5ce914a`` (SIGNOFF PASS) and the top at ``5912f79`` (hold at FF open). The
``signoff_rtl_repairs`` rows are the top's own final report after its ECO
stage at ``9c3d3da``, and the whole runs of one ``make signoff`` on the layouts
of the RTL with the settle release, the episode count and the late stop.

.. _place_first: place_first.rst
.. _signoff_rtl_repairs: signoff_rtl_repairs.rst
.. _dmp_port_route: dmp_port_route.rst
.. _equivalence: equivalence.rst
.. _dmp_top_route: dmp_top_route.rst
.. _dmp_top_clock: dmp_top_clock.rst
.. _signoff_dmp_port: signoff_dmp_port.rst
.. _signoff_dmp_top: signoff_dmp_top.rst
.. _dmp_top_closure: dmp_top_closure.rst
.. _payload_window: payload_window.rst
.. _dmp_top_closure_2: dmp_top_closure_2.rst
.. _handoff: handoff.rst
.. _mutant_tests: mutant_tests.rst
.. _signoff_all: signoff_all.rst
.. _cfg_phase: cfg_phase.rst
.. _signoff_repaired: signoff_repaired.rst
.. _release_1_0: release_1_0.rst
.. _cdc_jitter: cdc_jitter.rst
.. _power_up_counts: power_up_counts.rst
.. _relock_underrun: relock_underrun.rst
.. _overflow_burst: overflow_burst.rst
