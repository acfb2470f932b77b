// Unit bench of the whole partition dmp_port with a model of the top's rate buffer: a
// payload stream from the reference model locks, passes through both clocks and comes out
// as the client stream, which the model's scoreboard scores. The writer runs 1% slow, then 1%
// fast, so that both idle insertion and idle deletion take part.
`timescale 1ps/1ps

module port_tb;
  import dmp_pkg::*;
  import dmp_model_pkg::*;

  localparam int  CORE_HALF = 339;
  localparam int  TX_HALF   = 640;
  localparam int  MAX_BYTES = PLD_BITS / 8;

  // payload bytes per core cycle that fill eight 66b blocks per tx_clk cycle
  localparam real CLIENT_BYTES = 8.0 * 257.0 / 32.0 * (2.0 * CORE_HALF) / (2.0 * TX_HALF);

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;

  always #CORE_HALF core_clk = !core_clk;
  always #TX_HALF tx_clk = !tx_clk;

  logic [PLD_BITS-1:0]      pld_data = '0;
  logic [PLD_BYTE_BITS-1:0] pld_bytes = '0;
  logic [CLI_BITS-1:0]      cli_data;
  logic                     cli_valid;
  logic                     wr_en;
  logic [5:0]               wr_addr;
  logic [WORD_BITS-1:0]     wr_data;
  logic [6:0]               wr_ptr;
  logic [6:0]               wr_fill;
  logic                     wr_flush = 1'b1;
  logic                     rd_en;
  logic [5:0]               rd_addr;
  logic [WORD_BITS-1:0]     rd_data;
  logic [6:0]               rd_ptr;
  logic [6:0]               rd_fill;
  logic                     rd_flush = 1'b1;
  logic                     rd_lock;
  logic                     lock;
  logic                     ev_lock_loss;
  logic                     ev_overflow;
  logic                     ev_idle_deleted;
  logic [CODEWORDS-1:0]     ev_sec;
  logic [CODEWORDS-1:0]     ev_ded;
  logic                     ev_underrun;
  logic                     ev_idle_inserted;
  logic [15:0]              scan_out;

  dmp_port dut (
    .core_clk             (core_clk),
    .tx_clk               (tx_clk),
    .core_rst_n           (core_rst_n),
    .tx_rst_n             (tx_rst_n),
    .pld_data             (pld_data),
    .pld_bytes            (pld_bytes),
    .cli_data             (cli_data),
    .cli_valid            (cli_valid),
    .wr_en                (wr_en),
    .wr_addr              (wr_addr),
    .wr_data              (wr_data),
    .wr_ptr               (wr_ptr),
    .wr_fill              (wr_fill),
    .wr_flush             (wr_flush),
    .rd_en                (rd_en),
    .rd_addr              (rd_addr),
    .rd_data              (rd_data),
    .rd_ptr               (rd_ptr),
    .rd_fill              (rd_fill),
    .rd_flush             (rd_flush),
    .rd_lock              (rd_lock),
    .lock                 (lock),
    .cfg_fill_high        (7'd16),
    .cfg_inject_single    (1'b0),
    .cfg_inject_double    (1'b0),
    .cfg_inject_codewords (CODEWORDS'(1)),
    .ev_lock_loss         (ev_lock_loss),
    .ev_overflow          (ev_overflow),
    .ev_idle_deleted      (ev_idle_deleted),
    .cfg_fill_low         (7'd8),
    .cfg_marker_period    (17'd1000),
    .cfg_marker_gap       (4'd4),
    .ev_sec               (ev_sec),
    .ev_ded               (ev_ded),
    .ev_underrun          (ev_underrun),
    .ev_idle_inserted     (ev_idle_inserted),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .scan_in              (16'h0),
    .scan_out             (scan_out)
  );

  // Rate buffer and pointers, as the top has them

  logic [WORD_BITS-1:0] memory [BUFFER_WORDS];
  logic [6:0]           wr_ptr_reg;
  logic [6:0]           wr_sync [2];
  logic [6:0]           rd_ptr_reg;
  logic [6:0]           rd_sync [2];
  logic [1:0]           lock_sync;

  always_ff @(posedge core_clk) begin
    if (wr_en)
      memory[wr_addr] <= wr_data;
    wr_ptr_reg <= wr_flush ? '0 : wr_ptr;
    rd_sync[0] <= rd_ptr_reg;
    rd_sync[1] <= rd_sync[0];
    wr_fill    <= wr_flush ? '0 : wr_ptr - rd_sync[1];
  end

  always_ff @(posedge tx_clk) begin
    if (rd_en)
      rd_data <= memory[rd_addr];
    rd_ptr_reg <= rd_flush ? '0 : rd_ptr;
    wr_sync[0] <= wr_ptr_reg;
    wr_sync[1] <= wr_sync[0];
    lock_sync  <= {lock_sync[0], lock};
  end

  assign rd_lock = lock_sync[1];
  assign rd_fill = rd_flush ? '0 : wr_sync[1] - rd_ptr;

  // Payload

  dmp_traffic        traffic;
  dmp_payload        payload;
  dmp_stream_checker scoreboard;
  real               byte_rate = 0.0;
  real               byte_credit = 0.0;

  always @(negedge core_clk) begin
    logic [511:0] word;
    int           bytes;
    if (payload != null && byte_rate > 0.0) begin
      byte_credit = byte_credit + byte_rate;
      bytes       = (byte_credit >= real'(MAX_BYTES)) ? MAX_BYTES : int'($floor(byte_credit));
      byte_credit = byte_credit - real'(bytes);
      payload.next_word(bytes, word);
      pld_data  = word[PLD_BITS-1:0];
      pld_bytes = PLD_BYTE_BITS'(bytes);
    end
  end

  // Client stream and events

  int failures = 0;
  int cycles = 0;
  int valid_cycles = 0;
  int gap_cycles = 0;
  int faults_late = 0;
  int overflows = 0;
  int underruns = 0;
  int inserted = 0;
  int deleted = 0;
  int lost = 0;
  bit locked_seen = 1'b0;
  bit scoring = 1'b0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("port_tb: FAIL at %0t: %s", $time, text);
  endfunction

  always @(negedge tx_clk) begin
    if (tx_rst_n) begin
      cycles++;
      if (cli_valid)
        valid_cycles++;
      else
        gap_cycles++;
      if (cli_valid) begin
        for (int k = 0; k < CLI_BLOCKS; k++) begin
          if (scoring && is_local_fault(cli_data[66 * k +: 66]))
            faults_late++;
          scoreboard.received(cli_data[66 * k +: 66]);
        end
      end
      if (ev_underrun && scoring)
        underruns++;
      if (ev_idle_inserted)
        inserted++;
    end
  end

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if (lock)
        locked_seen = 1'b1;
      if (ev_overflow)
        overflows++;
      if (ev_idle_deleted)
        deleted++;
      if (ev_lock_loss)
        lost++;
    end
  end

  task automatic tx_cycles(int count);
    repeat (count) @(negedge tx_clk);
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    traffic = new(seed, TRAFFIC_MIXED);
    traffic.max_length = 600;
    payload = new(traffic, 100 + seed % 150, seed);
    scoreboard = new("client");
    scoreboard.allow_fault(1);
    payload.attach(scoreboard);

    // resets, then the flush that the top runs after them
    tx_cycles(4);
    core_rst_n = 1'b1;
    tx_rst_n   = 1'b1;
    tx_cycles(6);
    wr_flush = 1'b0;
    rd_flush = 1'b0;

    // writer 1% slow until lock and for a while after
    byte_rate = 0.99 * CLIENT_BYTES;
    tx_cycles(2500);
    if (!locked_seen)
      fail("no lock within 2500 client cycles");
    tx_cycles(300);
    if (!scoreboard.in_step())
      fail("client stream not in step after lock");
    scoreboard.allow_fault(0);
    scoring = 1'b1;
    tx_cycles(3000);
    if (inserted == 0)
      fail("no idles inserted with a slow writer");

    // writer 1% fast: the fill rises over the high mark and idles go on the write side
    byte_rate = 1.01 * CLIENT_BYTES;
    tx_cycles(5000);
    if (deleted == 0)
      fail("no idles deleted with a fast writer");

    scoreboard.report();
    $display("port_tb: %0d client cycles, %0d valid, %0d in gaps, %0d idle insertions, %0d deletions, %0d overflows, %0d underruns, %0d lock losses",
             cycles, valid_cycles, gap_cycles, inserted, deleted, overflows, underruns, lost);
    if (scoreboard.errors() != 0)
      fail($sformatf("%0d mismatches in the client stream", scoreboard.errors()));
    if (faults_late != 0 || underruns != 0 || overflows != 0 || lost != 0)
      fail("Local Fault, underrun, overflow or lock loss after lock");
    if (scoreboard.packets() < 50)
      fail($sformatf("only %0d packets through", scoreboard.packets()));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL");
    $finish;
  end

  initial begin
    #(40 * 1000 * 1000);
    $error("port_tb: watchdog");
    $finish;
  end

endmodule
