Release 1.0
===========

.. image:: ../doc/images/dmp_top_final.png
   :width: 100%

Release 1.0 of Pollux-DMP is commit ``da4ebe2``. ``make release`` ran once
in a clean clone of the repository at that commit on this machine
(``SIGNOFF_CORES=10``). The clone was made at ``7a5265f`` with an empty build
folder, where ``make -j2 ci-flow`` and ``make sram-power-view`` built both
levels from the sources to GDS, ECO stages and views in 7 minutes. The clone
was then moved to ``da4ebe2``, which changed only the bench and a record, so
``make release`` found every flow stage up to date by content. It ran the
sign-off command's whole run with ``--release`` on the partition and then on
the top, and then every own check on the final layouts. Both levels read
SIGNOFF PASS under the release bars, and all ten own checks passed::

  SIGNOFF PASS     dmp_port (make signoff-run-port, 33.0 min)
  SIGNOFF PASS     dmp_top (make signoff-run-top, 47.6 min)
  ...
  signoff: 12 of 12 passed, both levels released

The whole ``make release`` took 89 minutes. ``make handoff`` then wrote the
hand-off views from the same clone in 13 s, with the manifest at
``da4ebe2``. The final DEFs of this run have the SHA-256 sums
``a21aab48...`` (``dmp_port``) and ``904721a6...`` (``dmp_top``).

Verdicts
--------

=========================================================  ==============  ========
Step                                                       Verdict         Minutes
=========================================================  ==============  ========
dmp_port, whole sign-off run with ``--release``            SIGNOFF PASS    33.0
dmp_top, whole sign-off run with ``--release``             SIGNOFF PASS    47.6
flat timing, both modes at SS, TT and FF, clock figures    pass            2.2
both levels' drop added per rail                           pass            0.0
hold buffers, SLVT share and utilization                   pass            0.0
floorplan, channels and scan targets                       pass            0.0
scan shift through every partition chain                   pass            0.1
scan shift through every top chain                         pass            0.3
four-state reset check                                     pass            0.0
shift-mode payload false path                              pass            0.0
routed slack and router violations                         pass            0.0
stand-alone SDC against the project SDC                    pass            6.0
=========================================================  ==============  ========

The partition's run::

  PASS  slack        30 of 30 items passed, 204 s
  PASS  bench        13 of 13 items passed, 763 s
  PASS  coverage     3 of 3 items passed, 1268 s
  PASS  drc          3 of 3 items passed, 1604 s
  PASS  ir           2 of 2 items passed, 1804 s
  PASS  mutants      2 of 2 items passed, 1831 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dmp_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's run::

  PASS  slack        45 of 45 items passed, 307 s
  PASS  bench        20 of 20 items passed, 905 s
  PASS  coverage     3 of 3 items passed, 1410 s
  PASS  ir           2 of 2 items passed, 1611 s
  PASS  mutants      2 of 2 items passed, 2173 s
  PASS  drc          3 of 3 items passed, 2233 s
  PASS  sdc          28 of 28 items passed, 2850 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dmp_top: 31 passed; not applicable: frozen, antenna, faults

The record check passed its 17 items at each level against
``runs/signoff.csv``, and the figures that the runs printed are those that
the clean run at ``d467e89`` recorded. The bench of this run has the per-port
reset round, the overflow run's stop inside a long frame and its cut-frame
phase with one idle behind each start, so both levels' bench, coverage and
mutant checks have read them in a whole run.

Figures
-------

=====================================  ==================  =====================
Figure                                 dmp_port            dmp_top
=====================================  ==================  =====================
Setup slack, SS                        +49.5 ps            +4.1 ps
Hold slack, worst mode and corner      +5.6 ps             +8.6 ps
Static drop, VDD / VSS                 0.44% / 0.28%       2.08% / 1.89%
Power, TT                              40.0 mW             499.9 mW
Die area                               10,302 um2          137,273 um2
Lines / branches covered               100% / 100%         99.8% / 99.8%
Mutants caught, all / control          30 of 30, 20 of 20  30 of 30, 18 of 20
Hold buffers, share of cell area       4.25%               6.90%
SLVT share of cells                    1.1%                1.6%
=====================================  ==================  =====================

The two top survivors are mutants 99 and 103, which change no output in
functional operation (``runs/mutant_tests.rst``). The top's drc note says
that its deck ran on 288 of the die's 1,440 windows and that 276,144 markers
in 15 rules that stock blocks also break are not judged; both are the
command's own rules for a design of this size. The top's exceptions note
lists the exception at line 105 of the top's func SDC, the hold false path to
the scan inputs, as in need of the project's proof; the equivalence check
with ``scan_en`` at 0 shows that no scan input reaches a register in that
mode, as the SDC's comment says.

Known errors of release 1.0
---------------------------

The RTL of release 1.0 departs from the specification in three ways. None
shows in the sign-off command's runs, each is reproduced by an own check that
fails on this release and is listed in ``signoff/pending``, and the RTL of
1.0 is not changed for them:

- A port whose tx_clk starts after ``rst_n`` is released can take its tx
  registers' power-up state as events, because two registers on its tx reset
  path have no reset of their own and keep their power-up value while the
  clock is stopped (``runs/power_up_counts.rst``; ``make
  check-four-state-bench``).
- A marker gap stops reads even where the read pipeline has a hole, so after
  a port restarts, or at a low fill, Local Fault replaces up to three words of
  a packet and an underrun is counted while the buffer holds words
  (``runs/relock_underrun.rst``; ``make check-underrun``).
- An overflow drop that starts outside a packet ends without an error block,
  so packets that the drop took whole leave no mark in the client stream
  (``runs/overflow_burst.rst``; ``make check-write-side``).
