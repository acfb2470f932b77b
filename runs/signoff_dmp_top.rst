dmp_top: whole sign-off run
===========================

The sign-off command ran every check on the top at commit ``a8ded5e``
(``signoff run signoff/dmp_top.toml -j 8 --record``, 106 minutes), on the layout
that ``make ci-flow`` built from that commit and on the partition's whole run of
``signoff_dmp_port`` (SIGNOFF PASS at ``8bd5057``, the same partition layout).
The picture and the changes that led here are in ``dmp_top_closure``. Its
figures are in ``runs/signoff.csv`` (power 499.9 mW with each partition at its
own run's 40.0 mW and each SRAM at 2 mW; 56,920 placed cells of 6,591.9 um2;
334,205 cells over both levels).

Results
-------

The run ended ``SIGNOFF OPEN``: 28 checks passed, and the two that did not are
on the pending list::

  OPEN  slack        44 of 45 items passed, 1022 s
          fail setup/func/SS: -0.013292 ns (at least 0), pld7_bytes[6] to
          u_port7/pld_bytes[6]; 58 of 26288 endpoints miss, by 0.1134 ns in all
  OPEN  ir           1 of 2 items passed, 2438 s
          fail drop/VDD: 2.6463 % (at most 2.5), 18.5 mV at u_port4 (517.968, 96.28)
  PASS  drc          3 of 3 items passed, 4608 s
  PASS  exceptions   3 of 3 items passed, 6328 s
  PASS  clocks       34 of 34 items passed, 6328 s
  PASS  constrained  19 of 19 items passed, 6333 s
  PASS  sdc          28 of 28 items passed, 6342 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN dmp_top (not signed off): 28 passed; open: ir, slack; not
          applicable: frozen, antenna, faults, record

====================================  ==================================================
Check                                 Result
====================================  ==================================================
lock, rebuilt (supply bumps), size    pass
design, bench, coverage               pass (lines 99.8%, branches 99.8%)
mutants                               pass (30 of 30; control 16 of 20, survivors below)
gatesim, equiv, rtl                   pass
structure, crossings                  pass
placement, macros, grid, routing      pass
lvs                                   pass (SRAMs as black boxes, taken by their pins)
parasitics, corners, power            pass
electrical                            pass
slack                                 open: setup at func SS -13.3 ps, 58 of 26,288
                                      endpoints, all payload inputs; hold +8.6 ps
ir                                    open: 2.65% on VDD (limit 2.5%); VSS passes
drc                                   pass (sampled windows, see below)
sdc, clocks, constrained, exceptions  pass
levels                                pass (the partition's run says PASS)
goals                                 pass (1.99 and 8 blocks a cycle)
====================================  ==================================================

Notes that the command printed with its passes::

  PASS  drc          note: the deck ran on 288 of the die's 1440 windows; --seed draws others
                     note: 276144 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  exceptions   note: not proved here, and so in need of the project's proof or assertion:
                     the multicycle paths, or false paths inside one clock, at constraints/dmp_top/func.sdc:105
  PASS  mutants      note: survivor 92 (control): rtl/dmp_wr_pack.sv:132: u_port4.u_wr_pack.lane_valid[0] stuck at 0
                     note: survivor 99 (control): rtl/dmp_rate_adapt.sv:70: u_port4.u_ecc_dec.tx_rst_n stuck at 1
                     note: survivor 100 (control): rtl/dmp_rate_adapt.sv:256: '!check_valid' stuck at 0
                     note: survivor 103 (control): rtl/dmp_port_csr.sv:156: u_csr4.u_ded_count.rst_n stuck at 1

The false path at ``func.sdc:105`` is the hold false path onto the scan links,
which rests on the equivalence check with ``scan_en`` at 0, as at the
partition. The shift mode's payload false path rests on
``scripts/shift_capture.tcl`` (the exceptions check does not search shift
mode). The four surviving control mutants have no test that kills them yet,
and stay listed here as a weakness of the bench.

Setup
-----

The sign-off command times the top by the partition's Liberty views. The
payload's reference register is ``u_csr0.east_req_data[8]`` at the west end
(645 ps late at SS), and the payload into the partitions misses by up to
13.3 ps, the byte counts first. The partitions' clock pins hang two trunk
buffers above the taps, under ``core_clk_trunkw_2`` and ``core_clk_trunke_2``
(ten loads, 85 fF each). Flat timing of both levels' netlists meets this setup
(+11.4 ps) and misses the payload's hold at FF by 9.5 ps, where sign-off, with
the views, reads hold +12.4 ps in the functional mode at FF; see
``dmp_top_closure``, section Not checked.

Drop
----

The drop is worst inside a partition midway between two bump rows (18.5 mV at
``u_port4``, x 518 um, y 96 um), with each partition at its own run's 40 mW.
It was 4.10% on VDD and 3.69% on VSS with the sparser mesh of the previous run;
VSS now passes.

Not checked
-----------

The SRAMs have a typical timing view only, so their paths at SS and FF are
estimates under a 10% derate, and their power is the specification's 2 mW each.
The partitions are timed by their Liberty views; flat timing of both levels is
in ``dmp_top_closure``. The drc check ran on a sample of 288 windows.
