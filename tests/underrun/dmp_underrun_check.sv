// Underrun check for the read side of each port, bound into the top-level testbench

module dmp_underrun_check (
  input logic       tx_clk,
  input logic       tx_rst_n,
  input logic       rd_flush,
  input logic [6:0] rd_fill,
  input logic [6:0] fill_seen,
  input logic       available,
  input logic       in_gap_next,
  input logic       fault_next,
  input logic       taking,
  input logic       word_valid,
  input logic       in_packet,
  input logic       ev_underrun
);

  // A word taken in cycle t was read (rd_en) in cycle t-4 at the latest, so the read
  // decision that could have supplied it was made in cycle t-5. When the take finds no word
  // inside a packet, the buffer counts as empty only if that decision saw no word to read.
  localparam int DEPTH = 5;

  string name;
  int    port;
  bit    started;
  bit    seen_available [DEPTH];
  int    seen_fill [DEPTH];
  bit    seen_gap [DEPTH];
  bit    seen_fault [DEPTH];
  bit    missed;
  bit    last_miss_had_words;
  bit    underrun_before;
  int    misses;
  int    false_misses;
  int    events;
  int    false_events;

  // %m is read outside the loop, whose own scope it would name
  initial begin
    name = $sformatf("%m");
    port = -1;
    for (int n = 0; n < 8; n++)
      if (name == $sformatf("dmp_tb.dut.u_port%0d.u_rate_adapt.u_underrun_check", n))
        port = n;
  end

  function automatic string reason();
    if (seen_gap[DEPTH-1])
      return "held by a marker gap";
    if (seen_fault[DEPTH-1])
      return "held by Local Fault";
    return "held with the pipeline full";
  endfunction

  function automatic string where();
    return $sformatf("port %0d core cycle %0d (tx cycle %0d)", port, dmp_tb.core_cycles, dmp_tb.tx_cycles[port]);
  endfunction

  // Missing word inside a packet
  always @(posedge tx_clk) begin
    if (!tx_rst_n)
      started <= 1'b1;
    if (started && tx_rst_n && !rd_flush && taking && !word_valid && in_packet) begin
      misses++;
      missed              <= 1'b1;
      last_miss_had_words <= seen_available[DEPTH-1];
      if (seen_available[DEPTH-1]) begin
        false_misses++;
        $error("UNDERRUN CHECK %s: Local Fault replaces a word inside a packet while the buffer holds words, the read side saw fill %0d and a word to read 5 cycles earlier but its read was %s, rd_fill %0d now",
               where(), seen_fill[DEPTH-1], reason(), rd_fill);
      end
    end
  end

  // Underrun event
  always @(posedge tx_clk) begin
    underrun_before <= ev_underrun;
    if (started && tx_rst_n && ev_underrun && !underrun_before) begin
      events++;
      if (!missed || last_miss_had_words) begin
        false_events++;
        $error("UNDERRUN CHECK %s: ev_underrun asserted although the buffer held words when the missing word would have been read, rd_fill %0d now",
               where(), rd_fill);
      end
    end
  end

  // Read decisions of the last five cycles
  always @(posedge tx_clk) begin
    for (int k = DEPTH - 1; k > 0; k--) begin
      seen_available[k] <= seen_available[k-1];
      seen_fill[k]      <= seen_fill[k-1];
      seen_gap[k]       <= seen_gap[k-1];
      seen_fault[k]     <= seen_fault[k-1];
    end
    seen_available[0] <= available;
    seen_fill[0]      <= int'(fill_seen);
    seen_gap[0]       <= in_gap_next;
    seen_fault[0]     <= fault_next;
  end

  final begin
    if (misses > 0 || events > 0)
      $display("UNDERRUN CHECK port %0d: %0d words missing inside packets, %0d of them with words to read, %0d underrun events, %0d of them false",
               port, misses, false_misses, events, false_events);
  end

endmodule

bind dmp_rate_adapt dmp_underrun_check u_underrun_check (
  .tx_clk      (tx_clk),
  .tx_rst_n    (tx_rst_n),
  .rd_flush    (rd_flush),
  .rd_fill     (rd_fill),
  .fill_seen   (rd_fill),
  .available   (available),
  .in_gap_next (in_gap_next),
  .fault_next  (fault_next),
  .taking      (taking),
  .word_valid  (word_valid),
  .in_packet   (in_packet),
  .ev_underrun (ev_underrun)
);
