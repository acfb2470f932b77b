// Unit bench of dmp_top around stand-in partitions: registers, counters and flags against
// events, the rate buffer's data path and its flush, and resets.
`timescale 1ps/1ps

module top_tb;
  import dmp_pkg::*;

  localparam int CORE_HALF = 339;
  localparam int TX_HALF   = 640;

  // register offsets
  localparam logic [11:0] ID         = 12'h000;
  localparam logic [11:0] PARAMS     = 12'h004;
  localparam logic [11:0] SCRATCH    = 12'h008;
  localparam logic [11:0] IRQ_PORTS  = 12'h010;
  localparam logic [7:0]  CTRL       = 8'h00;
  localparam logic [7:0]  MARKER     = 8'h04;
  localparam logic [7:0]  THRESH     = 8'h08;
  localparam logic [7:0]  STATUS     = 8'h0C;
  localparam logic [7:0]  EVENTS     = 8'h10;
  localparam logic [7:0]  IRQ_EN     = 8'h14;
  localparam logic [7:0]  CNT_LOCK   = 8'h18;
  localparam logic [7:0]  CNT_FLOW   = 8'h1C;
  localparam logic [7:0]  ECC_COUNT  = 8'h20;
  localparam logic [7:0]  ECC_INJECT = 8'h24;
  localparam logic [7:0]  CNT_IDLE   = 8'h28;

  // command bits of the stand-in partition
  localparam int SET_LOCK     = 8;
  localparam int LOCK_VALUE   = 9;
  localparam int LOCK_LOSS    = 10;
  localparam int OVERFLOW     = 11;
  localparam int IDLE_DELETED = 12;

  // tx event bits of a payload word
  localparam int SEC_BIT      = 500;
  localparam int DED_BIT      = 504;
  localparam int UNDERRUN_BIT = 508;
  localparam int INSERTED_BIT = 509;

  logic                     core_clk;
  logic                     scan_clk;
  logic                     rst_n;
  logic                     test_mode;
  logic                     scan_en;
  logic [15:0]              scan_in;
  logic [15:0]              scan_out;

  logic [11:0]              awaddr;
  logic                     awvalid;
  logic                     awready;
  logic [31:0]              wdata;
  logic [3:0]               wstrb;
  logic                     wvalid;
  logic                     wready;
  logic [1:0]               bresp;
  logic                     bvalid;
  logic                     bready;
  logic [11:0]              araddr;
  logic                     arvalid;
  logic                     arready;
  logic [31:0]              rdata;
  logic [1:0]               rresp;
  logic                     rvalid;
  logic                     rready;
  logic                     irq;
  logic                     cfg_phase;

  logic [PLD_BITS-1:0]      pld_data  [PORTS];
  logic [PLD_BYTE_BITS-1:0] pld_bytes [PORTS];
  logic [CLI_BITS-1:0]      cli_data  [PORTS];
  logic [PORTS-1:0]         cli_valid;
  logic [PORTS-1:0]         tx_clk;
  logic [PORTS-1:0]         tx_run;

  int                       errors;
  logic                     judging;
  logic [PORTS-1:0]         scoring;
  logic [CLI_BITS-1:0]      expected [PORTS][$];
  logic                     cfg_clk;

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  for (genvar n = 0; n < PORTS; n++) begin : tx_clock
    initial begin
      tx_clk[n] = 1'b0;
      #(97 * n);
      forever begin
        #(TX_HALF + n);
        if (tx_run[n])
          tx_clk[n] = ~tx_clk[n];
        else
          tx_clk[n] = 1'b0;
      end
    end
  end

  // the master runs on cfg_clk, whose phase it could also take from cfg_phase
  assign cfg_clk = dut.cfg_clk;

  dmp_top dut (
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .irq           (irq),
    .cfg_phase     (cfg_phase),
    .pld0_data     (pld_data[0]),
    .pld0_bytes    (pld_bytes[0]),
    .cli0_data     (cli_data[0]),
    .cli0_valid    (cli_valid[0]),
    .tx_clk_0      (tx_clk[0]),
    .pld1_data     (pld_data[1]),
    .pld1_bytes    (pld_bytes[1]),
    .cli1_data     (cli_data[1]),
    .cli1_valid    (cli_valid[1]),
    .tx_clk_1      (tx_clk[1]),
    .pld2_data     (pld_data[2]),
    .pld2_bytes    (pld_bytes[2]),
    .cli2_data     (cli_data[2]),
    .cli2_valid    (cli_valid[2]),
    .tx_clk_2      (tx_clk[2]),
    .pld3_data     (pld_data[3]),
    .pld3_bytes    (pld_bytes[3]),
    .cli3_data     (cli_data[3]),
    .cli3_valid    (cli_valid[3]),
    .tx_clk_3      (tx_clk[3]),
    .pld4_data     (pld_data[4]),
    .pld4_bytes    (pld_bytes[4]),
    .cli4_data     (cli_data[4]),
    .cli4_valid    (cli_valid[4]),
    .tx_clk_4      (tx_clk[4]),
    .pld5_data     (pld_data[5]),
    .pld5_bytes    (pld_bytes[5]),
    .cli5_data     (cli_data[5]),
    .cli5_valid    (cli_valid[5]),
    .tx_clk_5      (tx_clk[5]),
    .pld6_data     (pld_data[6]),
    .pld6_bytes    (pld_bytes[6]),
    .cli6_data     (cli_data[6]),
    .cli6_valid    (cli_valid[6]),
    .tx_clk_6      (tx_clk[6]),
    .pld7_data     (pld_data[7]),
    .pld7_bytes    (pld_bytes[7]),
    .cli7_data     (cli_data[7]),
    .cli7_valid    (cli_valid[7]),
    .tx_clk_7      (tx_clk[7])
  );

  // checks
  task automatic check(input logic condition, input string what);
    if (condition !== 1'b1) begin
      errors++;
      $display("BENCH FAIL %0t: %s", $time, what);
    end
  endtask

  task automatic check_value(input logic [31:0] actual, input logic [31:0] wanted, input string what);
    if (actual !== wanted) begin
      errors++;
      $display("BENCH FAIL %0t: %s is %h, expected %h", $time, what, actual, wanted);
    end
  endtask

  // client output against the words written, per port
  for (genvar n = 0; n < PORTS; n++) begin : scoreboard
    always @(posedge tx_clk[n]) begin
      if (scoring[n] && cli_valid[n] === 1'b1) begin
        if (expected[n].size() == 0) begin
          errors++;
          $display("BENCH FAIL %0t: port %0d sent a word that was not written", $time, n);
        end else begin
          logic [CLI_BITS-1:0] word;
          word = expected[n].pop_front();
          if (cli_data[n] !== word) begin
            errors++;
            $display("BENCH FAIL %0t: port %0d sent %h, expected %h", $time, n, cli_data[n][63:0], word[63:0]);
          end
        end
      end
    end
  end

  // AXI master
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    @(negedge cfg_clk);
    awaddr  = addr;
    awvalid = 1'b1;
    wdata   = data;
    wstrb   = strobe;
    wvalid  = 1'b1;
    fork
      begin
        do @(posedge cfg_clk); while (awready !== 1'b1);
        #1 awvalid = 1'b0;
      end
      begin
        do @(posedge cfg_clk); while (wready !== 1'b1);
        #1 wvalid = 1'b0;
      end
    join
    bready = 1'b1;
    do @(posedge cfg_clk); while (bvalid !== 1'b1);
    check(bresp == 2'b00, "write response OKAY");
    #1 bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge cfg_clk);
    araddr  = addr;
    arvalid = 1'b1;
    do @(posedge cfg_clk); while (arready !== 1'b1);
    #1 arvalid = 1'b0;
    rready = 1'b1;
    do @(posedge cfg_clk); while (rvalid !== 1'b1);
    data = rdata;
    check(rresp == 2'b00, "read response OKAY");
    #1 rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    axi_read(addr, data);
    check_value(data, wanted, what);
  endtask

  function automatic logic [11:0] port_addr(input int port, input logic [7:0] offset);
    return 12'((port + 1) * 256) | 12'(offset);
  endfunction

  // payload stimulus, one core cycle per call
  task automatic send_word(input int port, input logic [PLD_BITS-1:0] data, input bit scored = 1'b1);
    @(negedge core_clk);
    pld_data[port]  = data;
    pld_bytes[port] = PLD_BYTE_BITS'(64);
    if (scored)
      expected[port].push_back(CLI_BITS'(data));
    @(negedge core_clk);
    pld_data[port]  = '0;
    pld_bytes[port] = '0;
  endtask

  task automatic send_command(input int port, input int bits_set, input int cycles = 1);
    @(negedge core_clk);
    pld_data[port]  = PLD_BITS'(bits_set);
    pld_bytes[port] = '0;
    repeat (cycles)
      @(negedge core_clk);
    pld_data[port] = '0;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_flush_done(input int port);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      axi_read(port_addr(port, STATUS), status);
      tries++;
    end while (status[2:1] != 2'b00 && tries < 50);
    check(status[2:1] == 2'b00, $sformatf("port %0d flush completes", port));
  endtask

  // reference of the idle-deleted counter of port 1, cycle by cycle at the station
  int   deleted_model;
  logic deleted_clear_with_event;

  always @(posedge dut.core_tree_clk) begin
    if (!judging) begin
      deleted_model = 0;
    end else if (dut.u_csr1.clear_idle) begin
      deleted_model = int'(dut.u_csr1.deleted_seen);
      if (dut.u_csr1.deleted_seen)
        deleted_clear_with_event = 1'b1;
    end else if (dut.u_csr1.deleted_seen === 1'b1) begin
      deleted_model++;
    end
  end

  // W1C of OVERFLOW against a new overflow at port 1
  logic overflow_clear_with_event;

  always @(posedge dut.core_tree_clk) begin
    if (judging && dut.u_csr1.event_clear[1] && dut.u_csr1.overflow_seen) begin
      overflow_clear_with_event = 1'b1;
      #1 check(dut.u_csr1.event_flags[1] === 1'b1, "OVERFLOW stays set when cleared in the cycle of an event");
    end
  end

  // outputs during a reset
  task automatic check_axi_quiet(input string when);
    check(awready === 1'b0 && wready === 1'b0 && arready === 1'b0, {"AXI ready low ", when});
    check(bvalid === 1'b0 && rvalid === 1'b0 && irq === 1'b0, {"AXI valid and irq low ", when});
  endtask

  // test sequence
  initial begin : sequence_of_tests
    logic [31:0] value;
    logic [PLD_BITS-1:0] word;
    logic [CLI_BITS-1:0] flips;

    errors    = 0;
    judging   = 1'b0;
    scoring   = '0;
    scan_clk  = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    awaddr    = '0;
    awvalid   = 1'b0;
    wdata     = '0;
    wstrb     = '0;
    wvalid    = 1'b0;
    bready    = 1'b0;
    araddr    = '0;
    arvalid   = 1'b0;
    rready    = 1'b0;
    deleted_model = 0;
    deleted_clear_with_event = 1'b0;
    overflow_clear_with_event = 1'b0;
    for (int n = 0; n < PORTS; n++) begin
      pld_data[n]  = '0;
      pld_bytes[n] = '0;
    end

    // client clock of port 3 stays stopped through power-up
    tx_run = 8'b1111_0111;
    rst_n  = 1'b1;
    #50;
    rst_n = 1'b0;
    #2;
    check_axi_quiet("in power-up reset");
    #20000;
    rst_n = 1'b1;
    wait_core(10);
    judging = 1'b1;
    scoring = 8'b1111_0111;

    // cfg_clk phase
    $display("%0t: %s", $time, "cfg_clk phase");
    @(posedge cfg_clk);
    #1 value[0] = cfg_phase;
    @(posedge cfg_clk);
    #1 check(cfg_phase === ~value[0], "cfg_phase toggles every cfg_clk cycle");

    // global registers
    $display("%0t: %s", $time, "global registers");
    expect_read(ID, 32'h444D_5001, "ID");
    check(!$isunknown({awready, wready, arready, bvalid, rvalid, irq, cfg_phase}), "register port outputs known after reset");
    expect_read(PARAMS, 32'h0040_0802, "PARAMS");
    expect_read(SCRATCH, 32'h0, "SCRATCH after reset");
    axi_write(SCRATCH, 32'hA5A5_1234);
    expect_read(SCRATCH, 32'hA5A5_1234, "SCRATCH");
    axi_write(SCRATCH, 32'hFFFF_FFFF, 4'b0101);
    expect_read(SCRATCH, 32'hA5FF_12FF, "SCRATCH after a write to lanes 0 and 2");
    axi_write(SCRATCH, 32'h0, 4'b0000);
    expect_read(SCRATCH, 32'hA5FF_12FF, "SCRATCH after a write without strobes");
    expect_read(12'h0C0, 32'h0, "unused global address");
    expect_read(12'h900, 32'h0, "unused page");
    axi_write(12'hFFC, 32'hFFFF_FFFF);
    expect_read(12'hFFC, 32'h0, "unused page after a write");

    // port registers after reset
    $display("%0t: %s", $time, "port registers after reset");
    for (int n = 0; n < PORTS; n++) begin
      if (n != 3) begin
        expect_read(port_addr(n, CTRL), 32'h0, $sformatf("port %0d CTRL", n));
        expect_read(port_addr(n, MARKER), 32'h0401_4000, $sformatf("port %0d MARKER", n));
        expect_read(port_addr(n, THRESH), 32'h0000_0803, $sformatf("port %0d THRESH", n));
        expect_read(port_addr(n, STATUS), 32'h0, $sformatf("port %0d STATUS", n));
        expect_read(port_addr(n, EVENTS), 32'h0, $sformatf("port %0d EVENTS", n));
      end
    end

    // port 3 with its client clock stopped: held in flush, nothing written or counted
    $display("%0t: %s", $time, "port 3 with its client clock stopped: held in flush, nothing written or counted");
    expect_read(port_addr(3, STATUS), 32'h0000_0006, "port 3 STATUS with tx_clk stopped");
    word = '0;
    word[SEC_BIT +: 4] = 4'hF;
    word[DED_BIT +: 4] = 4'hF;
    send_word(3, word, 1'b0);
    send_word(3, word, 1'b0);
    wait_core(40);
    check(dut.wr_en[3] === 1'b0, "port 3 writes nothing while in flush");
    expect_read(port_addr(3, ECC_COUNT), 32'h0, "port 3 ECC_COUNT with tx_clk stopped");
    expect_read(port_addr(3, CNT_FLOW), 32'h0, "port 3 CNT_FLOW with tx_clk stopped");
    expect_read(port_addr(3, CNT_IDLE), 32'h0, "port 3 CNT_IDLE with tx_clk stopped");
    expect_read(port_addr(3, EVENTS), 32'h0, "port 3 EVENTS with tx_clk stopped");
    // The partition's registers are reset by the first edges of the clock, so its output is
    // judged from the end of the flush.
    tx_run[3] = 1'b1;
    wait_core(40);
    wait_flush_done(3);
    scoring[3] = 1'b1;
    expect_read(port_addr(3, ECC_COUNT), 32'h0, "port 3 ECC_COUNT after tx_clk starts");
    expect_read(port_addr(3, CNT_FLOW), 32'h0, "port 3 CNT_FLOW after tx_clk starts");
    expect_read(port_addr(3, CNT_IDLE), 32'h0, "port 3 CNT_IDLE after tx_clk starts");
    expect_read(port_addr(3, EVENTS), 32'h0, "port 3 EVENTS after tx_clk starts");
    expect_read(IRQ_PORTS, 32'h0, "IRQ_PORTS after tx_clk 3 starts");
    send_word(3, PLD_BITS'(512'h3333));
    wait_core(60);
    check(expected[3].size() == 0, "port 3 carries data after its tx_clk starts");

    // configuration with strobes, and its crossing to the tx side
    $display("%0t: %s", $time, "configuration with strobes, and its crossing to the tx side");
    axi_write(port_addr(5, MARKER), 32'h0701_2345);
    expect_read(port_addr(5, MARKER), 32'h0701_2345, "port 5 MARKER");
    axi_write(port_addr(5, MARKER), 32'h0900_0000, 4'b1000);
    expect_read(port_addr(5, MARKER), 32'h0901_2345, "port 5 MARKER after a write to lane 3");
    axi_write(port_addr(5, THRESH), 32'h0000_2A0C);
    expect_read(port_addr(5, THRESH), 32'h0000_2A0C, "port 5 THRESH");
    wait_core(30);
    check(dut.u_port5.cfg_marker_period === 17'h1_2345, "port 5 marker period on tx_clk");
    check(dut.u_port5.cfg_marker_gap === 4'd9, "port 5 marker gap on tx_clk");
    check(dut.u_port5.cfg_fill_low === 7'h0C, "port 5 fill low on tx_clk");
    check(dut.u_port5.cfg_fill_high === 7'h2A, "port 5 fill high on core_clk");
    check(dut.u_port4.cfg_marker_period === 17'd81920, "port 4 marker period unchanged");

    // a write and a read in the same cycle: the write goes first
    $display("%0t: %s", $time, "a write and a read in the same cycle: the write goes first");
    @(negedge cfg_clk);
    awaddr  = port_addr(4, THRESH);
    wdata   = 32'h0000_1111;
    wstrb   = 4'hF;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    araddr  = port_addr(4, THRESH);
    arvalid = 1'b1;
    bready  = 1'b1;
    rready  = 1'b1;
    fork
      begin
        do @(posedge cfg_clk); while (awready !== 1'b1);
        #1 awvalid = 1'b0;
        wvalid = 1'b0;
      end
      begin
        do @(posedge cfg_clk); while (arready !== 1'b1);
        #1 arvalid = 1'b0;
      end
      begin
        do @(posedge cfg_clk); while (bvalid !== 1'b1);
        check(rvalid !== 1'b1, "write response before read response");
      end
      begin
        do @(posedge cfg_clk); while (rvalid !== 1'b1);
        check_value(rdata, 32'h0000_1111, "read beside a write to the same register");
      end
    join
    #1;
    bready = 1'b0;
    rready = 1'b0;

    // buffer data path and error injection
    $display("%0t: %s", $time, "buffer data path and error injection");
    for (int i = 0; i < 20; i++)
      send_word(0, {$urandom, $urandom, $urandom, $urandom} & PLD_BITS'(128'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF_FFFF_FFFF));
    axi_write(port_addr(0, ECC_INJECT), 32'h0000_0100);
    wait_core(10);
    word = PLD_BITS'(512'h5A5A_0000);
    expected[0].push_back(CLI_BITS'(word ^ 512'h1));
    send_word(0, word, 1'b0);
    wait_core(60);
    check(expected[0].size() == 0, "port 0 delivers every word written");
    axi_write(port_addr(0, ECC_INJECT), 32'h0000_0200);
    wait_core(10);
    word = PLD_BITS'(512'h7B7B_0000);
    expected[0].push_back(CLI_BITS'(word ^ 512'h3));
    send_word(0, word, 1'b0);
    wait_core(60);
    check(expected[0].size() == 0, "port 0 delivers the word with a double error");
    axi_write(port_addr(0, ECC_INJECT), 32'h0000_010A);
    wait_core(10);
    word = PLD_BITS'(512'h3C3C_0000);
    flips = '0;
    flips[CODEWORD_BITS * 1] = 1'b1;
    flips[CODEWORD_BITS * 3] = 1'b1;
    expected[0].push_back(CLI_BITS'(word) ^ flips);
    send_word(0, word, 1'b0);
    wait_core(60);
    check(expected[0].size() == 0, "port 0 delivers the word with single errors in codewords 1 and 3");
    axi_write(port_addr(0, ECC_INJECT), 32'h0000_020F, 4'b0010);
    wait_core(10);
    word = PLD_BITS'(512'h9696_0000);
    expected[0].push_back(CLI_BITS'(word ^ 512'h3));
    send_word(0, word, 1'b0);
    wait_core(60);
    check(expected[0].size() == 0, "an injection without the codeword byte goes to codeword 0");
    check(dut.u_rbuf0.u_sram8.wr_mask === {12'h000, {52{1'b1}}}, "spare SRAM bits masked");
    check(dut.u_rbuf0.u_sram8.wr_data[63:52] === 12'h000, "spare SRAM bits written as zero");

    // tx events through the Gray counts: two SEC per word, one DED, underrun, inserted
    $display("%0t: %s", $time, "tx events through the Gray counts: two SEC per word, one DED, underrun, inserted");
    word = '0;
    word[SEC_BIT + 0] = 1'b1;
    word[SEC_BIT + 2] = 1'b1;
    repeat (5)
      send_word(0, word);
    word = '0;
    word[DED_BIT + 1] = 1'b1;
    repeat (3)
      send_word(0, word);
    word = '0;
    word[UNDERRUN_BIT] = 1'b1;
    word[INSERTED_BIT] = 1'b1;
    repeat (2)
      send_word(0, word);
    word = '0;
    word[INSERTED_BIT] = 1'b1;
    repeat (2)
      send_word(0, word);
    wait_core(60);
    expect_read(port_addr(0, ECC_COUNT), 32'h0003_000A, "port 0 ECC_COUNT");
    expect_read(port_addr(0, CNT_FLOW), 32'h0002_0000, "port 0 CNT_FLOW");
    expect_read(port_addr(0, CNT_IDLE), 32'h0004_0000, "port 0 CNT_IDLE");
    expect_read(port_addr(0, EVENTS), 32'h0000_001C, "port 0 EVENTS");
    check(irq === 1'b0, "irq low while no flag is enabled");
    axi_write(port_addr(0, IRQ_EN), 32'h0000_0010);
    wait_core(20);
    check(irq === 1'b1, "irq on an enabled DED flag");
    expect_read(IRQ_PORTS, 32'h0000_0001, "IRQ_PORTS");
    axi_write(port_addr(0, EVENTS), 32'h0000_0010);
    wait_core(20);
    check(irq === 1'b0, "irq low after the DED flag is cleared");
    expect_read(port_addr(0, EVENTS), 32'h0000_000C, "port 0 EVENTS after clearing DED");
    axi_write(port_addr(0, ECC_COUNT), 32'h0, 4'b0001);
    expect_read(port_addr(0, ECC_COUNT), 32'h0, "port 0 ECC_COUNT after a clear");

    // a tx soft reset leaves the Gray counts alone and adds nothing to the counters
    $display("%0t: %s", $time, "a tx soft reset leaves the Gray counts alone and adds nothing to the counters");
    check(dut.u_rbuf0.codeword[0].u_sec_gray.gray !== 4'd0, "SEC Gray count of codeword 0 not zero");
    axi_write(port_addr(0, CTRL), 32'h0000_0002);
    wait_core(20);
    expect_read(port_addr(0, STATUS), 32'h0000_0006, "port 0 STATUS in tx soft reset");
    check(dut.u_port0.tx_rst_n === 1'b0, "port 0 tx_rst_n asserted");
    axi_write(port_addr(0, CTRL), 32'h0000_0000);
    wait_flush_done(0);
    expect_read(port_addr(0, ECC_COUNT), 32'h0, "port 0 ECC_COUNT after a tx soft reset");
    expect_read(port_addr(0, CNT_FLOW), 32'h0002_0000, "port 0 CNT_FLOW after a tx soft reset");
    word = '0;
    word[SEC_BIT + 3] = 1'b1;
    send_word(0, word);
    wait_core(60);
    expect_read(port_addr(0, ECC_COUNT), 32'h0000_0001, "port 0 ECC_COUNT counts after a tx soft reset");

    // counter clear against an event in the same cycle
    $display("%0t: %s", $time, "counter clear against an event in the same cycle");
    send_command(1, 1 << IDLE_DELETED, 200);
    fork
      send_command(1, 1 << IDLE_DELETED, 200);
      axi_write(port_addr(1, CNT_IDLE), 32'h0, 4'b0001);
    join
    wait_core(10);
    axi_read(port_addr(1, CNT_IDLE), value);
    check(deleted_clear_with_event === 1'b1, "CNT_IDLE clear met an idle-deleted event");
    check_value(value, 32'(deleted_model), "port 1 CNT_IDLE after a clear during events");

    // write-one-to-clear against an event in the same cycle
    $display("%0t: %s", $time, "write-one-to-clear against an event in the same cycle");
    fork
      send_command(1, 1 << OVERFLOW, 200);
      axi_write(port_addr(1, EVENTS), 32'h0000_0002);
    join
    check(overflow_clear_with_event === 1'b1, "EVENTS clear met an overflow event");
    expect_read(port_addr(1, EVENTS), 32'h0000_0002, "port 1 EVENTS after the clear met an event");
    axi_write(port_addr(1, EVENTS), 32'h0000_0002);
    expect_read(port_addr(1, EVENTS), 32'h0000_0000, "port 1 EVENTS after a clear without events");
    send_command(1, (1 << LOCK_LOSS) | (1 << SET_LOCK) | (1 << LOCK_VALUE));
    wait_core(10);
    expect_read(port_addr(1, CNT_LOCK), 32'h0000_0001, "port 1 CNT_LOCK");
    expect_read(port_addr(1, STATUS), 32'h0000_0001, "port 1 STATUS with lock");
    wait_core(10);
    check(dut.u_port1.rd_lock === 1'b1, "port 1 lock reaches the tx side");

    // core soft reset with both clocks running: input is dropped until the flush completes
    for (int i = 0; i < 4; i++)
      send_word(4, PLD_BITS'(64'h4000 + i));
    axi_write(port_addr(4, CTRL), 32'h0000_0001);
    wait_core(20);
    expect_read(port_addr(4, STATUS), 32'h0000_0006, "port 4 STATUS in core soft reset");
    check(expected[4].size() == 0, "port 4 delivered its words before the reset");
    send_word(4, PLD_BITS'(64'hBAD4), 1'b0);
    axi_write(port_addr(4, CTRL), 32'h0000_0000);
    wait_flush_done(4);
    send_word(4, PLD_BITS'(64'h4444));
    wait_core(60);
    check(expected[4].size() == 0, "port 4 carries data after its core soft reset");

    // core soft reset while the client clock is stopped: the flush waits for that clock
    $display("%0t: %s", $time, "core soft reset while the client clock is stopped: the flush waits for that clock");
    for (int i = 0; i < 8; i++)
      send_word(2, PLD_BITS'(64'h2000 + i));
    wait_core(40);
    check(expected[2].size() == 0, "port 2 delivers its words");
    tx_run[2] = 1'b0;
    wait_core(10);
    axi_write(port_addr(2, CTRL), 32'h0000_0001);
    wait_core(10);
    check(dut.u_port2.core_rst_n === 1'b0, "port 2 core_rst_n asserted");
    axi_write(port_addr(2, CTRL), 32'h0000_0000);
    wait_core(100);
    expect_read(port_addr(2, STATUS), 32'h0000_0002, "port 2 STATUS waits for the stopped tx_clk");
    send_word(2, PLD_BITS'(64'hDEAD), 1'b0);
    wait_core(10);
    check(dut.wr_en[2] === 1'b0 && dut.wr_ptr[2] === 7'd0, "port 2 writes nothing while flushing");
    tx_run[2] = 1'b1;
    wait_flush_done(2);
    send_word(2, PLD_BITS'(64'h2222));
    wait_core(60);
    check(expected[2].size() == 0, "port 2 carries data after the flush");

    // whole-block reset in mid-traffic, with an access waiting at the first cycle after it
    scoring[6] = 1'b0;
    $display("%0t: %s", $time, "whole-block reset in mid-traffic, with an access waiting at the first cycle after it");
    fork
      for (int i = 0; i < 30; i++)
        send_word(6, PLD_BITS'(i), 1'b0);
      begin
        wait_core(20);
        @(negedge cfg_clk);
        araddr  = port_addr(0, CNT_FLOW);
        arvalid = 1'b1;
        #300;
        rst_n = 1'b0;
        #5;
        check_axi_quiet("right after rst_n falls");
      end
    join
    for (int n = 0; n < PORTS; n++)
      expected[n].delete();
    #5000;
    check_axi_quiet("during reset");
    check(cfg_phase === 1'b0, "cfg_phase low during reset");
    arvalid = 1'b0;
    rst_n = 1'b1;
    #1;
    awaddr  = port_addr(7, THRESH);
    wdata   = 32'h0000_3355;
    wstrb   = 4'hF;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    fork
      begin
        do @(posedge cfg_clk); while (awready !== 1'b1);
        check(dut.core_rst_n === 1'b1, "awready only after the core_clk domain leaves reset");
        #1 awvalid = 1'b0;
      end
      begin
        do @(posedge cfg_clk); while (wready !== 1'b1);
        #1 wvalid = 1'b0;
      end
    join
    bready = 1'b1;
    do @(posedge cfg_clk); while (bvalid !== 1'b1);
    #1 bready = 1'b0;
    expect_read(port_addr(7, THRESH), 32'h0000_3355, "port 7 THRESH written in the first cycle after reset");
    expect_read(SCRATCH, 32'h0, "SCRATCH after the second reset");
    expect_read(port_addr(0, ECC_COUNT), 32'h0, "port 0 ECC_COUNT after the second reset");
    expect_read(port_addr(6, STATUS), 32'h0, "port 6 STATUS after the second reset");
    scoring[6] = 1'b1;
    send_word(6, PLD_BITS'(64'h6666));
    wait_core(60);
    check(expected[6].size() == 0, "port 6 carries data after the second reset");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #20_000_000;
    $error("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
