Repaired RTL on a new layout: the payload window and rst_n in shift
===================================================================

The RTL repairs of this round (the 257b layout of IEEE 802.3 clause
91.5.2.5, the tx reset without tx_clk, the payload held through the flush,
the overflow error block, reads in a marker gap, the overflow stop at 64
words with shorter pointer views, and the settle after a restart) and the new
cfg_phase and SRAM-port budgets went through the flow of both levels from the
sources, with ``make check-flat-timing`` read after each run. Each row is one
flow run at 8 or 10 threads; it took 7 to 11 minutes.

Flat timing found two faults that the flow's own reports did not show. The
flow's stage reports load both corners in one session, and read the top's
core_clk setup at +4.6 ps where flat timing, one corner at a time as sign-off
times, read -11.4 ps on the same database.

rst_n in shift mode
-------------------

The partition's tx reset now clears its reset stage asynchronously, so in
shift mode, where the synchronizers are bypassed, ``rst_n`` reaches the tx
registers' reset logic through that stage. ``rst_n`` enters at the west edge,
and port 7 sits at the east end, 865 um away::

  Startpoint: rst_n (input port)
  Endpoint: u_port7/u_rate_adapt.pointer_after[0]$_SDFFE_PP1P_
       0.04 2022.65 ^ u_port7/u_rate_adapt.pointer_after[0]$_SDFFE_PP1P_/D (SDFHx2_ASAP7_75t_R)
    2000.00 2000.00   max_delay
                -54.50   slack (VIOLATED)

The bound on ``rst_n``'s paths in shift mode is our own, so it went from half
a scan_clk period to three quarters (3,000 ps). The tester changes ``rst_n``
only between shifts, and the quarter period that is left is what the scan
ports have. Flat shift SS then read +277.2 ps.

The payload window
------------------

The payload's input delay counts from the top's mean register, and the
partition's registers capture it. The two trees scale differently with the
corner: at SS the top's reference register lags the partition's registers by
about 100 ps, and at FF it leads the gearbox's registers by up to 57 ps. The
payload therefore loses setup at SS and hold at FF. The byte count also
fans out inside the partition to short paths, which need hold buffers, and to
the gearbox's clock gate, whose clock arrives about 100 ps before the
registers' and which has no setup to spare::

  Startpoint: pld7_bytes[2] (input port clocked by core_clk)
  Endpoint: u_port7/u_gearbox.u_data_gate.u_cell
        621.77  621.77   clock network delay (propagated)
        260.00  881.77 v input external delay
     1   29.96  913.13 v hold79796/Y (BUFx2_ASAP7_75t_R)
     1   21.76  934.89 v hold74456/Y (BUFx2_ASAP7_75t_L)
     1   20.02  954.92 v input3636/Y (BUFx3_ASAP7_75t_L)
     3   33.86  988.78 v u_port7/input45/Y (BUFx2_ASAP7_75t_R)
          0.71 1066.14 v u_port7/u_gearbox.u_data_gate.u_cell/ENA (ICGx3_ASAP7_75t_L)
        421.44 1099.41   clock network delay (propagated)
                -27.22   slack (VIOLATED)

Hold buffers ahead of the fan-out, in the top, delay the clock gate's way as
well. The fix keeps every hold buffer behind the fan-out: the top's hold
repair leaves the payload's nets and input buffers alone (flow/dmp_top
clock.tcl), the partition pads its short paths against an input 10 ps early,
and the byte count is budgeted 20 ps earlier for setup (360 ps), with its
top input buffers in SLVT.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Flat func SS setup (ps)
     - Flat func FF hold (ps)
     - Failing endpoints
   * - Repaired RTL, payload budgets of release 1.0 (min -25 and -30 ps)
     - -11.4
     - passed
     - 581
   * - The top's ECO relaxes payload delay cells under 30 ps
     - -11.4
     - passed
     - 158
   * - Partition payload minimum 0 ps
     - -27.2
     - passed
     - 7
   * - The top leaves the payload's nets to no hold repair
     - -25.5
     - -2.5
     - 4
   * - Partition payload minimum -10 ps, input buffers held too
     - -8.5
     - passed
     - 11
   * - Byte count budgeted at 360 ps, its input buffers in SLVT
     - +6.9
     - +3.1
     - 0

The third row lost the partition's padding, so the top's hold repair padded
ahead of the fan-out instead. In the fourth the top could not insert, but it
could still resize an input buffer to a delay cell (HB3, 64 ps). The last row
is commit ``77cc664``. ``make signoff`` rebuilt both levels from an empty
build at that state and flat timing read the same +6.9 and +3.1 ps, with 103
of 103 checks passed, the skew across levels 90.8 ps at SS and the SRAM write
clocks' lead 103.4 to 156.1 ps at FF.

Not run: a sweep of the partition's payload minimum between -10 and -25 ps,
and any change to the two trees' corner scaling, which the clock structure
sets.
