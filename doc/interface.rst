====================
Pollux-DMP interface
====================

Pollux-DMP meets the chip at eight payload ports on its north edge, eight
client ports on its south edge and an AXI4-Lite register port at its west end,
where the core clock, reset and scan pins enter too. The design behind them,
with its derivations, is in the Pollux-DMP specification. Widths are given
for ``BLOCK_LANES`` = 2. At 1 the payload is 256 bits with a 6-bit byte count
(0 to 32), the client word is 264 bits (four blocks) and the partition's word
is 282 bits (two codewords).

Top-level ports
===============

Budgets are input or output delays, minimum and maximum, relative to the named
clock. ``<n>`` is the port number 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 11 17 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - clock
     - Core clock, 1.475 GHz, west edge
   * - ``scan_clk``
     - in
     - 1
     -
     - clock
     - Shift clock, 250 MHz, west edge
   * - ``rst_n``
     - in
     - 1
     - none
     - asynchronous
     - Block reset, active low
   * - ``test_mode``
     - in
     - 1
     - none
     - static
     - 1 in shift mode. Changes only while the clocks are stopped.
   * - ``scan_en``
     - in
     - 1
     - none
     - static
     - Shift enable and test enable of all clock gates. 1 in shift mode.
   * - ``scan_in[15:0]``
     - in
     - 16
     - ``scan_clk``
     - in 0 to 1,000 ps (shift)
     - Scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - ``scan_clk``
     - out 0 to 1,000 ps (shift)
     - Scan chain outputs
   * - ``pld<n>_data[511:0]``
     - in
     - 512
     - ``core_clk``
     - in 0 to 260 ps
     - Payload word of port n, north edge above partition n
   * - ``pld<n>_bytes[6:0]``
     - in
     - 7
     - ``core_clk``
     - in 0 to 260 ps
     - Valid bytes of the payload word, 0 to 64
   * - ``tx_clk_<n>``
     - in
     - 1
     -
     - clock
     - Client clock of port n, 781.25 MHz within 100 ppm, south edge
   * - ``cli<n>_data[527:0]``
     - out
     - 528
     - ``tx_clk_<n>``
     - out 0 to 500 ps
     - Eight 66b blocks of port n, south edge
   * - ``cli<n>_valid``
     - out
     - 1
     - ``tx_clk_<n>``
     - out 0 to 500 ps
     - Client word valid
   * - ``s_axi_awaddr[11:0]``
     - in
     - 12
     - ``cfg_clk``
     - in 0 to 680 ps
     - Write address (byte address)
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``cfg_clk``
     - in 0 to 680 ps
     - Write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - ``cfg_clk``
     - out 0 to 680 ps
     - Write address ready
   * - ``s_axi_wdata[31:0]``
     - in
     - 32
     - ``cfg_clk``
     - in 0 to 680 ps
     - Write data
   * - ``s_axi_wstrb[3:0]``
     - in
     - 4
     - ``cfg_clk``
     - in 0 to 680 ps
     - Write strobes, bit i for byte lane i
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``cfg_clk``
     - in 0 to 680 ps
     - Write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - ``cfg_clk``
     - out 0 to 680 ps
     - Write data ready
   * - ``s_axi_bresp[1:0]``
     - out
     - 2
     - ``cfg_clk``
     - out 0 to 680 ps
     - Write response, always OKAY (0)
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``cfg_clk``
     - out 0 to 680 ps
     - Write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - ``cfg_clk``
     - in 0 to 680 ps
     - Write response ready
   * - ``s_axi_araddr[11:0]``
     - in
     - 12
     - ``cfg_clk``
     - in 0 to 680 ps
     - Read address (byte address)
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``cfg_clk``
     - in 0 to 680 ps
     - Read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - ``cfg_clk``
     - out 0 to 680 ps
     - Read address ready
   * - ``s_axi_rdata[31:0]``
     - out
     - 32
     - ``cfg_clk``
     - out 0 to 680 ps
     - Read data
   * - ``s_axi_rresp[1:0]``
     - out
     - 2
     - ``cfg_clk``
     - out 0 to 680 ps
     - Read response, always OKAY (0)
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``cfg_clk``
     - out 0 to 680 ps
     - Read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - ``cfg_clk``
     - in 0 to 680 ps
     - Read data ready
   * - ``irq``
     - out
     - 1
     - ``cfg_clk``
     - out 0 to 680 ps
     - Interrupt, the OR of IRQ_PORTS
   * - ``cfg_phase``
     - out
     - 1
     - ``cfg_clk``
     - out 0 to 1,035.93 ps
     - Phase of cfg_clk for the AXI master. The block takes 320 ps of the
       core_clk period and the chip's route to the master's core_clk
       register at most 280 ps.

cfg_clk is core_clk divided by two inside the block. The AXI master runs on a
cfg_clk of its own, derived from the same core_clk, and uses ``cfg_phase`` to
line its edges up with ours.

The scan budgets apply in shift mode only, where ``scan_en`` is held at 1.
The RTL has no scan chains, so the testbench does not check them, and only
the timing of the laid-out design can.

Payload port
------------

``pld<n>_data[8k+7:8k]`` is byte k, and the valid bytes are bytes 0 to
``pld<n>_bytes`` - 1. The stream's earliest bit is ``pld<n>_data[0]``, then
bit 1 and so on, byte 0 before byte 1. A word with ``pld<n>_bytes`` = 0 carries
nothing. The port has no ready and takes a word every core_clk cycle, except
while its core side is in reset, or in the flush that follows ``rst_n`` or
CTRL.CORE_RST, when it ignores the payload. No block is written while either
side of the buffer is in flush. A count above 64 is taken
as 64 (above 32 as 32 at ``BLOCK_LANES`` = 1).

Client port
-----------

Block k of a client word (k = 0 to 7, block 0 earliest) is
``cli<n>_data[66k+65:66k]``, with its sync header in bits 66k+1 and 66k. A data
block has bit 66k at 0 and bit 66k+1 at 1, and a control block the reverse.
The type byte of a control block is bits 66k+9 to 66k+2.

``cli<n>_valid`` is low in the marker gaps (the first GAP cycles of each period
of PERIOD cycles) and while the port's tx side is in reset. Otherwise it is
high and the word carries eight blocks of the client stream, inserted idles
or repeated ordered sets, error blocks or Local Fault ordered sets, as the
specification describes.
While it is low, ``cli<n>_data`` holds no meaning.

Register port
=============

The register port is an AXI4-Lite slave with a 12-bit byte address and 32-bit
data, following "omap_mib: Specification", MG-IF-01. Registers are 32 bits
wide at addresses that are multiples of four, and address bits 1 and 0 are
ignored. Unused addresses and bits read as 0, writes to them are ignored, and
all responses are OKAY.

The slave takes at most one write and one read at a time. It accepts a write
once both its address and its data have arrived, in either order or together,
and accepts the next write only after the B response has been taken. Reads go
the same way with the R channel. A write and a read can be in flight together.

The register bus carries one access at a time, and a waiting write goes
before a waiting read. An access is issued when it has been accepted and no
access is ahead of it. A global register answers within 3 cfg_clk cycles of
the issue. An access to a port page travels along the register bus and is
answered within 16 cfg_clk cycles of the issue. An unused address below 0x100
answers as a global register, any other as a port page.
The cycles are counted from
the edge at which the access is issued to the edge at which its valid rises. A
read returns the register as it stands when the read reaches it. The testbench
holds every access of every run to these bounds, and a read that came with a
write to the bound after that write's response.

Write strobes apply per byte lane. A write with ``s_axi_wstrb`` = 0 changes
nothing. For RW fields the lanes whose strobe is 0 keep their value. W1C and
W1 fields act only on the lanes whose strobe is set. Any write to an RC
register with at least one strobe set clears the whole register.

``cfg_phase`` is a register on our cfg_clk that is 0 in reset and toggles every
cfg_clk cycle after. A master on core_clk therefore sees it change every two
core cycles, right after each rising edge of our cfg_clk, and takes the core
edge before each change as a cfg_clk edge. The master must see ``cfg_phase``
toggle before its first access after every reset, because cfg_clk can start
again on either core_clk edge, depending on where ``rst_n`` rises against
core_clk. The fall of ``cfg_phase`` when ``rst_n`` falls is asynchronous and
does not mark a cfg_clk edge. The first toggle comes ten core_clk cycles after
the first core_clk edge that takes the release, two cycles before any ready
output can rise.

When ``rst_n`` falls while cfg_clk is high, the divider is cleared at once
and the high phase of cfg_clk ends early. No register is clocked on the
falling edge of cfg_clk, and every cfg_clk register is in reset by then.

While the cfg_clk domain is in reset, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid`` and ``irq`` are forced
low, at once when ``rst_n`` falls. The ready outputs stay low until the
core_clk domain, whose register bus sits behind them, has also left reset.
They rise at most 14 core_clk cycles after the first core_clk edge that takes
the release. A request that is waiting then is accepted in the first cycle
after.

Register map
============

The registers follow the conventions of "omap_mib: Register Map" (access
types as in its opening table, fields as in its section Fields) and of
"omap_mib: Specification", section 2.2. Sticky flags are set by events and
cleared by writing one, and counters are 16 bits wide, saturate and are
cleared by any write to their register, with an event in the cycle of the
clear kept (MG-RF-05). The interrupt is the OR of the enabled flags (MG-RF-06).
SEC and DED are counted per buffer (MG-ED-01), and an injection goes into the
next word written to a buffer (MG-ED-02). Each port has separate ECC counters
and an injection register, so there is no channel select and no global ECC
clear.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Access
     - Meaning
   * - RO
     - Read only
   * - RW
     - Read and write
   * - WO
     - Write only: an argument of the command written with it, reads as zero
   * - W1
     - Write one: command, reads as zero
   * - W1C
     - Sticky flag, write one to clear
   * - RC
     - Read only, any write to the register clears it

The global registers sit in ``dmp_regs`` on cfg_clk and are reset by the
cfg_clk domain's reset. Port n's registers sit in its station on core_clk at
base address 0x100 x (n + 1), that is 0x100 to 0x800, and are reset by the
core_clk domain's reset. The port's soft resets leave them alone.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Address
     - Register
     - Description
   * - 0x000
     - ID
     - Identification and version of the register map
   * - 0x004
     - PARAMS
     - Parameters of the block
   * - 0x008
     - SCRATCH
     - Scratch register for software
   * - 0x010
     - IRQ_PORTS
     - Ports with a pending interrupt
   * - base + 0x00
     - CTRL
     - Soft resets of the port
   * - base + 0x04
     - MARKER
     - Marker gap period and length
   * - base + 0x08
     - THRESH
     - Fill thresholds of the rate buffer
   * - base + 0x0C
     - STATUS
     - Lock, flush and fill
   * - base + 0x10
     - EVENTS
     - Event flags
   * - base + 0x14
     - IRQ_EN
     - Interrupt enable of the event flags
   * - base + 0x18
     - CNT_LOCK
     - Lock losses
   * - base + 0x1C
     - CNT_FLOW
     - Overflow and underrun episodes
   * - base + 0x20
     - ECC_COUNT
     - SEC and DED counters of the port's buffer
   * - base + 0x24
     - ECC_INJECT
     - Error injection into the next word written
   * - base + 0x28
     - CNT_IDLE
     - Idle deletion and insertion

ID
--

Address 0x000.

.. list-table::
   :header-rows: 1
   :widths: 10 16 9 14 51

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:0
     - ID
     - RO
     - 0x444D5001
     - 0x444D50 (DMP) and register map version 1

PARAMS
------

Address 0x004.

.. list-table::
   :header-rows: 1
   :widths: 10 16 9 14 51

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 23:16
     - BUFFER_WORDS
     - RO
     - 64
     - Words of each rate buffer
   * - 11:8
     - PORTS
     - RO
     - 8
     - Number of ports
   * - 3:0
     - BLOCK_LANES
     - RO
     - 2
     - 257b blocks per core cycle per port, the sizing parameter

SCRATCH
-------

Address 0x008.

.. list-table::
   :header-rows: 1
   :widths: 10 16 9 14 51

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:0
     - SCRATCH
     - RW
     - 0
     - Holds what software writes

IRQ_PORTS
---------

Address 0x010.

.. list-table::
   :header-rows: 1
   :widths: 10 16 9 14 51

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 7:0
     - PORTS
     - RO
     - 0
     - Bit n is set while port n has an event flag set whose IRQ_EN bit is
       set. ``irq`` is the OR of these bits and follows a change of a flag or
       enable within 16 cfg_clk cycles of the edge at which the write that
       clears or enables is issued. The testbench times this from the
       write that clears a flag.

CTRL
----

Address base + 0x00.

.. list-table::
   :header-rows: 1
   :widths: 10 16 9 14 51

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 1
     - TX_RST
     - RW
     - 0
     - Holds the port's tx side in reset while 1
   * - 0
     - CORE_RST
     - RW
     - 0
     - Holds the port's core side in reset while 1

MARKER
------

Address base + 0x04. The tx side takes these fields through a qualified
handshake.

.. list-table::
   :header-rows: 1
   :widths: 10 16 9 14 51

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 27:24
     - GAP
     - RW
     - 4
     - Client cycles with ``cli<n>_valid`` low at the start of each period.
       0 gives no gaps.
   * - 16:0
     - PERIOD
     - RW
     - 81920
     - Client cycles from one gap start to the next. With GAP above 0, a
       PERIOD at or below GAP keeps ``cli<n>_valid`` low from the cycle after
       the tx side takes it.

THRESH
------

Address base + 0x08. FILL_HIGH acts on core_clk directly, and the tx side
takes FILL_LOW through the qualified handshake.

.. list-table::
   :header-rows: 1
   :widths: 10 16 9 14 51

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 14:8
     - FILL_HIGH
     - RW
     - 8
     - Deletion in each window of 256 core cycles is limited to the lowest
       ``wr_fill`` of the window before less this value, in words of eight
       blocks. It must be at least FILL_LOW + 4.5, so that deletion and
       insertion keep separate floors (Pollux-DMP specification, section High
       threshold).
   * - 6:0
     - FILL_LOW
     - RW
     - 3
     - Insertion between packets while ``rd_fill`` is below this value. At
       most 64, the highest ``rd_fill`` that the buffer reaches, since above
       it the read side inserts at every packet boundary.

STATUS
------

Address base + 0x0C.

.. list-table::
   :header-rows: 1
   :widths: 10 16 9 14 51

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 14:8
     - FILL
     - RO
     - 0
     - Write-side fill level ``wr_fill``, 0 to 64
   * - 2
     - TX_FLUSH
     - RO
     - 1
     - The tx side is in flush (synchronized to core_clk), or held in reset
       by ``rst_n``
   * - 1
     - CORE_FLUSH
     - RO
     - 1
     - The core side is in flush
   * - 0
     - LOCK
     - RO
     - 0
     - Block lock

The flush bits read 1 from reset until the port's flush handshakes have
completed.

EVENTS
------

Address base + 0x10.

.. list-table::
   :header-rows: 1
   :widths: 10 16 9 14 51

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 4
     - ECC_DED
     - W1C
     - 0
     - A double error was detected in the port's buffer
   * - 3
     - ECC_SEC
     - W1C
     - 0
     - A single error was corrected in the port's buffer
   * - 2
     - UNDERRUN
     - W1C
     - 0
     - The buffer ran empty inside a packet
   * - 1
     - OVERFLOW
     - W1C
     - 0
     - The write side began to drop input at a full buffer (once for each
       overflow episode)
   * - 0
     - LOCK_LOSS
     - W1C
     - 0
     - Block lock was lost

A reset of the port does not set LOCK_LOSS, and words dropped by a flush do
not set OVERFLOW.

IRQ_EN
------

Address base + 0x14.

.. list-table::
   :header-rows: 1
   :widths: 10 16 9 14 51

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 4:0
     - ENABLE
     - RW
     - 0
     - Bit i enables EVENTS bit i onto IRQ_PORTS and ``irq``

CNT_LOCK
--------

Address base + 0x18.

.. list-table::
   :header-rows: 1
   :widths: 10 16 9 14 51

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 15:0
     - LOCK_LOSS
     - RC
     - 0
     - Lock losses

CNT_FLOW
--------

Address base + 0x1C.

.. list-table::
   :header-rows: 1
   :widths: 10 16 9 14 51

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:16
     - UNDERRUN
     - RC
     - 0
     - Underrun episodes, one for each time the buffer ran empty inside a
       packet
   * - 15:0
     - OVERFLOW
     - RC
     - 0
     - Overflow episodes, one for each drop at a full buffer, from the
       first word not written to the write that ends the drop with an error
       block

ECC_COUNT
---------

Address base + 0x20.

.. list-table::
   :header-rows: 1
   :widths: 10 16 9 14 51

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:16
     - DED
     - RC
     - 0
     - Codewords read with a double error
   * - 15:0
     - SEC
     - RC
     - 0
     - Codewords read with a corrected single error

A word holds four codewords, so either counter can step by up to four in one
tx_clk cycle.

ECC_INJECT
----------

Address base + 0x24. A write with SINGLE or DOUBLE set injects an error into
the codewords that CODEWORDS selects in the next word written, and into
codeword 0 when CODEWORDS is 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 9 14 51

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 9
     - DOUBLE
     - W1
     - 0
     - Flip data bits 0 and 1 of each selected codeword
   * - 8
     - SINGLE
     - W1
     - 0
     - Flip data bit 0 of each selected codeword
   * - 3:0
     - CODEWORDS
     - WO
     - 0
     - Bit k selects codeword k. A write that selects none, or whose byte
       lane 0 has no strobe, selects codeword 0. With ``BLOCK_LANES`` = 1 only
       bits 1 and 0 are used, so a write whose used bits are all 0 selects
       codeword 0.

CNT_IDLE
--------

Address base + 0x28.

.. list-table::
   :header-rows: 1
   :widths: 10 16 9 14 51

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:16
     - INSERTED
     - RC
     - 0
     - tx_clk cycles whose word carries inserted blocks, so that a word
       inserted inside a client word counts twice
   * - 15:0
     - DELETED
     - RC
     - 0
     - core_clk cycles in which at least one idle block or repeated ordered
       set was deleted

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one register or
resource.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - AXI read and write accepted in the same cycle
     - The write goes onto the register bus first. A read of the same register
       returns the value after the write, so a read of a counter that the
       write clears returns the events counted since the clear.
   * - Counter clear and its event in the same cycle
     - The event is kept. The counter then holds the events of that cycle,
       which for SEC and DED can be up to four.
   * - Event at a counter of 0xFFFF
     - The counter stays at 0xFFFF.
   * - W1C clear and a new event of that flag in the same cycle
     - The flag stays set.
   * - ECC_INJECT and a word written in the same cycle
     - The injection applies to the first word whose ``wr_en`` is high after
       the cycle in which the request reaches the port, so a word with
       ``wr_en`` high in that cycle keeps its bits. Requests made before that
       word merge codeword by codeword, and a codeword that both SINGLE and
       DOUBLE select gets a double error. A reset of the port's core side
       drops a pending injection. A request that reaches the port while its
       core side is in reset is dropped.
   * - CTRL.CORE_RST against traffic
     - From the cycle the reset reaches the port, its payload is ignored and
       the words in its buffer are discarded. Lock drops, and the client gets
       Local Fault. After CORE_RST returns to 0 and STATUS.CORE_FLUSH reads 0,
       the port takes payload again and hunts. Traffic resumes after lock.
   * - CTRL.TX_RST against traffic
     - From the cycle the reset reaches the tx side, ``cli<n>_valid`` is low
       and the buffer is flushed. The core side keeps lock and drops its
       blocks until the flush ends. It then resumes at the next start, idle
       or ordered set. After TX_RST returns to 0 the client sees a marker gap,
       Local Fault until the flush and the settle after it end, and then
       traffic.
   * - MARKER or THRESH written while traffic flows
     - FILL_HIGH is used by the core side from the cycle after the station's
       register changes. FILL_LOW, PERIOD and GAP reach the tx side through
       the qualified handshake and are taken together in one tx_clk cycle, a
       word boundary. From that cycle the period counter compares against the
       new PERIOD, and a count already at or past it starts a new period in
       the next cycle. A write during a handshake in progress is sent when
       that handshake has finished, so the tx side may skip intermediate
       values but does not take a mix of two writes.
   * - Reads of STATUS, the flags or counters while events occur
     - The read returns the register in the cycle the read reaches it.
       Events of the tx side arrive through their synchronizers a few core
       cycles after they happen.

Partition ports
===============

``dmp_port`` has these ports. All outputs are driven from a register or a
constant. Their budgets are derived in the Pollux-DMP specification, section
Partition port budgets. Widths in parentheses are for ``BLOCK_LANES`` = 1.

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, ``scan_clk`` in shift
   * - ``tx_clk``
     - in
     - 1
     -
     - Client clock, ``scan_clk`` in shift
   * - ``core_rst_n``
     - in
     - 1
     - core
     - Synchronous reset of the core side, active low, from ``rst_n`` or
       CTRL.CORE_RST
   * - ``tx_rst_n``
     - in
     - 1
     - tx
     - Reset of the tx side, active low, from ``rst_n`` or CTRL.TX_RST.
       It clears the partition's tx reset stage at once, also with tx_clk
       stopped, and is released on tx_clk
   * - ``pld_data``
     - in
     - 512 (256)
     - core
     - Payload word
   * - ``pld_bytes``
     - in
     - 7 (6)
     - core
     - Valid bytes, 0 to 64 (0 to 32)
   * - ``cli_data``
     - out
     - 528 (264)
     - tx
     - Eight (four) 66b blocks
   * - ``cli_valid``
     - out
     - 1
     - tx
     - Word valid, low in marker gaps and while the tx side is in reset
   * - ``wr_en``
     - out
     - 1
     - core
     - Write one word into the rate buffer
   * - ``wr_addr``
     - out
     - 6
     - core
     - Word address of the write
   * - ``wr_data``
     - out
     - 564 (282)
     - core
     - Four (two) codewords of 141 bits
   * - ``wr_ptr``
     - out
     - 7
     - core
     - Binary write pointer with wrap bit, after the write
   * - ``wr_fill``
     - in
     - 7
     - core
     - Write-side fill level, 0 to 64
   * - ``wr_flush``
     - in
     - 1
     - core
     - The core side is held in flush: pointer 0, no writes, input dropped
   * - ``rd_en``
     - out
     - 1
     - tx
     - Read one word
   * - ``rd_addr``
     - out
     - 6
     - tx
     - Word address of the read
   * - ``rd_data``
     - in
     - 564 (282)
     - tx
     - SRAM read data, valid the cycle after the SRAM sampled ``rd_en``, held
       while ``rd_en`` is low
   * - ``rd_ptr``
     - out
     - 7
     - tx
     - Binary read pointer with wrap bit
   * - ``rd_fill``
     - in
     - 7
     - tx
     - Read-side fill level, 0 to 64, formed from the synchronized write
       pointer and ``rd_ptr`` of the same cycle without a register
   * - ``rd_flush``
     - in
     - 1
     - tx
     - The tx side is held in flush: pointer 0, no reads, Local Fault out
   * - ``rd_lock``
     - in
     - 1
     - tx
     - The core side's lock, synchronized in the top
   * - ``lock``
     - out
     - 1
     - core
     - Block lock
   * - ``cfg_fill_high``
     - in
     - 7
     - core
     - FILL_HIGH
   * - ``cfg_inject_single``, ``cfg_inject_double``
     - in
     - 1 each
     - core
     - One-cycle requests to inject into the next word written
   * - ``cfg_inject_codewords``
     - in
     - 4 (2)
     - core
     - Codewords that a request injects into, taken with the request. The
       station never sends 0.
   * - ``ev_lock_loss``, ``ev_overflow``, ``ev_idle_deleted``
     - out
     - 1 each
     - core
     - One-cycle event pulses
   * - ``cfg_fill_low``
     - in
     - 7
     - tx
     - FILL_LOW
   * - ``cfg_marker_period``
     - in
     - 17
     - tx
     - PERIOD
   * - ``cfg_marker_gap``
     - in
     - 4
     - tx
     - GAP
   * - ``ev_sec``
     - out
     - 4 (2)
     - tx
     - Per codeword, a single error corrected in this cycle
   * - ``ev_ded``
     - out
     - 4 (2)
     - tx
     - Per codeword, a double error detected in this cycle
   * - ``ev_underrun``, ``ev_idle_inserted``
     - out
     - 1 each
     - tx
     - Start of an underrun episode, a word of idles inserted
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - Test enable of the clock gates, and the static test mode
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs, tied to 0 in the RTL and stitched by the flow
