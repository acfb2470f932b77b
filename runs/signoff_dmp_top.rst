dmp_top: whole sign-off run
===========================

The sign-off command ran every check on the top at commit ``d875648``
(``signoff run signoff/dmp_top.toml -j 8 --record``), on the layout that
``make ci-flow`` built from the flow of ``b8b5801`` and on the partition's first
whole run of ``signoff_dmp_port``. The picture is in ``dmp_top_clock``. Its
figures are in ``runs/signoff.csv`` (power 499.7 mW, of which 465.8 mW in the
partitions and SRAMs; 55,887 placed cells of 6,582 um2).

Results
-------

The run took 104 minutes and ended ``SIGNOFF FAIL``: 23 checks passed, and
structure, crossings, ir, slack, electrical and levels failed. Structure and
crossings pass since (below), and the other four are listed in
``signoff/pending``, so the next whole run reads OPEN. The timing audits ran
about 100 minutes on one thread each, under ``patience = 3``::

  PASS  clocks       34 of 34 items passed, 6202 s
  PASS  exceptions   3 of 3 items passed, 6203 s
  PASS  constrained  19 of 19 items passed, 6204 s
  PASS  sdc          28 of 28 items passed, 6227 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail dmp_port: build/signoff/dmp_port/report.json says FAIL
  SIGNOFF FAIL dmp_top (not signed off): 23 passed; failed: structure, crossings,
          ir, slack, electrical, levels

====================================  ==================================================
Check                                 Result
====================================  ==================================================
rebuilt (supply bumps), size          pass
design, bench, coverage, mutants      pass (mutants 30 of 30, 16 of 20)
gatesim, equiv, rtl                   pass
placement, macros, grid, routing      pass
lvs                                   pass (SRAMs as black boxes, taken by their pins)
parasitics, corners, power            pass (each partition at its own run's 39.95 mW)
structure                             failed at the run, passes since (see below)
crossings                             failed at the run, passes since (see below)
slack                                 setup at func SS -20.5 ps, 441 of 26,288 endpoints
electrical                            slew over 320 ps on 15 pins at SS (test-mode tree)
ir                                    4.10% on VDD, 3.69% on VSS, limit 2.5%
drc                                   pass (sampled windows, see below)
sdc, clocks, constrained, exceptions  pass
goals                                 pass (1.99 and 8 blocks a cycle)
levels                                the partition's run said FAIL (one hold item)
====================================  ==================================================

The deck ran on a sample of the die's windows, as the command does at this
size::

  PASS  drc          3 of 3 items passed, 4942 s
          note: the deck ran on 288 of the die's 1440 windows; --seed draws others
          note: 234479 markers lie in 15 rules that stock blocks break too, and are not judged

Hold is met in every mode and corner; the worst is +4.1 ps (shift, FF), and
+10.3 ps in the functional mode at FF.

Structure and crossings failed for want of configuration entries: the top's
lockup latches, its constant OKAY responses and the two unread byte-address
bits had no ``[[allow]]``, and the scan links between the partitions and from
the scan inputs had no ``[[crossing]]`` in functional mode. The pending row on
the reset crossing was stale. With those entries (commit ``6ef5c55``) a run of
the two checks alone passes::

  PASS  structure    7 of 7 items passed, 69 s
  PASS  crossings    10 of 10 items passed, 142 s

Setup
-----

The sign-off command times the top by the partition's Liberty views. It takes
``u_regs.req_valid`` at the west end (655 ps late at SS) as the payload's
reference register, and the byte counts into ``u_port5`` miss by 20.5 ps, where
the flow's own report, with both corners in one session, missed by 5.2 ps::

  fail setup/func/SS: -0.020486 ns (at least 0), pld5_bytes[6] to u_port5/pld_bytes[6];
       441 of 26288 endpoints miss, by 2.645 ns in all

The trunk buffers that carry the partitions' clock pins and the SRAM write
drivers (``core_clk_trunkw_2``, ``core_clk_trunke_2``) drive ten loads and 80 fF
each, and the next stage takes 72 to 84 ps. Lighter loads on those nodes would
bring the strips' registers, and the reference register with them, earlier.

Slew and drop
-------------

The 15 pins over the slew limit hang on ``net9465``, a test-mode net that setup
repair rebuffered with a BUFx2 across the strip to ``u_clkrst.u_tx_mux6``
(523 ps at SS). The drop is worst inside the partitions, between the bump rows
(28.7 mV at ``u_port4``, x 518 um, y 96 um), where the partitions' own 40 mW
each flows through their M6 grid; the flow's own analysis, which leaves the
partitions' current out, read 2.3%.

Not checked
-----------

The SRAMs have a typical timing view only, so their paths at SS and FF are
estimates under a 10% derate, and their power is the specification's 2 mW each.
The partitions are timed by their Liberty views; flat timing of both levels is
in ``dmp_top_clock``.
