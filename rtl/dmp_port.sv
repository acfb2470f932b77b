// Port partition: payload to rate-buffer words on core_clk, rate-buffer words to the
// client stream on tx_clk. The two clocks meet only through the top's rate buffer.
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]              scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // Resets and flushes
  // The top drives these late in the cycle and each fans out to a whole side, so they are
  // registered once here and reach the units a cycle later.
  logic core_reset_n;
  logic core_flush;
  logic restart;
  logic front_reset_n;
  logic tx_reset_n;
  logic tx_flush;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
    core_flush   <= wr_flush;
  end

  // gearbox and transcoder reset
  // They stay in reset through the whole flush that follows a core-side reset, so the
  // payload of that flush is ignored and no lock is gained behind a stopped tx_clk. A
  // flush that only the tx side asked for leaves them running.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      restart <= 1'b1;
    else if (!wr_flush)
      restart <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    front_reset_n <= core_rst_n && !(restart && wr_flush);
  end

  // The tx reset must hold while tx_clk is stopped, so it passes a reset synchronizer,
  // which asserts at once and releases on the clock. One stage is enough because the
  // top releases tx_rst_n on this clock. A second would let the flush of a tx-side reset
  // end before the first gap, so cli_valid would rise with idles instead of Local Fault.
  dmp_rstsync #(
    .STAGES (1)
  ) u_tx_reset (
    .clk         (tx_clk),
    .async_rst_n (tx_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (tx_reset_n)
  );

  always_ff @(posedge tx_clk) begin
    tx_flush <= rd_flush;
  end

  // core_clk side

  logic [BLOCK_LANES*257-1:0] block_data;
  logic [BLOCK_LANES-1:0]     block_valid;
  logic                       block_fresh;
  logic                       slip;
  logic [3:0]                 xc_count;
  logic [CLI_BITS-1:0]        xc_blocks;
  logic                       xc_locked;
  logic                       word_valid;
  logic [CLI_BITS-1:0]        word_blocks;
  logic [5:0]                 word_address;
  logic [6:0]                 word_pointer;
  logic                       late_stop;
  logic [6:0]                 late_pointer;

  dmp_gearbox u_gearbox (
    .core_clk    (core_clk),
    .rst_n       (front_reset_n),
    .scan_en     (scan_en),
    .pld_data    (pld_data),
    .pld_bytes   (pld_bytes),
    .slip        (slip),
    .block_data  (block_data),
    .block_valid (block_valid),
    .block_fresh (block_fresh)
  );

  dmp_transcode u_transcode (
    .core_clk     (core_clk),
    .rst_n        (front_reset_n),
    .scan_en      (scan_en),
    .block_data   (block_data),
    .block_valid  (block_valid),
    .block_fresh  (block_fresh),
    .slip         (slip),
    .xc_count     (xc_count),
    .xc_blocks    (xc_blocks),
    .xc_locked    (xc_locked),
    .lock         (lock),
    .ev_lock_loss (ev_lock_loss)
  );

  dmp_wr_pack u_wr_pack (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .wr_flush        (core_flush),
    .xc_count        (xc_count),
    .xc_blocks       (xc_blocks),
    .xc_locked       (xc_locked),
    .wr_fill         (wr_fill),
    .cfg_fill_high   (cfg_fill_high),
    .late_stop       (late_stop),
    .late_pointer    (late_pointer),
    .word_valid      (word_valid),
    .word_blocks     (word_blocks),
    .word_address    (word_address),
    .word_pointer    (word_pointer),
    .ev_overflow     (ev_overflow),
    .ev_idle_deleted (ev_idle_deleted)
  );

  dmp_ecc_enc u_ecc_enc (
    .core_clk             (core_clk),
    .core_rst_n           (core_reset_n),
    .scan_en              (scan_en),
    .wr_flush             (core_flush),
    .word_valid           (word_valid),
    .word_blocks          (word_blocks),
    .word_address         (word_address),
    .word_pointer         (word_pointer),
    .cfg_inject_single    (cfg_inject_single),
    .cfg_inject_double    (cfg_inject_double),
    .cfg_inject_codewords (cfg_inject_codewords),
    .wr_fill              (wr_fill),
    .late_stop            (late_stop),
    .late_pointer         (late_pointer),
    .wr_en                (wr_en),
    .wr_addr              (wr_addr),
    .wr_data              (wr_data),
    .wr_ptr               (wr_ptr)
  );

  // tx_clk side

  logic                  read_load;
  logic                  check_load;
  logic                  decode_load;
  logic [CLI_BITS-1:0]   decoded_blocks;
  logic [CLI_BLOCKS-1:0] decoded_inside;
  logic                  decoded_first_resume;

  dmp_ecc_dec u_ecc_dec (
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_reset_n),
    .scan_en          (scan_en),
    .read_load        (read_load),
    .check_load       (check_load),
    .decode_load      (decode_load),
    .rd_data          (rd_data),
    .out_blocks       (decoded_blocks),
    .out_inside       (decoded_inside),
    .out_first_resume (decoded_first_resume),
    .ev_sec           (ev_sec),
    .ev_ded           (ev_ded)
  );

  dmp_rate_adapt u_rate_adapt (
    .tx_clk            (tx_clk),
    .tx_rst_n          (tx_reset_n),
    .scan_en           (scan_en),
    .rd_flush          (tx_flush),
    .rd_lock           (rd_lock),
    .rd_fill           (rd_fill),
    .cfg_fill_low      (cfg_fill_low),
    .cfg_marker_period (cfg_marker_period),
    .cfg_marker_gap    (cfg_marker_gap),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_ptr            (rd_ptr),
    .read_load         (read_load),
    .check_load        (check_load),
    .decode_load       (decode_load),
    .word_blocks       (decoded_blocks),
    .word_inside       (decoded_inside),
    .word_first_resume (decoded_first_resume),
    .cli_data          (cli_data),
    .cli_valid         (cli_valid),
    .ev_underrun       (ev_underrun),
    .ev_idle_inserted  (ev_idle_inserted)
  );

endmodule
