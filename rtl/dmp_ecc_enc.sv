// SEC-DED encoder and rate-buffer write port. Each pair of 66b blocks becomes one
// (141,132) codeword, four to a word. The check bits are registered with the data in a
// first stage, and the word, its address and the pointer after it are registered at the
// partition boundary in the second. An injection request flips data bit 0 (single) or
// bits 0 and 1 (double) of each selected codeword in the next word written after the
// request's cycle. The last check against a full buffer is made here, see Late stop.
module dmp_ecc_enc
  import dmp_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic                 wr_flush,
  input  logic                 word_valid,
  input  logic [CLI_BITS-1:0]  word_blocks,
  input  logic [5:0]           word_address,
  input  logic [6:0]           word_pointer,
  input  logic                 cfg_inject_single,
  input  logic                 cfg_inject_double,
  input  logic [CODEWORDS-1:0] cfg_inject_codewords,
  input  logic [6:0]           wr_fill,
  output logic                 late_stop,
  output logic [6:0]           late_pointer,
  output logic                 wr_en,
  output logic [5:0]           wr_addr,
  output logic [WORD_BITS-1:0] wr_data,
  output logic [6:0]           wr_ptr
);

  logic clear;

  assign clear = !core_rst_n || wr_flush;

  // Check bits

  logic [CODEWORDS-1:0][8:0] check;
  logic                      coded_clock;
  logic                      coded_valid;
  logic [CLI_BITS-1:0]       coded_blocks;
  logic [CODEWORDS-1:0][8:0] coded_check;
  logic [5:0]                coded_address;
  logic [6:0]                coded_pointer;

  for (genvar k = 0; k < CODEWORDS; k++) begin : code
    dmp_ecc_check u_check (
      .data  (word_blocks[132*k +: 132]),
      .check (check[k])
    );
  end

  dmp_icg u_coded_gate (
    .clk         (core_clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (coded_clock)
  );

  always_ff @(posedge coded_clock) begin
    coded_blocks  <= word_blocks;
    coded_check   <= check;
    coded_address <= word_address;
    coded_pointer <= word_pointer;
  end

  always_ff @(posedge core_clk) begin
    if (clear)
      coded_valid <= 1'b0;
    else
      coded_valid <= word_valid && !late_stop;
  end

  // Late stop
  // The packer decides a write four cycles before it reaches wr_ptr, against a fill that
  // is older still, so it may pass a word that fills the buffer past 64 unless the reads
  // seen since then make room. The word is written only if wr_fill, with the write of
  // this cycle that it does not hold yet, leaves room for it. Otherwise it and the words
  // behind it are cancelled, and the packer starts an overflow drop from its pointer.

  logic stop_now;
  logic stopping;

  assign stop_now = (wr_fill >= 7'(BUFFER_WORDS)) || (wr_fill == 7'(BUFFER_WORDS - 1) && wr_en);
  assign stopping = coded_valid && !wr_flush && !late_stop && stop_now;

  always_ff @(posedge core_clk) begin
    if (clear)
      late_stop <= 1'b0;
    else
      late_stop <= stopping;
  end

  always_ff @(posedge core_clk) begin
    if (stopping)
      late_pointer <= coded_pointer - 7'd1;
  end

  // Error injection
  // A request in the cycle before a write lands in that write, a request during a write
  // waits for the next one. Requests before a write merge per codeword.

  logic                                    writing;
  logic [CODEWORDS-1:0]                    single_request;
  logic [CODEWORDS-1:0]                    double_request;
  logic [CODEWORDS-1:0]                    single_pending;
  logic [CODEWORDS-1:0]                    double_pending;
  logic [CODEWORDS-1:0]                    flip_first;
  logic [CODEWORDS-1:0]                    flip_second;
  logic [CODEWORDS-1:0][CODEWORD_BITS-1:0] codeword;

  assign writing        = coded_valid && !wr_flush && !late_stop && !stop_now;
  assign single_request = {CODEWORDS{cfg_inject_single}} & cfg_inject_codewords;
  assign double_request = {CODEWORDS{cfg_inject_double}} & cfg_inject_codewords;
  assign flip_first     = single_pending | double_pending | single_request | double_request;
  assign flip_second    = double_pending | double_request;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      single_pending <= '0;
      double_pending <= '0;
    end else if (writing) begin
      single_pending <= '0;
      double_pending <= '0;
    end else begin
      single_pending <= single_pending | single_request;
      double_pending <= double_pending | double_request;
    end
  end

  for (genvar k = 0; k < CODEWORDS; k++) begin : word
    assign codeword[k] = {coded_check[k], coded_blocks[132*k+2 +: 130],
                          coded_blocks[132*k+1] ^ flip_second[k], coded_blocks[132*k] ^ flip_first[k]};
  end

  // Write port

  logic data_clock;

  dmp_icg u_data_gate (
    .clk         (core_clk),
    .enable      (writing),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    wr_data <= codeword;
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      wr_en   <= 1'b0;
      wr_addr <= '0;
      wr_ptr  <= '0;
    end else begin
      wr_en <= writing;
      if (writing) begin
        wr_addr <= coded_address;
        wr_ptr  <= coded_pointer;
      end
    end
  end

endmodule
