// Short resets of either side of the rate buffer in mid-traffic, so that a requester zeroes
// its Gray pointer and drops its request on the same edge
`timescale 1ps/1ps

module dmp_rbuf_flush_tb;
  import dmp_pkg::*;

  localparam int CORE_HALF   = 339;
  localparam int LONGEST     = 16;
  localparam int REPEATS     = 8;
  localparam int FLUSH_LIMIT = 400;

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic ctrl_core_reset = 1'b0;
  logic ctrl_tx_reset = 1'b0;
  int   tx_half_ps;

  always #CORE_HALF core_clk = !core_clk;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // tx_clk at 781.25 MHz from a random phase
    tx_half_ps = 640;
    #($urandom_range(0, 1279));
    forever #(tx_half_ps) tx_clk = !tx_clk;
  end

  logic [6:0]            wr_ptr;
  logic [6:0]            rd_ptr;
  logic                  wr_en;
  logic [5:0]            wr_addr;
  logic                  rd_en;
  logic [5:0]            rd_addr;
  logic [6:0]            wr_fill;
  logic [6:0]            rd_fill;
  logic                  wr_flush;
  logic                  rd_flush;
  logic                  rd_lock;
  logic                  core_flush_status;
  logic                  tx_flush_status;
  logic                  port_core_rst_n;
  logic                  port_tx_rst_n;
  logic [WORD_BITS-1:0]  rd_data;
  logic [6:0]            cfg_fill_low;
  logic [16:0]           cfg_marker_period;
  logic [3:0]            cfg_marker_gap;
  logic [5:0]            underrun_count;
  logic [5:0]            sec_count;
  logic [5:0]            ded_count;
  logic [5:0]            inserted_count;

  dmp_rbuf dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .tx_clk            (tx_clk),
    .tx_rst_n          (tx_rst_n),
    .ctrl_core_reset   (ctrl_core_reset),
    .ctrl_tx_reset     (ctrl_tx_reset),
    .fill_low          (7'd5),
    .marker_period     (17'd81920),
    .marker_gap        (4'd4),
    .core_flush_status (core_flush_status),
    .tx_flush_status   (tx_flush_status),
    .underrun_count    (underrun_count),
    .sec_count         (sec_count),
    .ded_count         (ded_count),
    .inserted_count    (inserted_count),
    .port_core_rst_n   (port_core_rst_n),
    .wr_en             (wr_en),
    .wr_addr           (wr_addr),
    .wr_data           ('0),
    .wr_ptr            (wr_ptr),
    .wr_fill           (wr_fill),
    .wr_flush          (wr_flush),
    .lock              (1'b1),
    .port_tx_rst_n     (port_tx_rst_n),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .rd_ptr            (rd_ptr),
    .rd_fill           (rd_fill),
    .rd_flush          (rd_flush),
    .rd_lock           (rd_lock),
    .cfg_fill_low      (cfg_fill_low),
    .cfg_marker_period (cfg_marker_period),
    .cfg_marker_gap    (cfg_marker_gap),
    .ev_sec            ('0),
    .ev_ded            ('0),
    .ev_underrun       (1'b0),
    .ev_idle_inserted  (1'b0)
  );

  // Pointers as the partition moves them: each side registers its reset and flush once,
  // clears its pointer while either is set, writes about 0.55 words a core cycle below a
  // fill of 53 and reads one word a tx cycle while its fill shows more than the two reads
  // in flight. A write moves the pointer as it reaches the SRAM, a read as it is issued.
  logic core_reset_seen_n;
  logic core_flush_seen;
  logic tx_reset_seen_n;
  logic tx_flush_seen;
  logic [6:0] fill_seen;
  logic       read_last;
  logic [6:0] write_next;

  assign write_next = wr_ptr + 7'(wr_en);

  always @(posedge core_clk) begin
    core_reset_seen_n <= port_core_rst_n;
    core_flush_seen   <= wr_flush;
    if (!core_reset_seen_n || core_flush_seen) begin
      wr_ptr <= '0;
      wr_en  <= 1'b0;
    end else begin
      wr_en   <= wr_fill + 7'(wr_en) < 7'd53 && $urandom_range(0, 99) < 55;
      wr_addr <= write_next[5:0];
      wr_ptr  <= write_next;
    end
  end

  always @(posedge tx_clk) begin
    tx_reset_seen_n <= port_tx_rst_n;
    tx_flush_seen   <= rd_flush;
    fill_seen       <= rd_fill;
    read_last       <= rd_en;
    if (!tx_reset_seen_n || tx_flush_seen) begin
      rd_ptr <= '0;
      rd_en  <= 1'b0;
    end else begin
      rd_en   <= fill_seen > 7'(rd_en) + 7'(read_last);
      rd_addr <= rd_ptr[5:0];
      if (fill_seen > 7'(rd_en) + 7'(read_last))
        rd_ptr <= rd_ptr + 7'd1;
    end
  end

  task automatic wait_both_out_of_flush(string when, output bit stuck);
    int cycles;
    cycles = 0;
    while ((core_flush_status !== 1'b0 || tx_flush_status !== 1'b0) && cycles < FLUSH_LIMIT) begin
      @(posedge core_clk);
      cycles++;
    end
    stuck = (cycles == FLUSH_LIMIT);
    if (stuck)
      $display("ERROR still in flush %0d core cycles %s", FLUSH_LIMIT, when);
  endtask

  // CTRL.TX_RST crosses through a synchronizer, so its pulse is at least two core cycles
  // long to be sure of one tx_clk edge
  task automatic pulse(bit tx_side, int length, output bit stuck);
    repeat ($urandom_range(40, 120)) @(posedge core_clk);
    #1;
    if (tx_side)
      ctrl_tx_reset = 1'b1;
    else
      ctrl_core_reset = 1'b1;
    repeat (length) @(posedge core_clk);
    #1;
    ctrl_tx_reset = 1'b0;
    ctrl_core_reset = 1'b0;
    wait_both_out_of_flush($sformatf("after a %s reset of %0d core cycles", tx_side ? "tx" : "core", length),
                           stuck);
  endtask

  initial begin
    int failures;
    int trials;
    bit stuck;

    failures = 0;
    trials = 0;
    repeat (8) @(posedge core_clk);
    #1 tx_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    wait_both_out_of_flush("after the reset", stuck);
    failures += int'(stuck);

    for (int repeat_index = 0; repeat_index < REPEATS; repeat_index++)
      for (int length = 1; length <= LONGEST; length++) begin
        pulse(0, length, stuck);
        failures += int'(stuck);
        trials++;
        if (length >= 2) begin
          pulse(1, length, stuck);
          failures += int'(stuck);
          trials++;
        end
      end
    repeat (100) @(posedge core_clk);

    $display("%0d resets", trials);
    if (failures == 0) begin
      $display("FLUSH BENCH PASS");
    end else begin
      $display("FLUSH BENCH FAIL");
      $error("%0d flushes did not end", failures);
    end
    $finish;
  end

endmodule
