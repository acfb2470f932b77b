Sign-off of the repaired RTL's layouts
======================================

.. image:: ../doc/images/dmp_top_final.png
   :width: 100%

.. image:: ../doc/images/dmp_port_final.png
   :width: 40%

The whole sign-off runs of both levels on the layouts of the repaired RTL
(``b247f97``), built by the flow on this machine. The pictures are the flow's
picture step of each final layout, scaled for the page.

Runs
----

#. ``make signoff`` at ``337fdf6``. Both layouts were up to date by content
   from the ``77cc664`` build. The partition's run failed one item of its
   structure check: an ``[[allow]]`` for an unread ``test_mode``, which the
   partition's tx reset synchronizer now reads. The top's run failed two
   checks: electrical, where 19 scan-enable pins of rate buffer 6 slewed 389
   ps at SS (limit 320 ps) at the end of a 215 um branch behind a BUFx6f, and
   levels, which found the partition's failed verdict. Excerpt::

     FAIL  electrical   7 of 13 items passed, 1034 s
             fail slew/func/SS: 19 pins over; worst u_rbuf6.wr_fill[3]$_DFF_P_/SE 0.3889 ns (at most 0.32)
     PASS  slack        45 of 45 items passed, 1034 s

   Its own checks that followed passed, but for the drop sum, which found no
   partition report because the partition's run below had begun.

#. The partition's whole run again at ``5ce914a`` (``make signoff-run-port``,
   ``--record``), with the allowance removed. The bench changed once during
   the run (``170e370``, the settle-span check of ``restart_gap``); the
   mutant check's survivors below show that its mutant runs read the new
   bench. Verdict::

     PASS  mutants      2 of 2 items passed, 5665 s
             note: survivor 25 (all): rtl/dmp_wr_pack.sv:337: u_wr_pack.count_after[1] inverted
             note: survivor 100 (control): rtl/dmp_rate_adapt.sv:173: u_rate_adapt.rd_en stuck at 0 in 'settle_started <= 1'b1;'
     SIGNOFF PASS dmp_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

#. The top rebuilt at ``5912f79``, whose route stage buffers the long
   branches of the test-control trees (41 of 924 nets, 97 buffers), and its
   whole run there (``make signoff-run-top``, ``--record``). Electrical
   passes; hold at FF misses::

     PASS  electrical   13 of 13 items passed, 378 s
     FAIL  slack        44 of 45 items passed, 379 s
             fail hold/func/FF: -0.001263 ns (at least 0), pld3_data[446] to u_port3/pld_data[446]; 2 of 19978 endpoints miss, by 0.001388 ns in all
     FAIL  levels       0 of 1 items passed, 0 s
             fail dmp_port: no run of its own has judged this GDS; see 'signoff help levels'
     SIGNOFF FAIL dmp_top (not signed off): 28 passed; failed: slack, levels; not applicable: frozen, antenna, faults, record

   The top's run began while the partition's was still writing its report;
   levels alone, run again once that report stood (``--only levels``),
   passed (1 of 1). The hold miss stands in ``signoff/pending``: the path is
   the top's input buffer (BUFx4f, RVT) alone, whose nets are held from hold
   repair for the payload's setup window; the partition's view asks 70.7 ps
   of hold at its pin behind the 85.5 ps partition clock buffer.

Figures
-------

===================================  ================  ================
Figure                               dmp_port          dmp_top
===================================  ================  ================
Synthesis cells                      40,184            19,066
Setup slack, SS                      +26.8 ps          +3.4 ps
Hold slack, all modes and corners    +5.5 ps           -1.3 ps (func FF)
Static drop, VDD / VSS               2.79 / 2.12 mV    8.25 / 9.77 mV
Power, TT                            39.9 mW           178.5 mW
Lines, branches covered              100%, 100%        99.8%, 99.8%
Mutants caught, all / control        29 of 30, 19/20   29 of 30, 17/20
===================================  ================  ================

The drops added (``make check-drop-sum`` on these reports): 11.04 mV on VDD
and 11.89 mV on VSS, against 18.9 mV. Flat timing of both netlists on the
same layouts (``make check-flat-timing``): 103 of 103 checks, func SS setup
+7.8 ps, func FF hold +1.3 ps, shift SS setup +450.7 ps, shift FF hold
+7.4 ps, core_clk insertion 621.5 ps (top 415.1, partition 152.1), skew
across levels 91.6 ps at SS and 77.0 ps at FF, SRAM write clock lead 103.6 to
156.3 ps at FF. Hold buffers and SLVT share (``make check-cells``): 3.25% and
0.8% in the partition, 5.93% and 1.5% in the top.

The top's power read 499.9 mW in release 1.0's run; the cause of the change
was not traced.

Top mutant survivors (not answered by a test)::

  survivor 16 (all): rtl/dmp_lock_check.sv:123: 'good_kept && good_last[goods]' stuck at 1
  survivor 99 (control): rtl/dmp_rate_adapt.sv:285: '!check_valid' stuck at 0 in '!check_valid || decode_take'
  survivor 100 (control): rtl/dmp_wr_pack.sv:571: '|place_keep' stuck at 1
  survivor 102 (control): rtl/dmp_port_csr.sv:156: u_csr4.u_ded_count.rst_n stuck at 1
