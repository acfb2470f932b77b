// Checks that a rate buffer reads only words written since and overwrites none unread, bound
// into dmp_rbuf
module dmp_word_check (
  input logic       core_clk,
  input logic       wr_en,
  input logic [5:0] wr_addr,
  input logic       wr_flush,
  input logic       tx_clk,
  input logic       rd_en,
  input logic [5:0] rd_addr,
  input logic       rd_flush
);

  // Both sides go on for a few cycles after their flush flag rises, so the words are dropped
  // only once both flags have stood for FLUSH_SETTLED cycles of their own clocks.
  localparam int FLUSH_SETTLED = 4;

  bit written [64];
  int core_flush_cycles;
  int tx_flush_cycles;
  int reads;

  // Enables and addresses mean nothing before the first flush, which every reset starts
  bit core_armed;
  bit tx_armed;

  initial begin
    foreach (written[a])
      written[a] = 0;
    core_flush_cycles = 0;
    tx_flush_cycles = 0;
    reads = 0;
    core_armed = 0;
    tx_armed = 0;
  end

  always @(posedge core_clk) begin
    core_flush_cycles = (wr_flush === 1'b1) ? core_flush_cycles + 1 : 0;
    if (core_flush_cycles >= FLUSH_SETTLED)
      core_armed = 1;
    if (core_flush_cycles >= FLUSH_SETTLED && tx_flush_cycles >= FLUSH_SETTLED)
      foreach (written[a])
        written[a] = 0;
    if (core_armed && wr_en === 1'b1) begin
      if (written[wr_addr] && wr_flush !== 1'b1)
        $error("write over word %0d, which was not read yet", wr_addr);
      written[wr_addr] = 1;
    end
  end

  always @(posedge tx_clk) begin
    tx_flush_cycles = (rd_flush === 1'b1) ? tx_flush_cycles + 1 : 0;
    if (tx_flush_cycles >= FLUSH_SETTLED)
      tx_armed = 1;
    if (tx_armed && rd_en === 1'b1) begin
      reads++;
      if (!written[rd_addr])
        $error("read of word %0d, which was not written since it was last read or flushed", rd_addr);
      written[rd_addr] = 0;
    end
  end

  final
    $display("CDC %m: %0d reads checked", reads);

endmodule
