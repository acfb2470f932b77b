Hand-off views and the stand-alone SDC
======================================

This run built the views that leave the block and checked the two that the
flow does not already check: the SDC, whose port budgets must stand without the
sign-off helper, and the top's Liberty view on its port paths. The layouts were
not rebuilt for it. The top was rebuilt twice meanwhile by the routed-ECO work
that ``b3b96ba`` commits, so every step was run again on the last one. The
figures below are on the partition's ``final.odb`` sha256 ``aef63e617cc2`` and
the top's ``8d3675d25def``, which ``build/handoff/MANIFEST.rst`` names.

Stand-alone SDC
---------------

``make sdc-port`` and ``make sdc-top`` run ``scripts/resolve_sdc.tcl`` in the
router. It loads the final database and SPEF as scenes of both modes at SS, TT
and FF (the top with the partition's view of each corner and the SRAM's
typical view), reads the project's SDC with a wrapper around
``at_mean_arrival`` that records each answer, and writes
``build/<level>/sdc/<mode>.sdc`` with every call replaced by an explicit
``-reference_pin``. Each run takes one to one and a half minutes on 4 threads.
From the top's log::

  resolve_sdc: func core_clk -reference_pin u_csr7.east_req_data[0]$_DFF_P_/CLK, 0.1 ps from the mean at most (SS 0.0, TT 0.1, FF 0.0)
  resolve_sdc: func tx_clk_2 -reference_pin u_rbuf2.codeword[1].u_sec_gray.gray[3]$_DFF_P_/CLK, 5.0 ps from the mean at most (SS 5.0, TT 3.1, FF 1.8)
  resolve_sdc: shift scan_clk -reference_pin u_rbuf1.codeword[2].u_ded_receiver.u_sync.stage2[0]$_DFF_P_/CLK, 0.7 ps from the mean at most (SS 0.1, TT 0.7, FF 0.3)

The first check of the partition's shift SDC failed: OpenSTA timed scan_clk
setup at SS to +1783.7 ps with it, against +702.2 ps with the project's SDC.
With the stand-alone SDC every output of the partition was unconstrained, and
no message said so. The helper had picked ``u_ecc_enc.wr_data[68]``, behind
the clock gate ``u_ecc_enc.u_data_gate``. In shift mode scan_en holds that
gate's test enable at 1, and OpenSTA and OpenROAD then pass only the falling
edge of the clock through it, while the router passes both (``report_arrival``
at SS)::

  sta      u_ecc_enc.u_data_gate.u_cell/GCLK     (scan_clk v) r ---:--- f 2088.17:2103.75
  sta      u_ecc_enc.wr_data[68]$_DFF_P_/CLK     (scan_clk v) r ---:--- f 2151.43:2178.83
  router   u_ecc_enc.u_data_gate.u_cell/GCLK     (scan_clk ^) r 86.35:101.56 f ---:---
  router   u_ecc_enc.wr_data[68]$_DFF_P_/CLK     (scan_clk ^) r 148.78:176.15 f ---:---

An input or output delay counted from a pin with no rising arrival is dropped.
The helper in OpenSTA never meets this, because it ranks only pins with a
rising arrival there. The fix is in the resolution: a pin that a clock gate
held open by case analysis feeds gives way to the register nearest the mean
among the others, by the helper's own rule. Only the partition's scan_clk
needed it (``u_ecc_enc.wr_addr[0]``, 7.2 ps off the mean against 5.1 ps).

========================================  ==================  ==================
Partition, shift, SS, scan_clk setup      before              after
========================================  ==================  ==================
stand-alone SDC                           +1783.7 ps          +701.9 ps
project SDC with the helper               +702.2 ps           +702.2 ps
outputs constrained                       none                all
========================================  ==================  ==================

Check of the SDC
----------------

``make check-handoff-sdc`` (``scripts/check_handoff_sdc.py``) runs OpenSTA 3.1
two sessions at a time, one level and corner a session, the top through the
partition's view of the corner. Each stand-alone SDC is read with a trace that
stops any ``source`` from ``/opt/signoff``, and must read without an error or
an unknown object. Its worst slack per path group, setup at SS and hold at FF,
must match the project's SDC in the same session within 5 ps. That bound covers
the pins' distance from each corner's mean (up to 5.0 ps, tx_clk_2) and, in
shift mode, OpenSTA's own mean, which leaves out the registers behind held
gates. The first runs used 2 ps and failed the top's shift setup by 3.1 ps for
that second reason, so the bound was set from the pin distances in the
resolution log. The last run took about 12 minutes and ended
``41 passed, 0 failed``.

========  =====  ======  ======  ========================  ===========
Level     Mode   Corner  Groups  Largest difference        Group
========  =====  ======  ======  ========================  ===========
dmp_port  func   SS      3       0.0 ps                    core_clk
dmp_port  func   FF      2       0.3 ps                    tx_clk
dmp_port  shift  SS      1       0.3 ps                    scan_clk
dmp_port  shift  FF      1       0.0 ps                    scan_clk
dmp_top   func   SS      12      1.0 ps (+4.2 and +3.2)    core_clk
dmp_top   func   FF      11      0.0 ps                    every group
dmp_top   shift  SS      2       3.3 ps (535.8 and 539.1)  scan_clk
dmp_top   shift  FF      1       0.0 ps                    scan_clk
========  =====  ======  ======  ========================  ===========

The figures in brackets are the two worst slacks, stand-alone first. The
3.3 ps at the top in shift mode is the difference in late clock arrival
between the two reference registers in OpenSTA. On the layout before the ECO,
where it read 3.1 ps, they arrived at 755.7 and 758.8 ps at SS. The same check
passed on the top's two earlier layouts (sha256 ``433c60598eb9`` and
``a9aca57cf366``).

``HANDOFF_SDC_ARGS="--wrong-pin --levels dmp_top --modes func"`` checks a copy
of the top's functional SDC whose first reference pin is renamed, and failed as
it should::

  FAIL  dmp_top func SS resolved read: the session ended with 1, see build/dmp_top/sdc/check/func_SS_wrong_pin.log
        Warning 363: func_wrong_pin.sdc line 46, pin 'u_csr7.east_req_data[0]$_DFF_P__wrong/CLK' not found.
        check_handoff_sdc: error: Error 130: func_wrong_pin.sdc line 47, pin  not found.
  0 passed, 2 failed

The top's Liberty view against flat timing
------------------------------------------

``make view-paths`` (``scripts/view_paths.tcl``, in the router) times eleven
port paths of the top twice at SS and FF: through ``dmp_top_<corner>.lib`` in
a wrapper of the top's ports, and flat through both netlists with their SPEF,
read as ``scripts/flat_timing.tcl`` reads them. Both sessions have the same
clocks, 20 ps input transitions, 10 fF loads and the SDC's derates, propagate
the clocks, and put each budget at 0 ps from the clock edge at the block's pin.
The figure is then the view's arc or constraint: setup and hold before and
after the edge for inputs, clock to output for outputs.

===================  ==========================  ======  ======  =========
Port                 Figure                      View    Flat    View-flat
===================  ==========================  ======  ======  =========
``pld0_data[0]``     setup, SS                   -263.9  -263.8  -0.1
``pld0_data[0]``     hold, FF                    332.6   332.7   -0.1
``pld3_data[2]``     setup, SS                   -278.2  -278.0  -0.2
``pld3_data[2]``     hold, FF                    351.6   351.5   0.1
``pld3_bytes[6]``    setup, SS                   -256.7  -256.4  -0.3
``pld3_bytes[6]``    hold, FF                    352.2   352.0   0.2
``pld7_data[511]``   setup, SS                   -238.9  -238.6  -0.3
``pld7_data[511]``   hold, FF                    333.1   332.9   0.2
``s_axi_awvalid``    setup, SS                   -164.8  -164.8  0.0
``s_axi_awvalid``    hold, FF                    311.3   311.3   0.0
``s_axi_wdata[31]``  setup, SS                   -255.3  -254.8  -0.5
``s_axi_wdata[31]``  hold, FF                    315.2   315.2   0.0
``cli0_data[0]``     clock to output, late, SS   509.5   508.4   1.1
``cli0_data[0]``     clock to output, early, FF  232.3   232.1   0.2
``cli4_valid``       clock to output, late, SS   559.7   558.4   1.3
``cli4_valid``       clock to output, early, FF  228.6   228.6   0.0
``cli7_data[527]``   clock to output, late, SS   534.5   533.2   1.2
``cli7_data[527]``   clock to output, early, FF  239.9   239.8   0.1
``s_axi_rdata[0]``   clock to output, late, SS   854.4   853.7   0.7
``s_axi_rdata[0]``   clock to output, early, FF  449.9   450.7   -0.7
``s_axi_rvalid``     clock to output, late, SS   1192.4  1192.1  0.3
``s_axi_rvalid``     clock to output, early, FF  462.3   462.7   -0.4
===================  ==========================  ======  ======  =========

The view agrees within 1.3 ps on every path (ps, counted from the clock pin).
Three things had to be right first. With the view timed without derates, the
clock-to-output arcs came out 23 to 25 ps short at SS and 12 ps long at FF,
which is 5% each way: the view's delay arcs are written without the derate,
and its check arcs with it. With ideal clocks the router moves the view's
clock edge by the model's clock tree path (about 380 ps for the setup of
``pld0_data[0]`` at SS), so both sessions propagate the clocks. And the
register port's arcs are related to ``core_clk``, so its budgets count from
that pin in both sessions.

A first run on the layout before the ECO (views of sha256 ``433c60598eb9``)
differed by 8.9 ps on the setup of ``pld3_data[2]`` and by 41.8 ps on the late
clock to output of ``s_axi_rvalid`` at SS, and within 1.3 ps elsewhere. The ECO
rebuilt the top while its flat sessions ran, so which netlist they read is not
certain, and the difference was not pursued.

Hand-off
--------

``make handoff`` checked every input, then copied the views and wrote the
manifest in about two minutes::

  handoff: dmp_top GDS, top cell dmp_top, 8 copies of dmp_port merged from its GDS, 72 fakeregfile_64x64 empty
  handoff: dmp_port hold buffers 4.25% of cell area, SLVT 1.1% of cells
  handoff: dmp_top hold buffers 6.90% of cell area, SLVT 1.6% of cells

The top's ``final.gds`` already held the partitions, which the GDS stage merges
from the partition's own GDS. The SRAMs stay empty cells, since the kit has no
layout of them. The kit has one set of extraction rules, so each level hands
off one SPEF for all three corners. The cell figures are counted from each
level's ``final.def`` with the rules of ``scripts/check_cells.py``, which gave
the same figures when run on its own.

==========  ==================  =========  ============  =========
Level       Hold buffers        Limit      SLVT share    Limit
==========  ==================  =========  ============  =========
dmp_port    4.25% (326.8 um2)   under 7%   1.1%          35%
dmp_top     6.90% (454.8 um2)   under 7%   1.6%          35%
==========  ==================  =========  ============  =========

While the ECO rebuilt the top, the hand-off script refused the half-written
state (``build/dmp_top/final.def is not the file that gds.sha256 read``).

Open
----

- In shift mode OpenSTA 3.1 gives a rising scan_clk arrival to 811 of the
  partition's 10,758 register clock pins at FF, and the router to all of them.
  The others sit behind clock gates that scan_en holds open. If sign-off times
  shift mode this way, its shift-mode setup and hold leave out most registers
  of both levels. This run did not look into sign-off's own reports for it.
- The check compares setup at SS and hold at FF only. The TT views and SDC
  scenes are not compared with anything.
- The view check covers eleven ports at the slews and loads above, not the
  whole table of each arc.
- The register port's arcs relate to ``core_clk``, so a chip timer checks
  their setup against the next core_clk edge, one cycle before the cfg_clk
  edge that captures them. The integration notes ask the chip for two cycles.
- ``check-handoff-sdc`` and ``view-paths`` are not in CI.
- Every figure that rests on the SRAM's typical view is an estimate.
