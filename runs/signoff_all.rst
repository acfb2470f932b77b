make signoff from a clean clone
===============================

.. image:: ../doc/images/dmp_top_final.png
   :width: 100%

One ``make signoff`` in a clean clone of the repository on this machine. The
clone was made at ``dd2ec64``, whose layout inputs are those of ``d467e89``,
and its flow built both levels from the sources to GDS, views and bumps in
about 17 minutes; both final DEFs came out byte for byte equal to the
development builds. The clone was then moved to ``d467e89``, which changed
only the bench, the scripts that run the steps and the records, and
``make signoff`` ran from the start there: every flow stage was up to date
by content, and the sign-off runs and own checks read ``d467e89``. The bench
commit ``2eb581f`` (each port reset alone) came after this run and is not in
it; with it, the sign-off command's bench and coverage checks pass at both
levels (``--only bench,coverage`` at ``80fb5c7``: 13 of 13 and 20 of 20 bench
items, 3 of 3 coverage items each).

Verdicts
--------

=========================================================  ==============  ========
Step                                                       Verdict         Minutes
=========================================================  ==============  ========
dmp_port, whole sign-off run (``--record``)                SIGNOFF PASS    49.5
dmp_top, whole sign-off run (``--record``)                 SIGNOFF PASS    106.0
flat timing, both modes at SS, TT and FF, clock figures     pass            3.8
both levels' drop added per rail                           pass            0.0
hold buffers, SLVT share and utilization                   pass            0.0
floorplan, channels and scan targets                       pass            0.1
scan shift through every partition chain                   pass            0.2
scan shift through every top chain                         pass            0.4
four-state reset check                                     pass            0.0
shift-mode payload false path                              pass            0.0
routed slack and router violations                         pass            0.0
stand-alone SDC against the project SDC                    pass            8.2
=========================================================  ==============  ========

The partition's run
-------------------

::

  PASS  slack        30 of 30 items passed, 361 s
  PASS  lvs          7 of 7 items passed, 383 s
  PASS  bench        13 of 13 items passed, 1721 s
  PASS  coverage     3 of 3 items passed, 1812 s
  PASS  drc          3 of 3 items passed, 2291 s
  PASS  gatesim      18 of 18 items passed, 2685 s
  PASS  mutants      2 of 2 items passed, 2779 s
  PASS  ir           2 of 2 items passed, 2962 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS dmp_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup at SS +49.5 ps (``pld_bytes[6]`` into ``u_gearbox.bytes_raw[6]``), hold
+5.6 ps (func FF, ``pld_data[422]``), drop 0.44% on VDD, die area 10,302 um2
against the 10,302 um2 goal. The mutants now all fall: 30 of 30 and 20 of 20,
against 29 and 19 before the bench's new steps (``runs/mutant_tests.rst``).

The top's run
-------------

::

  PASS  lvs          7 of 7 items passed, 1011 s
  PASS  equiv        6 of 6 items passed, 1086 s
  PASS  slack        45 of 45 items passed, 1266 s
  PASS  power        11 of 11 items passed, 1271 s
  PASS  bench        20 of 20 items passed, 1427 s
  PASS  gatesim      18 of 18 items passed, 1705 s
  PASS  ir           2 of 2 items passed, 1826 s
  PASS  mutants      2 of 2 items passed, 2986 s
  PASS  drc          3 of 3 items passed, 3375 s
  PASS  sdc          28 of 28 items passed, 6345 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS dmp_top: 30 passed; not applicable: frozen, antenna, faults, record

  slack setup/func/SS pass 0.004098 ns (at least 0), pld7_data[440] to u_port7/pld_data[440]
  ir drop/VDD pass 2.075 % (at most 2.5), 14.5 mV at u_port1 (196.56, 96.28)
  ir drop/VSS pass 1.8884 % (at most 2.5), 13.2 mV at u_port4 (517.968, 97.56)
  mutants control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
  goals die_area_um2 pass 1.3727e+05 (at most 1.3728e+05)

Setup at SS +4.1 ps (``pld7_data[440]`` into ``u_port7``), hold +8.6 ps, drop
2.08% on VDD and 1.89% on VSS, 499.9 mW at TT with each partition's 40 mW,
0 DRC markers and 0 router violations, and equivalence of the final netlist
with the synthesized one proved. The control draw's two survivors (99 and 103)
are the two mutants that change no output in functional operation
(``runs/mutant_tests.rst``). With the partition's 0.44% the drops add to 2.51%
on VDD and 2.17% on VSS, within the 3% (``make check-drop-sum``).

Own checks
----------

Flat timing of both netlists with the top's stand-alone SDC passed all 100
verdicts; its clock figures are those of ``runs/dmp_top_closure_2.rst``, from
byte-identical layouts. The scan shift passed all 16 chains at each level
(5,713 flops in the longest top chain). The shift-mode payload walk passed on
both levels and failed, as it should, on both of its bad inputs.

The figures of both runs are in ``runs/signoff.csv``, written by their
``--record``. The run ended with ``signoff: 12 of 12 passed, both levels
signed off``. ``signoff run --release`` was not run: the two levels' runs take
about two and a half hours one after the other, which did not fit this
session.

