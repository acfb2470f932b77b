// Stand-in for the port partition in the top's unit bench, with the partition's ports.
// A payload word with a non-zero byte count is written to the rate buffer as it is. A word
// with a zero count is a command: bit 8 loads lock from bit 9, and bits 10 to 12 pulse the
// lock-loss, overflow and idle-deleted events. An injection flips bit 0 (single) or bits 0
// and 1 (double) of each selected codeword of the next word written. On the read side, bits
// 500 to 509 of each word read give the tx events: SEC per codeword, DED per codeword,
// underrun, idle inserted.
module dmp_port
  import dmp_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     tx_clk,
  input  logic                     core_rst_n,
  input  logic                     tx_rst_n,
  input  logic [PLD_BITS-1:0]      pld_data,
  input  logic [PLD_BYTE_BITS-1:0] pld_bytes,
  output logic [CLI_BITS-1:0]      cli_data,
  output logic                     cli_valid,
  output logic                     wr_en,
  output logic [5:0]               wr_addr,
  output logic [WORD_BITS-1:0]     wr_data,
  output logic [6:0]               wr_ptr,
  input  logic [6:0]               wr_fill,
  input  logic                     wr_flush,
  output logic                     rd_en,
  output logic [5:0]               rd_addr,
  input  logic [WORD_BITS-1:0]     rd_data,
  output logic [6:0]               rd_ptr,
  input  logic [6:0]               rd_fill,
  input  logic                     rd_flush,
  input  logic                     rd_lock,
  output logic                     lock,
  input  logic [6:0]               cfg_fill_high,
  input  logic                     cfg_inject_single,
  input  logic                     cfg_inject_double,
  input  logic [CODEWORDS-1:0]     cfg_inject_codewords,
  output logic                     ev_lock_loss,
  output logic                     ev_overflow,
  output logic                     ev_idle_deleted,
  input  logic [6:0]               cfg_fill_low,
  input  logic [16:0]              cfg_marker_period,
  input  logic [3:0]               cfg_marker_gap,
  output logic [CODEWORDS-1:0]     ev_sec,
  output logic [CODEWORDS-1:0]     ev_ded,
  output logic                     ev_underrun,
  output logic                     ev_idle_inserted,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [15:0]              scan_in,
  output logic [15:0]              scan_out
);

  logic                 command;
  logic [CODEWORDS-1:0] single_request;
  logic [CODEWORDS-1:0] double_request;
  logic [CODEWORDS-1:0] inject_single_pending;
  logic [CODEWORDS-1:0] inject_double_pending;
  logic [WORD_BITS-1:0] inject_flips;
  logic                 read_pending;

  assign scan_out = '0;
  assign command  = (pld_bytes == '0);

  assign single_request = {CODEWORDS{cfg_inject_single}} & cfg_inject_codewords;
  assign double_request = {CODEWORDS{cfg_inject_double}} & cfg_inject_codewords;

  always_comb begin
    inject_flips = '0;
    for (int k = 0; k < CODEWORDS; k++) begin
      inject_flips[CODEWORD_BITS * k]     = inject_single_pending[k] | inject_double_pending[k];
      inject_flips[CODEWORD_BITS * k + 1] = inject_double_pending[k];
    end
  end

  // write side
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lock                  <= 1'b0;
      ev_lock_loss          <= 1'b0;
      ev_overflow           <= 1'b0;
      ev_idle_deleted       <= 1'b0;
      inject_single_pending <= '0;
      inject_double_pending <= '0;
    end else begin
      if (command && pld_data[8])
        lock <= pld_data[9];
      ev_lock_loss    <= command & pld_data[10];
      ev_overflow     <= command & pld_data[11];
      ev_idle_deleted <= command & pld_data[12];
      if (wr_en) begin
        inject_single_pending <= single_request;
        inject_double_pending <= double_request;
      end else begin
        inject_single_pending <= inject_single_pending | single_request;
        inject_double_pending <= inject_double_pending | double_request;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || wr_flush) begin
      wr_en  <= 1'b0;
      wr_ptr <= '0;
    end else if (!command && wr_fill < 7'd60) begin
      wr_en   <= 1'b1;
      wr_addr <= wr_ptr[5:0];
      wr_data <= WORD_BITS'(pld_data) ^ inject_flips;
      wr_ptr  <= wr_ptr + 7'd1;
    end else begin
      wr_en <= 1'b0;
    end
  end

  // read side
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n || rd_flush) begin
      rd_en        <= 1'b0;
      rd_ptr       <= '0;
      read_pending <= 1'b0;
      cli_valid    <= 1'b0;
    end else begin
      if (rd_fill > 7'(rd_en)) begin
        rd_en   <= 1'b1;
        rd_addr <= rd_ptr[5:0];
        rd_ptr  <= rd_ptr + 7'd1;
      end else begin
        rd_en <= 1'b0;
      end
      read_pending <= rd_en;
      cli_valid    <= read_pending;
    end
  end

  always_ff @(posedge tx_clk) begin
    cli_data         <= rd_data[CLI_BITS-1:0];
    ev_sec           <= (tx_rst_n && read_pending) ? rd_data[500 +: CODEWORDS] : '0;
    ev_ded           <= (tx_rst_n && read_pending) ? rd_data[504 +: CODEWORDS] : '0;
    ev_underrun      <= tx_rst_n & read_pending & rd_data[508];
    ev_idle_inserted <= tx_rst_n & read_pending & rd_data[509];
  end

endmodule
