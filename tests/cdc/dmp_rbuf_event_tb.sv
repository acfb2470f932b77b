// Events raised in the first tx_clk cycles after a tx reset, against the rate buffer alone
`timescale 1ps/1ps

module dmp_rbuf_event_tb;
  import dmp_pkg::*;

  localparam int CORE_HALF   = 339;
  localparam int TX_HALF     = 640;
  localparam int LAST_CYCLE  = 24;
  localparam int PHASES      = 16;
  localparam int CORE_BEHIND = 6;

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  bit   tx_running = 0;

  always #CORE_HALF core_clk = !core_clk;

  // tx_clk stops low and starts again half a period after tx_running rises
  initial begin
    forever begin
      wait (tx_running);
      #TX_HALF tx_clk = 1'b1;
      #TX_HALF tx_clk = 1'b0;
    end
  end

  logic [6:0]            rd_fill;
  logic [6:0]            wr_fill;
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
  logic                  ev_idle_inserted = 1'b0;

  dmp_rbuf dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .tx_clk            (tx_clk),
    .tx_rst_n          (tx_rst_n),
    .ctrl_core_reset   (1'b0),
    .ctrl_tx_reset     (1'b0),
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
    .wr_en             (1'b0),
    .wr_addr           (6'd0),
    .wr_data           ('0),
    .wr_ptr            (7'd0),
    .wr_fill           (wr_fill),
    .wr_flush          (wr_flush),
    .lock              (1'b0),
    .port_tx_rst_n     (port_tx_rst_n),
    .rd_en             (1'b0),
    .rd_addr           (6'd0),
    .rd_data           (rd_data),
    .rd_ptr            (7'd0),
    .rd_fill           (rd_fill),
    .rd_flush          (rd_flush),
    .rd_lock           (rd_lock),
    .cfg_fill_low      (cfg_fill_low),
    .cfg_marker_period (cfg_marker_period),
    .cfg_marker_gap    (cfg_marker_gap),
    .ev_sec            ('0),
    .ev_ded            ('0),
    .ev_underrun       (1'b0),
    .ev_idle_inserted  (ev_idle_inserted)
  );

  // Events counted since the last trial began
  longint counted;

  always @(posedge core_clk)
    counted += longint'(inserted_count);

  // Results by release order and event cycle
  int trials [2][LAST_CYCLE + 1];
  int lost [2][LAST_CYCLE + 1];
  int in_flush [2][LAST_CYCLE + 1];
  int while_held [2][LAST_CYCLE + 1];
  int wrong [2][LAST_CYCLE + 1];

  // The event is taken by the Gray count at tx edge k after the edge that releases tx_rst_n.
  // With order 0 the core side has long been out of reset, as when a tx_clk starts late; with
  // order 1 the core side follows CORE_BEHIND core cycles after the tx side, as after rst_n.
  task automatic trial(int order, int k, int offset_ps);
    bit flushing;
    bit held;

    tx_running = 0;
    wait (!tx_clk);
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    counted = 0;
    if (order == 0) begin
      #1 core_rst_n = 1'b1;
      repeat (20) @(posedge core_clk);
    end
    #(offset_ps);
    tx_running = 1;

    // Inputs change 1 ps after an edge, as register outputs would
    repeat (2) @(posedge tx_clk);
    #1 tx_rst_n = 1'b1;
    fork
      begin
        repeat (k - 1) begin
          @(posedge tx_clk);
          #1;
        end
        ev_idle_inserted = 1'b1;
        flushing = (rd_flush === 1'b1);
        held = (dut.hold === 1'b1);
        @(posedge tx_clk);
        #1 ev_idle_inserted = 1'b0;
      end
      begin
        if (order == 1) begin
          repeat (CORE_BEHIND) @(posedge core_clk);
          #1 core_rst_n = 1'b1;
        end
      end
    join
    repeat (60) @(posedge tx_clk);

    trials[order][k]++;
    if (counted != 1)
      lost[order][k]++;
    if (flushing)
      in_flush[order][k]++;
    if (held)
      while_held[order][k]++;

    // Once the tx side is out of flush the partition may raise events, and each must count
    if (counted > 1 || (!flushing && counted != 1)) begin
      wrong[order][k]++;
      $display("ERROR order %0d, event at tx cycle %0d, tx_clk %0d ps behind: %0d counted, tx side %s",
               order, k, offset_ps, counted, flushing ? "in flush" : "out of flush");
    end
  endtask

  initial begin
    int unsigned seed;
    int offset_ps;
    int first_out_of_flush;
    int failures;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    foreach (trials[order, k]) begin
      trials[order][k] = 0;
      lost[order][k] = 0;
      in_flush[order][k] = 0;
      while_held[order][k] = 0;
      wrong[order][k] = 0;
    end

    for (int order = 0; order < 2; order++)
      for (int k = 1; k <= LAST_CYCLE; k++)
        for (int phase = 0; phase < PHASES; phase++) begin
          offset_ps = phase * (2 * TX_HALF / PHASES) + int'($urandom_range(2 * TX_HALF / PHASES - 1));
          trial(order, k, offset_ps);
        end

    // Summary by event cycle
    failures = 0;
    for (int order = 0; order < 2; order++) begin
      $display("order %0d (%s): tx cycle, trials, not counted once, tx side in flush, core side holding",
               order, order == 0 ? "core side out of reset first" : "tx side out of reset first");
      first_out_of_flush = 0;
      for (int k = 1; k <= LAST_CYCLE; k++) begin
        $display("  %2d %3d %3d %3d %3d", k, trials[order][k], lost[order][k], in_flush[order][k],
                 while_held[order][k]);
        failures += wrong[order][k];
        if (first_out_of_flush == 0 && in_flush[order][k] == 0)
          first_out_of_flush = k;
      end
      $display("  the tx side is out of flush at every phase from tx cycle %0d", first_out_of_flush);
    end

    if (failures == 0) begin
      $display("EVENT BENCH PASS");
    end else begin
      $display("EVENT BENCH FAIL");
      $error("%0d events after the flush not counted exactly once", failures);
    end
    $finish;
  end

endmodule
