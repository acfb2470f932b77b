// SEC-DED decoder on the read side, three stages deep. The SRAM's read data is registered
// first, the next stage registers each codeword's syndrome and parity, and the last one
// corrects a single error and tells the kind of each block. A double error, or a syndrome
// that points past the codeword, turns both blocks of the codeword into error blocks. The
// rate adapter says when each stage loads and keeps the valid bits.
module dmp_ecc_dec
  import dmp_pkg::*;
(
  input  logic                  tx_clk,
  input  logic                  tx_rst_n,
  input  logic                  scan_en,
  input  logic                  read_load,
  input  logic                  check_load,
  input  logic                  decode_load,
  input  logic [WORD_BITS-1:0]  rd_data,
  output logic [CLI_BITS-1:0]   out_blocks,
  output logic [CLI_BLOCKS-1:0] out_inside,
  output logic                  out_first_resume,
  output logic [CODEWORDS-1:0]  ev_sec,
  output logic [CODEWORDS-1:0]  ev_ded
);

  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b01};

  logic                 read_clock;
  logic                 check_clock;
  logic                 decode_clock;
  logic [WORD_BITS-1:0] read_word;

  // Read data register

  dmp_icg u_read_gate (
    .clk         (tx_clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_word <= rd_data;
  end

  // Syndrome
  // The parity of all 141 bits is its own tree beside the syndrome. Both are registered
  // with the data bits, because the check trees alone fill most of a cycle.

  logic [CODEWORDS-1:0][CODEWORD_BITS-1:0] codeword;
  logic [CODEWORDS-1:0][8:0]               check;
  logic [CODEWORDS-1:0][131:0]             check_data;
  logic [CODEWORDS-1:0][7:0]               check_syndrome;
  logic [CODEWORDS-1:0]                    check_odd;

  assign codeword = read_word;

  for (genvar k = 0; k < CODEWORDS; k++) begin : parity
    dmp_ecc_check u_check (
      .data  (codeword[k][131:0]),
      .check (check[k])
    );
  end

  dmp_icg u_check_gate (
    .clk         (tx_clk),
    .enable      (check_load),
    .test_enable (scan_en),
    .gated_clk   (check_clock)
  );

  always_ff @(posedge check_clock) begin
    for (int k = 0; k < CODEWORDS; k++) begin
      check_data[k]     <= codeword[k][131:0];
      check_syndrome[k] <= check[k][7:0] ^ codeword[k][139:132];
      check_odd[k]      <= ^codeword[k];
    end
  end

  // Correct
  // The syndrome is decoded as two nibbles, the upper one with the parity folded in, into a
  // one-hot flag per codeword position. The data positions of those flags are the flip mask.

  logic [CODEWORDS-1:0][15:0]  odd_high;
  logic [CODEWORDS-1:0][15:0]  syndrome_low;
  // the flags at the check-bit positions and past 140 are not needed
  // verilator lint_off UNUSEDSIGNAL
  logic [CODEWORDS-1:0][143:0] error_position;
  // verilator lint_on UNUSEDSIGNAL
  logic [CODEWORDS-1:0][131:0] flip;
  logic [CODEWORDS-1:0]        single;
  logic [CODEWORDS-1:0]        double;
  logic [CODEWORDS-1:0][131:0] corrected;
  logic [CLI_BITS-1:0]         decoded;

  for (genvar k = 0; k < CODEWORDS; k++) begin : code
    assign odd_high[k]     = {16{check_odd[k]}} & (16'(1) << check_syndrome[k][7:4]);
    assign syndrome_low[k] = 16'(1) << check_syndrome[k][3:0];
    assign single[k]       = check_odd[k] && (check_syndrome[k] <= 8'd140);
    assign double[k]       = check_odd[k] ? (check_syndrome[k] > 8'd140) : (check_syndrome[k] != '0);

    for (genvar h = 0; h < 9; h++) begin : position_row
      assign error_position[k][16*h +: 16] = {16{odd_high[k][h]}} & syndrome_low[k];
    end

    // data bits sit at the positions from 3 to 140 that are not powers of two
    assign flip[k] = {error_position[k][140:129], error_position[k][127:65], error_position[k][63:33],
                      error_position[k][31:17], error_position[k][15:9], error_position[k][7:5],
                      error_position[k][3]};

    assign corrected[k] = check_data[k] ^ flip[k];

    assign decoded[132*k +: 132] = double[k] ? {ERROR_BLOCK, ERROR_BLOCK} : corrected[k];
  end

  // Block kinds
  // They are found here, on the corrected blocks, so that the rate adapter decides on
  // registers. A start or data block leaves the stream inside a packet.

  logic [CLI_BLOCKS-1:0] packet_open;
  logic                  first_data;
  logic                  first_start;
  logic                  first_idle;
  logic                  first_ordered_set;

  dmp_block_kind u_first_kind (
    .block          (decoded[65:0]),
    .is_data        (first_data),
    .is_start       (first_start),
    .is_idle        (first_idle),
    .is_ordered_set (first_ordered_set)
  );

  assign packet_open[0] = first_data || first_start;

  for (genvar b = 1; b < CLI_BLOCKS; b++) begin : block
    assign packet_open[b] = (decoded[66*b +: 2] == 2'b10) || (decoded[66*b +: 2] == 2'b01 && decoded[66*b+2 +: 8] == 8'h78);
  end

  dmp_icg u_decode_gate (
    .clk         (tx_clk),
    .enable      (decode_load),
    .test_enable (scan_en),
    .gated_clk   (decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    out_blocks       <= decoded;
    out_inside       <= packet_open;
    out_first_resume <= first_start || first_idle || first_ordered_set;
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n || !decode_load) begin
      ev_sec <= '0;
      ev_ded <= '0;
    end else begin
      ev_sec <= single;
      ev_ded <= double;
    end
  end

endmodule
