// Four-state reset check of dmp_top: no control output is unknown once reset is applied
`timescale 1ps/1ps

module xprop_tb;
  import dmp_pkg::*;

  localparam int CORE_HALF = 339;
  localparam int TX_HALF   = 640;
  localparam int CONTROLS  = 15;

  // cycles of core_clk
  localparam int IDLE_BEFORE_RESET = 2;
  localparam int RESET_CYCLES      = 12;
  localparam int CHECK_DELAY       = 3;
  localparam int TRAFFIC_DELAY     = 40;

  logic                     core_clk = 1'b0;
  logic                     scan_clk = 1'b0;
  logic                     rst_n    = 1'b1;
  logic [PORTS-1:0]         tx_clk   = '0;
  logic [PORTS-1:0]         tx_run;

  logic [11:0]              awaddr  = '0;
  logic                     awvalid = 1'b0;
  logic                     awready;
  logic [31:0]              wdata   = '0;
  logic [3:0]               wstrb   = '0;
  logic                     wvalid  = 1'b0;
  logic                     wready;
  logic [1:0]               bresp;
  logic                     bvalid;
  logic                     bready  = 1'b0;
  logic [11:0]              araddr  = '0;
  logic                     arvalid = 1'b0;
  logic                     arready;
  logic [31:0]              rdata;
  logic [1:0]               rresp;
  logic                     rvalid;
  logic                     rready  = 1'b0;
  logic                     irq;
  logic                     cfg_phase;
  logic [15:0]              scan_out;

  logic [PLD_BITS-1:0]      pld_data  [PORTS];
  logic [PLD_BYTE_BITS-1:0] pld_bytes [PORTS];
  logic [CLI_BITS-1:0]      cli_data  [PORTS];
  logic [PORTS-1:0]         cli_valid;

  // clocks
  // Each client clock has its own phase, and +stop_tx_clk=N holds one of them low.
  int stopped_port = -1;

  always #CORE_HALF core_clk = !core_clk;

  for (genvar port = 0; port < PORTS; port++) begin : g_tx_clock
    initial begin
      #(port * 97);
      forever #(TX_HALF + port) tx_clk[port] = tx_run[port] && !tx_clk[port];
    end
  end

  dmp_top dut (
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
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

  // control outputs
  logic [CONTROLS-1:0] controls;
  string               names [CONTROLS];

  assign controls = {cfg_phase, irq, rvalid, arready, bvalid, wready, awready, cli_valid};

  initial begin
    for (int port = 0; port < PORTS; port++)
      names[port] = $sformatf("cli%0d_valid", port);
    names[8]  = "s_axi_awready";
    names[9]  = "s_axi_wready";
    names[10] = "s_axi_bvalid";
    names[11] = "s_axi_arready";
    names[12] = "s_axi_rvalid";
    names[13] = "irq";
    names[14] = "cfg_phase";
  end

  // payload
  // Every port gets known bytes from the start, random in content and count, so that
  // the gearbox works on them without ever seeing an unknown input.
  initial begin
    for (int port = 0; port < PORTS; port++) begin
      pld_data[port]  = '0;
      pld_bytes[port] = '0;
    end
    forever begin
      @(negedge core_clk);
      for (int port = 0; port < PORTS; port++) begin
        for (int word = 0; word < PLD_BITS / 32; word++)
          pld_data[port][word*32 +: 32] = $urandom;
        pld_bytes[port] = PLD_BYTE_BITS'($urandom_range(0, PLD_BITS / 8));
      end
    end
  end

  // stimulus and checks
  int cycles = 400;
  int checked_cycles = 0;
  int unknown_cycles [CONTROLS];
  int high_cycles [CONTROLS];
  time first_unknown [CONTROLS];
  bit checking = 1'b0;

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown_cycles[index] == 0)
            first_unknown[index] = $time;
          unknown_cycles[index]++;
        end else if (controls[index]) begin
          high_cycles[index]++;
        end
      end
    end
  end

  initial begin
    int passed;
    int failed;

    if ($value$plusargs("stop_tx_clk=%d", stopped_port))
      $display("tx_clk_%0d is stopped", stopped_port);
    void'($value$plusargs("cycles=%d", cycles));
    for (int port = 0; port < PORTS; port++)
      tx_run[port] = (port != stopped_port);
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_cycles[index] = 0;
      high_cycles[index] = 0;
    end

    // reset
    // +skip_reset leaves rst_n high, which must fail: nothing then sets the registers.
    repeat (IDLE_BEFORE_RESET) @(posedge core_clk);
    if ($test$plusargs("skip_reset")) begin
      $display("reset skipped");
    end else begin
      @(negedge core_clk);
      rst_n = 1'b0;
    end
    repeat (CHECK_DELAY) @(negedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_DELAY) @(negedge core_clk);
    rst_n = 1'b1;

    // register traffic
    // Reads of ID and writes of SCRATCH are held valid back to back, so that the handshake
    // outputs switch while they are checked.
    repeat (TRAFFIC_DELAY) @(negedge core_clk);
    araddr  = 12'h000;
    arvalid = 1'b1;
    rready  = 1'b1;
    awaddr  = 12'h008;
    awvalid = 1'b1;
    wdata   = 32'h5A5A_0F0F;
    wstrb   = 4'hF;
    wvalid  = 1'b1;
    bready  = 1'b1;

    repeat (cycles - TRAFFIC_DELAY) @(negedge core_clk);
    checking = 1'b0;

    passed = 0;
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] == 0) begin
        passed++;
        $display("PASS %s known, high in %0d of %0d checked cycles", names[index], high_cycles[index],
          checked_cycles);
      end else begin
        failed++;
        $display("FAIL %s unknown in %0d of %0d checked cycles, first at %0t ps", names[index],
          unknown_cycles[index], checked_cycles, first_unknown[index]);
      end
    end
    $display("%0d core cycles checked from %0d cycles after reset assertion", checked_cycles, CHECK_DELAY);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "control outputs unknown after reset");
    $finish;
  end

endmodule
