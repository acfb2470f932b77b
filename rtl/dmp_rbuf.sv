// Rate buffer of one port: nine two-clock SRAMs between the partition's core_clk write
// side and its tx_clk read side, with every crossing between the two.
// Each side sees the other's pointer through a Gray register and a synchronizer. The
// core side's fill level is a register, and the tx side's is taken straight from its
// synchronizer. A reset of either side flushes both through a four-phase
// handshake. tx_clk events come back as Gray counts, which the port's own resets never
// touch, and the core side stops counting while the tx side is in reset from rst_n.
module dmp_rbuf
  import dmp_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 tx_clk,
  input  logic                 tx_rst_n,

  // register station, core_clk
  input  logic                 ctrl_core_reset,
  input  logic                 ctrl_tx_reset,
  input  logic [6:0]           fill_low,
  input  logic [16:0]          marker_period,
  input  logic [3:0]           marker_gap,
  output logic                 core_flush_status,
  output logic                 tx_flush_status,
  output logic [5:0]           underrun_count,
  output logic [5:0]           sec_count,
  output logic [5:0]           ded_count,
  output logic [5:0]           inserted_count,

  // partition, core_clk
  output logic                 port_core_rst_n,
  input  logic                 wr_en,
  input  logic [5:0]           wr_addr,
  input  logic [WORD_BITS-1:0] wr_data,
  input  logic [6:0]           wr_ptr,
  output logic [6:0]           wr_fill,
  output logic                 wr_flush,
  input  logic                 lock,

  // partition, tx_clk
  output logic                 port_tx_rst_n,
  input  logic                 rd_en,
  input  logic [5:0]           rd_addr,
  output logic [WORD_BITS-1:0] rd_data,
  input  logic [6:0]           rd_ptr,
  output logic [6:0]           rd_fill,
  output logic                 rd_flush,
  output logic                 rd_lock,
  output logic [6:0]           cfg_fill_low,
  output logic [16:0]          cfg_marker_period,
  output logic [3:0]           cfg_marker_gap,
  input  logic [CODEWORDS-1:0] ev_sec,
  input  logic [CODEWORDS-1:0] ev_ded,
  input  logic                 ev_underrun,
  input  logic                 ev_idle_inserted
);

  localparam int SRAM_BITS = 64 * SRAMS;

  logic [SRAM_BITS-1:0] write_word;
  logic [SRAM_BITS-1:0] write_mask;
  // verilator lint_off UNUSEDSIGNAL
  logic [SRAM_BITS-1:0] read_word;
  // verilator lint_on UNUSEDSIGNAL

  logic       core_reset;
  logic       core_request;
  logic       core_ack;
  logic       core_rst_local_n;
  logic       core_flushing;
  logic       core_far_flushing;
  logic       tx_live;
  logic       tx_request_sync;
  logic       tx_ack_sync;
  logic       tx_flush_sync;
  logic [1:0] hold_count;
  logic       hold;
  logic [6:0] wr_gray;
  logic [6:0] rd_gray_sync;
  logic [6:0] rd_ptr_seen;

  logic       tx_soft_reset;
  logic       tx_reset;
  logic       tx_request;
  logic       tx_ack;
  logic       tx_flushing;
  logic       tx_far_flushing;
  logic       core_request_sync;
  logic       core_ack_sync;
  logic [6:0] rd_gray;
  logic [6:0] wr_gray_sync;
  logic [6:0] wr_ptr_seen;

  logic [CODEWORDS-1:0][3:0] sec_gray;
  logic [CODEWORDS-1:0][3:0] ded_gray;
  logic [CODEWORDS-1:0][3:0] sec_delta;
  logic [CODEWORDS-1:0][3:0] ded_delta;
  logic [3:0]                underrun_gray;
  logic [3:0]                inserted_gray;
  logic [3:0]                underrun_delta;
  logic [3:0]                inserted_delta;
  logic [5:0]                sec_sum;
  logic [5:0]                ded_sum;

  // SRAM word
  // The spare bits above the codewords are written as zero under a zero mask.
  assign write_word = SRAM_BITS'(wr_data);
  assign write_mask = {{(SRAM_BITS - WORD_BITS){1'b0}}, {WORD_BITS{1'b1}}};
  assign rd_data    = read_word[WORD_BITS-1:0];

  dmp_sram u_sram0 (
    .wr_clk  (core_clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (write_word[0 +: 64]),
    .wr_mask (write_mask[0 +: 64]),
    .rd_clk  (tx_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (read_word[0 +: 64])
  );

  dmp_sram u_sram1 (
    .wr_clk  (core_clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (write_word[64 +: 64]),
    .wr_mask (write_mask[64 +: 64]),
    .rd_clk  (tx_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (read_word[64 +: 64])
  );

  dmp_sram u_sram2 (
    .wr_clk  (core_clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (write_word[128 +: 64]),
    .wr_mask (write_mask[128 +: 64]),
    .rd_clk  (tx_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (read_word[128 +: 64])
  );

  dmp_sram u_sram3 (
    .wr_clk  (core_clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (write_word[192 +: 64]),
    .wr_mask (write_mask[192 +: 64]),
    .rd_clk  (tx_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (read_word[192 +: 64])
  );

  dmp_sram u_sram4 (
    .wr_clk  (core_clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (write_word[256 +: 64]),
    .wr_mask (write_mask[256 +: 64]),
    .rd_clk  (tx_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (read_word[256 +: 64])
  );

  dmp_sram u_sram5 (
    .wr_clk  (core_clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (write_word[320 +: 64]),
    .wr_mask (write_mask[320 +: 64]),
    .rd_clk  (tx_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (read_word[320 +: 64])
  );

  dmp_sram u_sram6 (
    .wr_clk  (core_clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (write_word[384 +: 64]),
    .wr_mask (write_mask[384 +: 64]),
    .rd_clk  (tx_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (read_word[384 +: 64])
  );

  dmp_sram u_sram7 (
    .wr_clk  (core_clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (write_word[448 +: 64]),
    .wr_mask (write_mask[448 +: 64]),
    .rd_clk  (tx_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (read_word[448 +: 64])
  );

  dmp_sram u_sram8 (
    .wr_clk  (core_clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (write_word[512 +: 64]),
    .wr_mask (write_mask[512 +: 64]),
    .rd_clk  (tx_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (read_word[512 +: 64])
  );

  // core side resets
  // local reset copy
  // The station's reset copy arrives from the neighbouring station and fans out to
  // every core_clk register here, so we take it once more beside the buffer.
  always_ff @(posedge core_clk) begin
    core_rst_local_n <= core_rst_n;
  end

  assign core_reset = ~core_rst_local_n | ctrl_core_reset;

  always_ff @(posedge core_clk) begin
    port_core_rst_n <= ~core_reset;
  end

  // tx side resets
  dmp_sync u_tx_reset_sync (
    .clk      (tx_clk),
    .async_in (ctrl_tx_reset),
    .sync_out (tx_soft_reset)
  );

  assign tx_reset = ~tx_rst_n | tx_soft_reset;

  always_ff @(posedge tx_clk) begin
    port_tx_rst_n <= ~tx_reset;
  end

  // flush handshake, core side
  // The tx side's reset synchronizer is asserted with rst_n even when tx_clk is stopped,
  // so it stands for a tx request until that clock runs and its reset ends.
  dmp_sync u_tx_live_sync (
    .clk      (core_clk),
    .async_in (tx_rst_n),
    .sync_out (tx_live)
  );

  dmp_sync u_tx_request_sync (
    .clk      (core_clk),
    .async_in (tx_request),
    .sync_out (tx_request_sync)
  );

  dmp_sync u_tx_ack_sync (
    .clk      (core_clk),
    .async_in (tx_ack),
    .sync_out (tx_ack_sync)
  );

  dmp_flush u_core_flush (
    .clk         (core_clk),
    .rst_n       (core_rst_local_n),
    .side_reset  (core_reset),
    .far_request (tx_request_sync | ~tx_live),
    .far_ack     (tx_ack_sync),
    .request     (core_request),
    .ack         (core_ack),
    .flushing    (core_flushing)
  );

  always_ff @(posedge core_clk) begin
    wr_flush <= core_flushing;
  end

  // flush handshake, tx side
  dmp_sync u_core_request_sync (
    .clk      (tx_clk),
    .async_in (core_request),
    .sync_out (core_request_sync)
  );

  dmp_sync u_core_ack_sync (
    .clk      (tx_clk),
    .async_in (core_ack),
    .sync_out (core_ack_sync)
  );

  dmp_flush u_tx_flush (
    .clk         (tx_clk),
    .rst_n       (tx_rst_n),
    .side_reset  (tx_reset),
    .far_request (core_request_sync),
    .far_ack     (core_ack_sync),
    .request     (tx_request),
    .ack         (tx_ack),
    .flushing    (tx_flushing)
  );

  always_ff @(posedge tx_clk) begin
    rd_flush <= tx_flushing;
  end

  // status on core_clk
  dmp_sync u_tx_flush_sync (
    .clk      (core_clk),
    .async_in (rd_flush),
    .sync_out (tx_flush_sync)
  );

  assign core_flush_status = wr_flush;
  assign tx_flush_status   = tx_flush_sync | ~tx_live;

  // write pointer to the tx side
  // A flushing side holds its Gray pointer until the other side is known to be in flush
  // too, and only then zeroes it, so the jump to zero is never sampled half-changed.
  assign core_far_flushing = tx_ack_sync | tx_request_sync | ~tx_live;

  always_ff @(posedge core_clk) begin
    if (core_flushing && core_far_flushing)
      wr_gray <= '0;
    else if (!core_flushing)
      wr_gray <= wr_ptr ^ (wr_ptr >> 1);
  end

  dmp_sync #(
    .WIDTH (7)
  ) u_wr_gray_sync (
    .clk      (tx_clk),
    .async_in (wr_gray),
    .sync_out (wr_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 7; i++)
      wr_ptr_seen[i] = ^(wr_gray_sync >> i);
  end

  // rd_fill goes to the read side without a register of its own, because each tx_clk
  // stage here would raise the buffer's floor by a word.
  assign rd_fill = tx_flushing ? '0 : wr_ptr_seen - rd_ptr;

  // read pointer to the core side
  assign tx_far_flushing = core_ack_sync | core_request_sync;

  always_ff @(posedge tx_clk) begin
    if (tx_flushing && tx_far_flushing)
      rd_gray <= '0;
    else if (!tx_flushing)
      rd_gray <= rd_ptr ^ (rd_ptr >> 1);
  end

  dmp_sync #(
    .WIDTH (7)
  ) u_rd_gray_sync (
    .clk      (core_clk),
    .async_in (rd_gray),
    .sync_out (rd_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 7; i++)
      rd_ptr_seen[i] = ^(rd_gray_sync >> i);
  end

  always_ff @(posedge core_clk) begin
    if (core_flushing)
      wr_fill <= '0;
    else
      wr_fill <= wr_ptr - rd_ptr_seen;
  end

  // lock status to the tx side
  dmp_sync u_lock_sync (
    .clk      (tx_clk),
    .async_in (lock),
    .sync_out (rd_lock)
  );

  // tx side configuration
  dmp_cfg_cross u_cfg_cross (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_local_n),
    .fill_low         (fill_low),
    .marker_period    (marker_period),
    .marker_gap       (marker_gap),
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .tx_fill_low      (cfg_fill_low),
    .tx_marker_period (cfg_marker_period),
    .tx_marker_gap    (cfg_marker_gap)
  );

  // tx event counts
  for (genvar i = 0; i < CODEWORDS; i++) begin : codeword
    dmp_gray_count u_sec_gray (
      .clk         (tx_clk),
      .rst_n       (tx_rst_n),
      .event_pulse (ev_sec[i]),
      .gray        (sec_gray[i])
    );

    dmp_gray_count u_ded_gray (
      .clk         (tx_clk),
      .rst_n       (tx_rst_n),
      .event_pulse (ev_ded[i]),
      .gray        (ded_gray[i])
    );

    dmp_event_receiver u_sec_receiver (
      .clk   (core_clk),
      .rst_n (core_rst_local_n),
      .hold  (hold),
      .gray  (sec_gray[i]),
      .delta (sec_delta[i])
    );

    dmp_event_receiver u_ded_receiver (
      .clk   (core_clk),
      .rst_n (core_rst_local_n),
      .hold  (hold),
      .gray  (ded_gray[i]),
      .delta (ded_delta[i])
    );
  end

  dmp_gray_count u_underrun_gray (
    .clk         (tx_clk),
    .rst_n       (tx_rst_n),
    .event_pulse (ev_underrun),
    .gray        (underrun_gray)
  );

  dmp_gray_count u_inserted_gray (
    .clk         (tx_clk),
    .rst_n       (tx_rst_n),
    .event_pulse (ev_idle_inserted),
    .gray        (inserted_gray)
  );

  dmp_event_receiver u_underrun_receiver (
    .clk   (core_clk),
    .rst_n (core_rst_local_n),
    .hold  (hold),
    .gray  (underrun_gray),
    .delta (underrun_delta)
  );

  dmp_event_receiver u_inserted_receiver (
    .clk   (core_clk),
    .rst_n (core_rst_local_n),
    .hold  (hold),
    .gray  (inserted_gray),
    .delta (inserted_delta)
  );

  // Receivers keep copying for two cycles after the tx reset ends, to cover the skew
  // between the bits of the count and the reset flag in their synchronizers.
  always_ff @(posedge core_clk) begin
    if (!core_rst_local_n || !tx_live)
      hold_count <= 2'd2;
    else if (hold_count != 2'd0)
      hold_count <= hold_count - 2'd1;
  end

  assign hold = ~tx_live | (hold_count != 2'd0);

  // event sums per kind
  always_comb begin
    sec_sum = '0;
    ded_sum = '0;
    for (int i = 0; i < CODEWORDS; i++) begin
      sec_sum = sec_sum + 6'(sec_delta[i]);
      ded_sum = ded_sum + 6'(ded_delta[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_local_n) begin
      sec_count      <= '0;
      ded_count      <= '0;
      underrun_count <= '0;
      inserted_count <= '0;
    end else begin
      sec_count      <= sec_sum;
      ded_count      <= ded_sum;
      underrun_count <= 6'(underrun_delta);
      inserted_count <= 6'(inserted_delta);
    end
  end

endmodule
