dmp_port: whole sign-off run
============================

The sign-off command ran every check on the partition at commit ``8bd5057``
(``signoff run signoff/dmp_port.toml -j 6 --record``, 63 minutes), on the layout
that ``make ci-flow`` built from that commit (the partition's layout is the same
as at ``5894507``). Its figures are in ``runs/signoff.csv``.

.. image:: ../doc/images/dmp_port_final.png
   :width: 60%

The routed partition, drawn from its final DEF by the flow's picture step
(``flow/lib/picture.tcl``, 1,600 pixels wide, scaled to 700).

Verdict
-------

The run ended ``SIGNOFF PASS``: 26 checks passed, and frozen, macros, antenna,
rebuilt, levels, goals, faults and record had nothing to judge::

  PASS  slack        30 of 30 items passed, 470 s
  PASS  drc          3 of 3 items passed, 3444 s
  PASS  ir           2 of 2 items passed, 3454 s
  PASS  mutants      2 of 2 items passed, 3754 s
  SIGNOFF PASS dmp_port: 26 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults, record

The earlier runs (at ``00299ea`` and ``198e97e``) missed hold by 1.5 ps on one
payload bit in shift mode at FF. In shift mode scan_en holds every scan flop on
its scan input and every clock gate open, so the payload is captured nowhere;
both levels' shift SDCs now make the payload's paths false, and
``scripts/shift_capture.tcl`` proves on the final netlist that the payload
reaches only scan flops' data inputs and clock gates' enables whose scan
enables follow scan_en (``make check-shift-capture``, which also sees the walk
fail on a netlist with one such scan enable taken off scan_en). The flow's hold
margin stays at 12 ps. A margin of 18 ps, tried first, passed too (hold
+2.7 ps, ``--only slack``) but took the partition's hold buffers from 4.2% to
6.3% of cell area and its setup from +47 to +27 ps, and the extra buffers sat
on the payload paths, which then missed setup at the top by 27 ps in the flow.

Figures
-------

====================================  ==============================
Figure                                Value
====================================  ==============================
Setup slack, SS                       +49.5 ps
Hold slack, all modes and corners     +5.6 ps
Placed cells, cell area               48,889, 7,688.0 um2
Utilization                           78.3% of the core
Power (bench workload, TT)            40.0 mW
Static IR drop                        0.44% (3.05 mV)
DRC, router violations                0, 0
LVS                                   7 of 7 items
Coverage, lines / branches            100% / 100%
Mutants killed, all / control         96.7% (29 of 30) / 95.0% (19 of 20)
Hold buffers (check_cells)            4.25% of cell area
====================================  ==============================

Notes that the command printed with its passes::

  PASS  drc          note: the deck ran on 36 of the die's 110 windows; --seed draws others
                     note: 30636 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  ir           note: static, with ideal supplies: VDD over its 26 pin shapes on M6; VSS over its 27 pin shapes on M6
  PASS  equiv        note: not a full proof: 64 of 33410 compare points rest on 20000 random cycles
                     (u_ecc_dec.check_odd[0], u_ecc_dec.check_odd[1], u_ecc_dec.check_odd[2] and 61 more)
  PASS  exceptions   note: not proved here, and so in need of the project's proof or assertion:
                     the multicycle paths, or false paths inside one clock, at constraints/dmp_port/func.sdc:94
  PASS  mutants      note: survivor 6 (all): rtl/dmp_rate_adapt.sv:231: u_rate_adapt.held_resume stuck at 0
                     note: survivor 92 (control): rtl/dmp_rate_adapt.sv:267: '!fault_next' stuck at 1

The false path at ``func.sdc:94`` is the hold false path onto the flops' scan
inputs, which rests on the equivalence check with ``scan_en`` at 0 (see the
comment there). The exceptions check does not search shift mode, whose payload
false path rests on ``scripts/shift_capture.tcl``. The two surviving mutants
are described in the bench's notes on the partition: one changes only a packet
that leaves without a terminate or an error block, which the writer never
sends, and the other only the fill, not the client stream; neither has a test
that kills it yet, and both stay listed here.

Not checked
-----------

The IR drop is taken with the partition's own supply pins as ideal sources; the
top's run takes the drop from its bumps, with the partitions' current in it.
The drc check ran on a sample of 36 windows. The equivalence check rests 64
compare points on random simulation, not a proof.
