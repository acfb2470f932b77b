Equivalence of both levels
==========================

We proved the last netlist of each level equal to its RTL with the equivalence
checker, through ``make equivalence`` and ``scripts/equivalence.py``. The make
target takes the output of the furthest stage that the level finished
(``final.v``, else the routed, clock tree or placed database, else
``synth.v``). For a database the placer writes the netlist first. The script
then runs synthesis again in its own folder to get the inner stages that guide
the proof, writes a flat reference from the RTL, and checks a copy of the
netlist against it in ``/var/cache/pollux/build/equivalence/LEVEL``. The job
templates and the tool commands are in ``tools/``.

The proof holds for the functional mode. ``scan_en`` and ``test_mode`` are held
at 0, and ``scan_out`` is left out of the reference and of the netlist copy,
because the chains exist only after stitching. Every clock port is listed
(``core_clk`` and ``tx_clk`` in the partition, ``core_clk``, ``scan_clk`` and
``tx_clk_0`` to ``tx_clk_7`` at the top). At the top the partition is a black
box and the 72 SRAMs are library cells, so both are compared at their pins
(80 boxes, 19,672 pins). Registers are not paired one to one, and every
power-up of the netlist must act as one of the RTL.

Results
-------

All runs used 4 threads. The check time is the checker alone, and the total
includes the netlist, the second synthesis and the reference.

==========  ==============================================  ====  ===========  ===========
Level       Netlist                                         Exit  Check        Total
==========  ==============================================  ====  ===========  ===========
dmp_port    ``final.v``, routed and finished (4 runs)       0     16 to 23 s   31 to 44 s
dmp_top     ``synth.v``                                     0     7 to 9 s     19 to 23 s
dmp_top     placed database                                 0     10 s         23 s
dmp_top     clock tree database                             0     9 to 11 s    21 to 25 s
==========  ==============================================  ====  ===========  ===========

``make equivalence`` took 64 to 70 s for both levels, one after the other, on the
partition's ``final.v`` and the top's clock tree database. The partition
netlist had 34,984 instances (sha256 ``300941e34c66``). The top's routing had
not finished when this record was written, so its ``final.v`` did not exist.
Its clock tree netlist (60,349 instances) already holds the scan swap, the
stitched chains with their 272 lockup latches and the clock trees. The checker
dropped its 13,959 tap cells, which have no signal pins. Neither level needed
to be split into units, since each proof took under half a minute.

Deliberate failures
-------------------

``EQUIVALENCE_ARGS=--change-gate`` makes the script check a copy in which the
first ``AND2x2`` of the netlist becomes an ``OR2x2``. Both levels failed as
they should, with exit 1 and the line ``FAIL  equivalence LEVEL``.

==========  ===============================  ==============================  ====  =====
Level       Changed instance                 First differing output          Exit  Check
==========  ===============================  ==============================  ====  =====
dmp_port    ``_40069_`` in ``final.v``       ``ev_idle_inserted``, cycle 8   1     74 s
dmp_top     ``_29560_``, clock tree netlist  ``irq``                         1     33 s
==========  ===============================  ==============================  ====  =====

At the top the checker named the changed cell itself. In the partition it
pointed at ``u_ecc_enc.wr_data[100]``, in the cone of the change. A job whose
wall budget ran out (5 s in a trial, 1,800 s in the templates) ended with
exit 2, and the script reported it as a failure.

Not checked
-----------

- Scan shift. With ``scan_en`` at 0 the chains are outside the proof, and the
  scan shift simulation covers them.
- Glitches on clocks and resets, and the clock-domain crossings. The check for
  them is off, as a proof with several clocks needs, and they are left to the
  crossing check of sign-off. A trial on the partition with it on ended without
  an answer (exit 2) after its 300 s budget.
- ``cfg_clk`` is not in the clock list. It is made inside the top by the
  divider, and the checker refuses a clock that is not an input port (exit 4),
  so the divider is proved as logic on ``core_clk``.
- A register-by-register proof. Paired one to one, the partition's clock-gate
  cells and a lockup latch found no partner (exit 1), and we did not pursue it.
- The top's routed and finished netlists, which ``make equivalence`` will take
  once the top gets that far.
