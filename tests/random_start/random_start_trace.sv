// Trace of one port's tx event path from the first edge of its tx_clk, bound into the
// rate buffer and the partition and enabled by +start_port=N

// rate buffer: tx reset, Gray counts and their receivers
module random_start_rbuf_trace
  import dmp_pkg::*;
(
  input logic                       core_clk,
  input logic                       tx_clk,
  input logic                       tx_rst_n,
  input logic                       tx_soft_reset,
  input logic                       port_tx_rst_n,
  input logic [CODEWORDS-1:0]       ev_sec,
  input logic [CODEWORDS-1:0]       ev_ded,
  input logic [CODEWORDS-1:0][3:0]  sec_gray,
  input logic [CODEWORDS-1:0][3:0]  ded_gray,
  input logic                       core_rst_local_n,
  input logic                       tx_live,
  input logic [1:0]                 hold_count,
  input logic                       hold,
  input logic [CODEWORDS-1:0][3:0]  sec_seen,
  input logic [CODEWORDS-1:0][3:0]  ded_seen,
  input logic [CODEWORDS-1:0][3:0]  sec_last,
  input logic [CODEWORDS-1:0][3:0]  ded_last,
  input logic [CODEWORDS-1:0][3:0]  sec_delta,
  input logic [CODEWORDS-1:0][3:0]  ded_delta,
  input logic [5:0]                 sec_count,
  input logic [5:0]                 ded_count
);

  bit enabled;
  int port;
  int tx_edges;
  int tx_limit;
  int core_limit;
  int core_after;

  initial begin
    if (!$value$plusargs("start_port=%d", port))
      port = -1;
    if (!$value$plusargs("start_tx_edges=%d", tx_limit))
      tx_limit = 12;
    if (!$value$plusargs("start_core_cycles=%d", core_limit))
      core_limit = 24;
    enabled = (port >= 0) && ($sformatf("%m") == $sformatf("dmp_tb.dut.u_rbuf%0d.u_start", port));
    tx_edges = 0;
    core_after = 0;
  end

  // Values are those seen at the edge, before its updates

  always @(posedge tx_clk)
    if (enabled) begin
      tx_edges++;
      if (tx_edges <= tx_limit)
        $display("RBUF_TX  edge %0d core %0d t %0t: tx_rst_n %b soft %b port_tx_rst_n %b | ev_sec %b ev_ded %b | sec_gray %h ded_gray %h",
                 tx_edges, dmp_tb.core_cycles, $realtime, tx_rst_n, tx_soft_reset, port_tx_rst_n,
                 ev_sec, ev_ded, sec_gray, ded_gray);
    end

  always @(posedge core_clk)
    if (enabled && tx_edges > 0 && core_after < core_limit) begin
      core_after++;
      $display("RBUF_CORE core %0d t %0t tx edges %0d: tx_live %b hold_count %0d hold %b | sec seen %h last %h delta %h | ded seen %h last %h delta %h | counts %0d %0d",
               dmp_tb.core_cycles, $realtime, tx_edges, tx_live, hold_count, hold,
               sec_seen, sec_last, sec_delta, ded_seen, ded_last, ded_delta, sec_count, ded_count);
    end

  // Every count that reaches the station, at any time
  always @(posedge core_clk)
    if (enabled && core_rst_local_n && (sec_count != 0 || ded_count != 0))
      $display("RBUF_COUNT core %0d t %0t tx edges %0d: sec %0d ded %0d hold %b",
               dmp_tb.core_cycles, $realtime, tx_edges, sec_count, ded_count, hold);

endmodule

// partition: its own tx reset copy, the read pipeline and the decoder's event registers
module random_start_port_trace
  import dmp_pkg::*;
(
  input logic                      tx_clk,
  input logic                      tx_reset_n,
  input logic                      tx_flush,
  input logic                      sram_valid,
  input logic                      read_valid,
  input logic                      check_valid,
  input logic                      word_valid,
  input logic                      read_load,
  input logic                      check_load,
  input logic                      decode_load,
  input logic [CODEWORDS-1:0]      check_odd,
  input logic [CODEWORDS-1:0][7:0] check_syndrome,
  input logic [CODEWORDS-1:0]      single,
  input logic [CODEWORDS-1:0]      double,
  input logic [CODEWORDS-1:0]      ev_sec,
  input logic [CODEWORDS-1:0]      ev_ded,
  input logic                      ev_underrun,
  input logic                      ev_idle_inserted
);

  bit enabled;
  int port;
  int tx_edges;
  int tx_limit;

  initial begin
    if (!$value$plusargs("start_port=%d", port))
      port = -1;
    if (!$value$plusargs("start_tx_edges=%d", tx_limit))
      tx_limit = 12;
    enabled = (port >= 0) && ($sformatf("%m") == $sformatf("dmp_tb.dut.u_port%0d.u_start", port));
    tx_edges = 0;
  end

  always @(posedge tx_clk)
    if (enabled) begin
      tx_edges++;
      if (tx_edges <= tx_limit)
        $display("PORT_TX  edge %0d core %0d: tx_reset_n %b tx_flush %b | valid %b%b%b%b load %b%b%b | odd %b syndrome %h single %b double %b | ev_sec %b ev_ded %b underrun %b inserted %b",
                 tx_edges, dmp_tb.core_cycles, tx_reset_n, tx_flush,
                 sram_valid, read_valid, check_valid, word_valid, read_load, check_load, decode_load,
                 check_odd, check_syndrome, single, double, ev_sec, ev_ded, ev_underrun, ev_idle_inserted);
    end

endmodule

bind dmp_rbuf random_start_rbuf_trace u_start (
  .core_clk         (core_clk),
  .tx_clk           (tx_clk),
  .tx_rst_n         (tx_rst_n),
  .tx_soft_reset    (tx_soft_reset),
  .port_tx_rst_n    (port_tx_rst_n),
  .ev_sec           (ev_sec),
  .ev_ded           (ev_ded),
  .sec_gray         (sec_gray),
  .ded_gray         (ded_gray),
  .core_rst_local_n (core_rst_local_n),
  .tx_live          (tx_live),
  .hold_count       (hold_count),
  .hold             (hold),
  .sec_seen         ({codeword[3].u_sec_receiver.binary, codeword[2].u_sec_receiver.binary,
                      codeword[1].u_sec_receiver.binary, codeword[0].u_sec_receiver.binary}),
  .ded_seen         ({codeword[3].u_ded_receiver.binary, codeword[2].u_ded_receiver.binary,
                      codeword[1].u_ded_receiver.binary, codeword[0].u_ded_receiver.binary}),
  .sec_last         ({codeword[3].u_sec_receiver.last, codeword[2].u_sec_receiver.last,
                      codeword[1].u_sec_receiver.last, codeword[0].u_sec_receiver.last}),
  .ded_last         ({codeword[3].u_ded_receiver.last, codeword[2].u_ded_receiver.last,
                      codeword[1].u_ded_receiver.last, codeword[0].u_ded_receiver.last}),
  .sec_delta        (sec_delta),
  .ded_delta        (ded_delta),
  .sec_count        (sec_count),
  .ded_count        (ded_count)
);

bind dmp_port random_start_port_trace u_start (
  .tx_clk           (tx_clk),
  .tx_reset_n       (tx_reset_n),
  .tx_flush         (tx_flush),
  .sram_valid       (u_rate_adapt.sram_valid),
  .read_valid       (u_rate_adapt.read_valid),
  .check_valid      (u_rate_adapt.check_valid),
  .word_valid       (u_rate_adapt.word_valid),
  .read_load        (read_load),
  .check_load       (check_load),
  .decode_load      (decode_load),
  .check_odd        (u_ecc_dec.check_odd),
  .check_syndrome   (u_ecc_dec.check_syndrome),
  .single           (u_ecc_dec.single),
  .double           (u_ecc_dec.double),
  .ev_sec           (ev_sec),
  .ev_ded           (ev_ded),
  .ev_underrun      (ev_underrun),
  .ev_idle_inserted (ev_idle_inserted)
);
