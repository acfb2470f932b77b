// Payload gearbox and block offset loop
//
// We keep the last 257 stream bits in a history register, place the new word's
// valid bits above them and cut up to BLOCK_LANES 257b candidate blocks that
// start `offset` bits below the top of the history. The offset loop adds the
// valid bits, plus one bit when the lock check slips, and reduces modulo 257,
// which also gives the number of candidates cut. Its result is registered once
// for the loop and once per slice of the shifter, and the 771-bit select runs
// from those copies over two cycles, away from the loop's adder.
//
// Candidates leave on block_data two cycles after the offset register that cut
// them, candidate i in bits [257i +: 257] and block_valid packed from lane 0.
// A slip request from dmp_transcode moves the cut one bit earlier from the next
// cycle on, and block_fresh marks the first candidate cut after it so that the
// checker drops its 66b context there.
module dmp_gearbox
  import dmp_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [PLD_BITS-1:0]        pld_data,
  input  logic [PLD_BYTE_BITS-1:0]   pld_bytes,
  input  logic                       slip,
  output logic [BLOCK_LANES*257-1:0] block_data,
  output logic [BLOCK_LANES-1:0]     block_valid,
  output logic                       block_fresh
);

  localparam int BLOCK_BITS   = 257;
  localparam int MAX_BYTES    = PLD_BITS / 8;
  localparam int WINDOW_BITS  = PLD_BITS + BLOCK_BITS;
  localparam int CUT_BITS     = BLOCK_LANES * BLOCK_BITS;
  localparam int SHIFT_BITS   = BLOCK_BITS + CUT_BITS;
  localparam int OFFSET_BITS  = 9;
  localparam int SUM_BITS     = 11;
  localparam int COUNT_BITS   = $clog2(BLOCK_LANES + 1);
  localparam int SLICES       = 8;
  localparam int SLICE_BITS   = (SHIFT_BITS + SLICES - 1) / SLICES;
  localparam int BYTE_SLICES  = 16;
  localparam int BYTE_SLICE   = (WINDOW_BITS + BYTE_SLICES - 1) / BYTE_SLICES;
  localparam int LOW_BITS     = 5;
  localparam int UPPER_LEVELS = OFFSET_BITS - LOW_BITS + 1;
  localparam int MIDDLE_LOW   = BLOCK_BITS - (2 ** LOW_BITS - 1);
  localparam int MIDDLE_BITS  = SHIFT_BITS - MIDDLE_LOW;

  // input register
  logic                                      data_load;
  logic                                      data_clk;
  logic [PLD_BITS-1:0]                       data_q;
  logic [PLD_BYTE_BITS-1:0]                  bytes_raw;
  logic [BYTE_SLICES-1:0][PLD_BYTE_BITS-1:0] bytes_copy;
  logic [PLD_BYTE_BITS-1:0]                  bytes_q;
  logic [BLOCK_LANES:0][SUM_BITS-1:0]        step;

  assign data_load = (pld_bytes != '0);

  dmp_icg u_data_gate (
    .clk         (core_clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= pld_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bytes_raw <= '0;
    end else begin
      bytes_raw <= pld_bytes;
    end
  end

  // The select copies reload every cycle and have no reset. Nothing is cut or
  // shifted into the history in the first cycle after reset.
  always_ff @(posedge core_clk) begin
    bytes_copy <= {BYTE_SLICES{pld_bytes}};
  end

  // A count above the bus width is taken as a full word, so the loop never cuts
  // more than BLOCK_LANES candidates. Any such count has the top bit set.
  assign bytes_q = bytes_raw[PLD_BYTE_BITS-1] ? PLD_BYTE_BITS'(MAX_BYTES) : bytes_raw;

  // step[j] is the loop's addend when j candidates are cut
  always_comb begin
    for (int j = 0; j <= BLOCK_LANES; j++) begin
      step[j] = SUM_BITS'({bytes_q, 3'b000}) - SUM_BITS'(BLOCK_BITS * j);
    end
  end

  // offset loop
  logic [OFFSET_BITS-1:0]             offset;
  logic                               slip_q;
  logic [BLOCK_LANES:0][SUM_BITS-1:0] sum;
  logic [OFFSET_BITS-1:0]             offset_next;
  logic [COUNT_BITS-1:0]              cut_count;

  always_comb begin
    for (int j = 0; j <= BLOCK_LANES; j++) begin
      sum[j] = SUM_BITS'(offset) + step[j] + SUM_BITS'(slip_q);
    end
  end

  always_comb begin
    cut_count   = '0;
    offset_next = sum[0][OFFSET_BITS-1:0];
    for (int j = 1; j <= BLOCK_LANES; j++) begin
      if (!sum[j][SUM_BITS-1]) begin
        cut_count   = COUNT_BITS'(j);
        offset_next = sum[j][OFFSET_BITS-1:0];
      end
    end
  end

  // loop registers and their copies
  logic [SLICES-1:0][OFFSET_BITS-1:0] offset_copy;
  logic [SLICES-1:0]                  slip_copy;
  logic                               fresh_pending;
  logic                               cut_fresh;

  assign cut_fresh = (slip_q || fresh_pending) && (cut_count != '0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      offset        <= '0;
      slip_q        <= 1'b0;
      fresh_pending <= 1'b0;
    end else begin
      offset        <= offset_next;
      slip_q        <= slip;
      fresh_pending <= (slip_q || fresh_pending) && (cut_count == '0);
    end
  end

  always_ff @(posedge core_clk) begin
    offset_copy <= {SLICES{offset_next}};
    slip_copy   <= {SLICES{slip}};
  end

  // history of the last 257 bits
  logic [WINDOW_BITS-1:0] window;
  logic [WINDOW_BITS-1:0] recent [PLD_BYTE_BITS+1];
  logic [WINDOW_BITS-1:0] recent_shifted [PLD_BYTE_BITS];
  logic [BLOCK_BITS-1:0]  history;
  logic                   history_load;
  logic                   history_clk;

  assign window       = {data_q, history};
  assign history_load = (bytes_q != '0);

  // The byte count steers this loop too, so its selects come from copies,
  // each limited to a full word on its own.
  logic [BYTE_SLICES-1:0][PLD_BYTE_BITS-1:0] bytes_select;

  always_comb begin
    for (int s = 0; s < BYTE_SLICES; s++) begin
      bytes_select[s] = bytes_copy[s][PLD_BYTE_BITS-1] ? PLD_BYTE_BITS'(MAX_BYTES) : bytes_copy[s];
    end
  end

  // Each slice's select is spread over the slice's bits, so that every level is a mux of
  // whole vectors. The simulator runs a loop over single bits far more slowly.
  logic [PLD_BYTE_BITS-1:0][WINDOW_BITS-1:0] recent_mask;

  for (genvar s = 0; s < BYTE_SLICES; s++) begin : byte_slice
    localparam int LOW   = s * BYTE_SLICE;
    localparam int WIDTH = (LOW + BYTE_SLICE > WINDOW_BITS) ? WINDOW_BITS - LOW : BYTE_SLICE;

    for (genvar level = 0; level < PLD_BYTE_BITS; level++) begin : level_mask
      assign recent_mask[level][LOW +: WIDTH] = {WIDTH{bytes_select[s][PLD_BYTE_BITS-1-level]}};
    end
  end

  always_comb begin
    recent[0] = window;
    for (int level = 0; level < PLD_BYTE_BITS; level++) begin
      recent_shifted[level] = recent[level] >> (8 << (PLD_BYTE_BITS - 1 - level));
      recent[level+1]       = (recent_shifted[level] & recent_mask[level]) | (recent[level] & ~recent_mask[level]);
    end
  end

  dmp_icg u_history_gate (
    .clk         (core_clk),
    .enable      (history_load),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history <= recent[PLD_BYTE_BITS][BLOCK_BITS-1:0];
  end

  // upper shifter: slip, then offset bits 8 to 5
  logic [UPPER_LEVELS-1:0][SLICES-1:0] upper_select;
  logic [SHIFT_BITS-1:0]               upper [UPPER_LEVELS+1];
  logic [SHIFT_BITS-1:0]               upper_shifted [UPPER_LEVELS];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      upper_select[0][s] = slip_copy[s];
      for (int level = 1; level < UPPER_LEVELS; level++) begin
        upper_select[level][s] = offset_copy[s][OFFSET_BITS-level];
      end
    end
  end

  // select masks, spread over each slice as above
  logic [UPPER_LEVELS-1:0][SHIFT_BITS-1:0] upper_mask;

  for (genvar s = 0; s < SLICES; s++) begin : upper_slice
    localparam int LOW   = s * SLICE_BITS;
    localparam int WIDTH = (LOW + SLICE_BITS > SHIFT_BITS) ? SHIFT_BITS - LOW : SLICE_BITS;

    for (genvar level = 0; level < UPPER_LEVELS; level++) begin : upper_level
      assign upper_mask[level][LOW +: WIDTH] = {WIDTH{upper_select[level][s]}};
    end
  end

  always_comb begin
    upper[0] = SHIFT_BITS'(window);
    for (int level = 0; level < UPPER_LEVELS; level++) begin
      upper_shifted[level] = upper[level] << ((level == 0) ? 1 : 2 ** (OFFSET_BITS - level));
      upper[level+1]       = (upper_shifted[level] & upper_mask[level]) | (upper[level] & ~upper_mask[level]);
    end
  end

  // middle register
  logic                            middle_load;
  logic                            middle_clk;
  logic [MIDDLE_BITS-1:0]          middle_data;
  logic [SLICES-1:0][LOW_BITS-1:0] middle_low_copy;
  logic [COUNT_BITS-1:0]           middle_count;
  logic                            middle_fresh;

  // Any word or slip may cut a candidate. The exact count would put the loop
  // adder in front of the clock gate.
  assign middle_load = (bytes_q != '0) || slip_q;

  dmp_icg u_middle_gate (
    .clk         (core_clk),
    .enable      (middle_load),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_data <= upper[UPPER_LEVELS][SHIFT_BITS-1:MIDDLE_LOW];
    for (int s = 0; s < SLICES; s++) begin
      middle_low_copy[s] <= offset_copy[s][LOW_BITS-1:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      middle_count <= '0;
      middle_fresh <= 1'b0;
    end else begin
      middle_count <= cut_count;
      middle_fresh <= cut_fresh;
    end
  end

  // lower shifter: offset bits 4 to 0
  logic [SHIFT_BITS-1:0]               lower [LOW_BITS+1];
  logic [SHIFT_BITS-1:0]               lower_shifted [LOW_BITS];
  logic [LOW_BITS-1:0][SHIFT_BITS-1:0] lower_mask;

  for (genvar s = 0; s < SLICES; s++) begin : lower_slice
    localparam int LOW   = s * SLICE_BITS;
    localparam int WIDTH = (LOW + SLICE_BITS > SHIFT_BITS) ? SHIFT_BITS - LOW : SLICE_BITS;

    for (genvar level = 0; level < LOW_BITS; level++) begin : lower_level
      assign lower_mask[level][LOW +: WIDTH] = {WIDTH{middle_low_copy[s][LOW_BITS-1-level]}};
    end
  end

  always_comb begin
    lower[0] = {middle_data, {MIDDLE_LOW{1'b0}}};
    for (int level = 0; level < LOW_BITS; level++) begin
      lower_shifted[level] = lower[level] << (2 ** (LOW_BITS - 1 - level));
      lower[level+1]       = (lower_shifted[level] & lower_mask[level]) | (lower[level] & ~lower_mask[level]);
    end
  end

  // candidate register
  logic block_load;
  logic block_clk;

  assign block_load = (middle_count != '0);

  dmp_icg u_block_gate (
    .clk         (core_clk),
    .enable      (block_load),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_data <= lower[LOW_BITS][SHIFT_BITS-1:BLOCK_BITS];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      block_valid <= '0;
      block_fresh <= 1'b0;
    end else begin
      for (int lane = 0; lane < BLOCK_LANES; lane++) begin
        block_valid[lane] <= (middle_count > COUNT_BITS'(lane));
      end
      block_fresh <= middle_fresh;
    end
  end

endmodule
