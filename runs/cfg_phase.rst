cfg_clk divider and phase after reset
=====================================

cfg_clk is core_clk divided by two in ``dmp_clkrst``, and the AXI master
finds its phase from ``cfg_phase``. The design review (row C2) asked what the
divider does when ``rst_n`` falls at any point of the core_clk cycle and rises
at any offset to it. ``make check-cfg-phase`` answers that with a bench of
``dmp_clkrst``, ``dmp_regs`` and ``dmp_regbus_turn`` and a model master that
follows the interface document's rule (section Register port). The figures
below are from its run with the RTL frozen at ``e0cc4ab`` (seed 1, 41 s).

What the bench does
-------------------

``rst_n`` falls and rises at 67 offsets in the 678 ps period (every ps near
both core_clk edges and the middle, every 13 ps elsewhere), each fall offset
with each rise offset, once in cfg_clk's high phase and once in its low
phase, and some of them during an access. That is 8,979 resets, 1,060 of
them during a release and 7,556 during an access. Five groups of checks:

=========  ===============================================================
Group      Holds
=========  ===============================================================
PULSE      no cfg_clk high or low phase shorter than a core_clk period,
           except the one cut when ``rst_n`` falls (reported)
RELATION   ``cfg_phase`` is 0 at once when ``rst_n`` falls and toggles on
           each cfg_clk rising edge after reset, first at C+10
ORDER      the divider, then the cfg_clk domain after four cfg_clk edges,
           then the core_clk domain
LOCK       the master changes its outputs half a core cycle after a
           cfg_clk edge, after every reset
ACCESS     reads and writes are answered, with the right data
=========  ===============================================================

Results
-------

C is the first core_clk edge that takes the release. It is the edge after the
rise or the one after that (134 and 8,845 of the resets), and that is the only
place where the offset enters.

===========================================  ===========
Event                                        core edge
===========================================  ===========
divider released                             C+1
first cfg_clk rise                           C+2
cfg_clk domain out of reset                  C+8
core_clk domain out of reset, first toggle   C+10
master relocked                              C+11
first access accepted                        C+14
===========================================  ===========

cfg_clk came back on the other core_clk edge after 4,485 of the 8,979 resets,
so a master must find the phase again after every reset. When ``rst_n`` falls
with ``cfg_phase`` high, the asynchronous fall looks like a toggle to a master
that follows the rule literally, and it took the wrong edge 1,929 times. The
first real toggle at C+10 relocks it before any ready output rises, so no
access went wrong. When ``rst_n`` falls in cfg_clk's high phase the phase is
cut short (0 to 677 ps wide). No register in the RTL is clocked on cfg_clk's
falling edge, and every cfg_clk register, the outputs ``cfg_phase``, the ready
and valid outputs and ``irq`` are in reset or gated off by then.

Each group is seen failing on a fault, and the unfaulted design passes:

===============================================  ==================
Fault                                            Failing groups
===============================================  ==================
cfg_clk from a clock gate on core_clk            PULSE
``cfg_phase`` not gated by the domain reset      RELATION
divider released straight from ``rst_n``         RELATION, ORDER
core_clk domain released on ``rst_n``            ORDER
master takes the edge where it sees the change   LOCK, ACCESS
master locks once only                           LOCK, ACCESS
===============================================  ==================

A synchronous divider reset passes as well and leaves no cut phase; nothing
needs it, so the design stays as it is.

What this does not cover
------------------------

- The bench has no delays. Metastability enters only as the two outcomes of
  the release edge, and the cut high phase's minimum pulse width is not timed.
- In a simulation without delays cfg_clk comes from a register, so a cfg_clk
  register takes a core_clk register's value launched at the same edge. The
  routed design takes it one cfg_clk cycle later (``core_live``,
  ``resp_toggle`` to ``resp_capture``, ``irq_ports`` to ``irq_capture``). The
  top bench's longest answers leave room for that (13 of 16 cfg_clk cycles for
  port pages, 11 of 16 for ``irq``); gate-level runs were not checked for it.
- When ``rst_n`` falls exactly on the edge that would release a synchronizer,
  its output can rise for an instant (once in the sweep). It is harmless here
  and no static check covers it.
- The top's own reset chain is not in this bench, and the ORDER and RELATION
  checks hold the present synchronizer depths.
