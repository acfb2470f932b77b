// 256b/257b transcode reversal and block lock
//
// Each candidate from dmp_gearbox is decoded into four 66b blocks, with the
// first control block's type byte restored from the low nibble that the
// transcoding keeps. The block check judges the candidate beside the decode
// and the lock check runs on its verdict. Candidates judged in the locked state
// then leave on xc_*, and a bad one is replaced by four error blocks.
//
// The lock check asks for a slip in the cycle it meets a bad verdict while
// hunting, and dmp_gearbox registers the request beside its offset. Verdicts of
// the next L = 4 cycles (two gearbox stages, then decode and check) still come
// from the old offset and are ignored, so slips are at least five cycles apart
// and a hunt needs at most 256 of them. If every wrong offset fails on its
// first candidate and a candidate is cut every cycle, lock comes within
// 256 * 5 + 4 + 64 = 1348 cycles. Each cycle that judges only neutral
// candidates at a wrong offset adds one, and an offset where all candidates are
// data fails only by the data-run limit, after 401 candidates. An idle stream
// has 15 such offsets, which makes its bound 1348 + 15 * 401 = 7363 cycles.
module dmp_transcode
  import dmp_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [BLOCK_LANES*257-1:0] block_data,
  input  logic [BLOCK_LANES-1:0]     block_valid,
  input  logic                       block_fresh,
  output logic                       slip,
  output logic [3:0]                 xc_count,
  output logic [CLI_BITS-1:0]        xc_blocks,
  output logic                       xc_locked,
  output logic                       lock,
  output logic                       ev_lock_loss
);

  localparam int LANE_BITS = 264;

  // 66b error block: control header, type 0x1E, eight Error characters
  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b01};

  // type byte from its low nibble; a nibble unused at 400GE makes the
  // candidate bad, so its 0x00 never leaves
  function automatic logic [7:0] first_type(input logic [3:0] nibble);
    case (nibble)
      4'hE:    first_type = 8'h1E;
      4'hB:    first_type = 8'h4B;
      4'h8:    first_type = 8'h78;
      4'h7:    first_type = 8'h87;
      4'h9:    first_type = 8'h99;
      4'hA:    first_type = 8'hAA;
      4'h4:    first_type = 8'hB4;
      4'hC:    first_type = 8'hCC;
      4'h2:    first_type = 8'hD2;
      4'h1:    first_type = 8'hE1;
      4'hF:    first_type = 8'hFF;
      default: first_type = 8'h00;
    endcase
  endfunction

  // decode
  logic [BLOCK_LANES-1:0][LANE_BITS-1:0] decoded;
  logic [BLOCK_LANES-1:0]                no_control;

  always_comb begin
    for (int lane = 0; lane < BLOCK_LANES; lane++) begin
      logic [264:0] raw;
      logic         all_data;
      logic         seen_control;

      // Blocks ahead of the first control block sit four bits up and the
      // control block's nibble is in its own type field, so each block
      // chooses between three fixed slices. The padding keeps block 3's
      // unused data-ahead-of-control slice in range.
      raw          = {8'h00, block_data[257*lane +: 257]};
      all_data     = raw[0];
      seen_control = 1'b0;
      no_control[lane] = !all_data && (&raw[4:1]);
      for (int j = 0; j < 4; j++) begin
        logic        data;
        logic        ahead;
        logic        first;
        logic [7:0]  low;
        logic [55:0] high;

        data  = all_data || raw[1+j];
        ahead = !all_data && !no_control[lane] && !seen_control && raw[1+j];
        first = !all_data && !seen_control && !raw[1+j];
        if (first) begin
          low = first_type(raw[5+64*j +: 4]);
        end else if (ahead) begin
          low = raw[5+64*j +: 8];
        end else begin
          low = raw[1+64*j +: 8];
        end
        if (ahead) begin
          high = raw[13+64*j +: 56];
        end else begin
          high = raw[9+64*j +: 56];
        end
        decoded[lane][66*j +: 66] = {high, low, data, !data};
        seen_control = seen_control || !data;
      end
    end
  end

  // decode register, gated per lane
  logic [BLOCK_LANES-1:0]                decode_clk;
  logic [BLOCK_LANES-1:0][LANE_BITS-1:0] decoded_q;
  logic [BLOCK_LANES-1:0]                decoded_valid;

  for (genvar lane = 0; lane < BLOCK_LANES; lane++) begin : g_decode
    dmp_icg u_decode_gate (
      .clk         (core_clk),
      .enable      (block_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (decode_clk[lane])
    );

    logic [LANE_BITS-1:0] blocks_q;

    always_ff @(posedge decode_clk[lane]) begin
      blocks_q <= decoded[lane];
    end

    assign decoded_q[lane] = blocks_q;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      decoded_valid <= '0;
    end else begin
      decoded_valid <= block_valid;
    end
  end

  // check, in step with the decode and hold registers
  logic [BLOCK_LANES-1:0] verdict_valid;
  logic [BLOCK_LANES-1:0] verdict_bad;
  logic [BLOCK_LANES-1:0] verdict_good;

  dmp_block_check u_check (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .block_data    (block_data),
    .block_valid   (block_valid),
    .block_fresh   (block_fresh),
    .verdict_valid (verdict_valid),
    .verdict_bad   (verdict_bad),
    .verdict_good  (verdict_good)
  );

  // blocks held beside the verdicts
  logic [BLOCK_LANES-1:0]                checked_clk;
  logic [BLOCK_LANES-1:0][LANE_BITS-1:0] checked;

  for (genvar lane = 0; lane < BLOCK_LANES; lane++) begin : g_checked
    dmp_icg u_checked_gate (
      .clk         (core_clk),
      .enable      (decoded_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (checked_clk[lane])
    );

    logic [LANE_BITS-1:0] blocks_q;

    always_ff @(posedge checked_clk[lane]) begin
      blocks_q <= decoded_q[lane];
    end

    assign checked[lane] = blocks_q;
  end

  // lock
  logic [BLOCK_LANES-1:0] pass;
  logic                   locked;
  logic                   lock_loss;

  dmp_lock_check u_lock (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .verdict_valid (verdict_valid),
    .verdict_bad   (verdict_bad),
    .verdict_good  (verdict_good),
    .slip          (slip),
    .pass          (pass),
    .locked        (locked),
    .lock_loss     (lock_loss)
  );

  assign lock         = locked;
  assign xc_locked    = locked;
  assign ev_lock_loss = lock_loss;

  // output: passed candidates move down to slot 0
  logic [BLOCK_LANES-1:0][LANE_BITS-1:0] lane_out;
  logic [CLI_BITS-1:0]                   xc_next;
  logic [3:0]                            pass_count;
  logic                                  shift_down;
  logic                                  xc_load;
  logic                                  xc_clk;

  always_comb begin
    pass_count = '0;
    for (int lane = 0; lane < BLOCK_LANES; lane++) begin
      lane_out[lane] = verdict_bad[lane] ? {4{ERROR_BLOCK}} : checked[lane];
      pass_count     = pass_count + 4'(pass[lane]);
    end
  end

  assign shift_down = (BLOCK_LANES > 1) && !pass[0];

  always_comb begin
    for (int slot = 0; slot < BLOCK_LANES; slot++) begin
      if (shift_down && (slot + 1 < BLOCK_LANES)) begin
        xc_next[LANE_BITS*slot +: LANE_BITS] = lane_out[slot+1];
      end else begin
        xc_next[LANE_BITS*slot +: LANE_BITS] = lane_out[slot];
      end
    end
  end

  // Loading on every verdict keeps the clock-gate enable off the lock logic.
  assign xc_load = (verdict_valid != '0);

  dmp_icg u_xc_gate (
    .clk         (core_clk),
    .enable      (xc_load),
    .test_enable (scan_en),
    .gated_clk   (xc_clk)
  );

  always_ff @(posedge xc_clk) begin
    xc_blocks <= xc_next;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      xc_count <= '0;
    end else begin
      xc_count <= pass_count << 2;
    end
  end

endmodule
