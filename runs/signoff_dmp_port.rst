dmp_port: whole sign-off run
============================

The sign-off command ran every check on the partition at commit ``00299ea``
(``signoff run signoff/dmp_port.toml -j 8 --record``, 45 minutes), on the layout
that ``make ci-flow`` built from that commit. Its figures are in
``runs/signoff.csv``.

.. image:: ../doc/images/dmp_port_final.png
   :width: 60%

The routed partition, drawn from its final DEF by the flow's picture step
(``flow/lib/picture.tcl``, 700 pixels wide).

Verdict
-------

The run ended ``SIGNOFF FAIL``: 24 checks passed and one failed, with one item.
A single payload bit misses hold in shift mode at FF by 1.5 ps::

  FAIL  slack        29 of 30 items passed, 419 s
          fail hold/shift/FF: -0.00145 ns (at least 0), pld_data[355] to
          u_gearbox.data_q[355]$_DFF_P_/D; 1 of 21531 endpoints miss

The flow's own report gives that mode and corner +7.4 ps with 12 ps of hold
margin kept in hand, and +3.5 ps with 6 ps in an earlier pass, where sign-off
read -2.7 ps. The cause of the 6 to 9 ps between the two was not found. With
the item listed in ``signoff/pending``, a second whole run on the same layout at
commit ``198e97e`` (70 minutes, beside the top's run) read::

  OPEN  slack        29 of 30 items passed, 632 s
  SIGNOFF OPEN dmp_port (not signed off): 24 passed; open: slack

Its figures, the same as the first run's, are in ``runs/signoff.csv``.

The lock check reads N/A in this run, because the run was made from a copy of
the repository that has no lock folder beside it. CI compares the lock on every
run (``make signoff-lock``).

Figures
-------

====================================  ==============================
Figure                                Value
====================================  ==============================
Setup slack, func SS                  +47.4 ps
Hold slack, func SS / TT / FF         +16.9 / +11.6 / +3.1 ps
Hold slack, shift SS / TT / FF        +26.2 / +13.2 / -1.5 ps
core_clk arrival, SS / FF (mean)      167.8 / 102.7 ps
Placed cells, cell area               48,908, 7,683.8 um2
Utilization                           78.3% of the core
Power (bench workload, TT)            40.0 mW, 5.6 mW of it clock
Static IR drop                        0.48% (3.4 mV)
DRC, router violations                0, 0
LVS                                   7 of 7 items
Coverage, lines / branches            100% / 100%
Mutants, all / control                29 of 30 / 19 of 20
====================================  ==============================

Notes that the command printed with its passes::

  PASS  drc          3 of 3 items passed, 2428 s
          note: the deck ran on 36 of the die's 110 windows; --seed draws others
          note: 30512 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed, 2502 s
          note: static, with ideal supplies: VDD over its 26 pin shapes on M6
  PASS  exceptions   3 of 3 items passed, 2692 s
          note: not proved here, and so in need of the project's proof or assertion:
          the multicycle paths, or false paths inside one clock, at constraints/dmp_port/func.sdc:94
  PASS  mutants      2 of 2 items passed, 2720 s
          note: survivor 6 (all): rtl/dmp_rate_adapt.sv:231: u_rate_adapt.held_resume stuck at 0
          note: survivor 92 (control): rtl/dmp_rate_adapt.sv:267: '!fault_next' stuck at 1

The false path at ``func.sdc:94`` is the hold false path onto the flops' scan inputs,
which rests on the equivalence check with ``scan_en`` at 0 (see the comment
there). The two surviving mutants are described in the bench's notes on the
partition: one changes only a packet that leaves without a terminate or an
error block, which the writer never sends, and the other only the fill, not
the client stream.

Not checked
-----------

The IR drop is taken with the partition's own supply pins as ideal sources; the
top's run takes the drop from its bumps, with the partitions' current in it.
