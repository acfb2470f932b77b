// Cycle trace of one port around its relock, bound into the partition and the rate buffer

module relock_port_trace (
  input logic       core_clk,
  input logic       tx_clk,
  input logic [8:0] pld_bytes,
  input logic       core_flush,
  input logic       locked,
  input logic       slip,
  input logic [3:0] xc_count,
  input logic       xc_locked,
  input logic [6:0] wr_fill,
  input logic [6:0] wr_ptr,
  input logic       wr_en,
  input logic       dropping,
  input logic       count_found,
  input logic       write,
  input logic       full,
  input logic [7:0] fill_ahead,
  input logic [7:0] deleted,
  input logic [6:0] window_low,
  input logic [7:0] window_count,
  input logic [9:0] credit,
  input logic [2:0] residue_count,
  input logic       tx_flush,
  input logic       rd_lock,
  input logic [6:0] rd_fill,
  input logic [6:0] fill_seen,
  input logic [6:0] fill_low,
  input logic       rd_en,
  input logic [6:0] rd_ptr,
  input logic [2:0] stored,
  input logic       sram_valid,
  input logic       read_valid,
  input logic       check_valid,
  input logic       word_valid,
  input logic [2:0] phase,
  input logic       held_valid,
  input logic       held_split,
  input logic       held_fault,
  input logic       in_packet,
  input logic       fault,
  input logic       in_gap,
  input logic       taking,
  input logic       inserting,
  input logic       ev_underrun,
  input logic [7:0] word_inside
);

  bit     enabled;
  longint from_cycle;
  longint to_cycle;
  string  name;
  int     port;

  // Only the port named by +relock_port is traced
  initial begin
    name = $sformatf("%m");
    if (!$value$plusargs("relock_port=%d", port))
      port = -1;
    if (!$value$plusargs("relock_from=%d", from_cycle))
      from_cycle = 0;
    if (!$value$plusargs("relock_to=%d", to_cycle))
      to_cycle = 0;
    enabled = (port >= 0) && (name == $sformatf("dmp_tb.dut.u_port%0d.u_relock", port));
  end

  function automatic bit in_window();
    return enabled && dmp_tb.core_cycles >= from_cycle && dmp_tb.core_cycles <= to_cycle;
  endfunction

  always @(posedge core_clk)
    if (in_window())
      $display("CORE %0d t %0t: bytes %0d credit %0.1f | flush %b lock %b slip %b xc %0d | drop %b found %b res %0d write %b wr_en %b wr_ptr %0d wr_fill %0d ahead %0d full %b | del %b credit %0d low %0d win %0d",
               dmp_tb.core_cycles, $realtime, pld_bytes, dmp_tb.drive_credit[port], core_flush, locked, slip, xc_count,
               dropping, count_found, residue_count, write, wr_en, wr_ptr, wr_fill, fill_ahead, full,
               deleted, credit, window_low, window_count);

  always @(posedge tx_clk)
    if (in_window())
      $display("TX   %0d t %0t tx %0d: flush %b lock %b rd_fill %0d seen %0d low %0d | rd_en %b rd_ptr %0d stored %0d pipe %b%b%b%b | phase %03b held %b split %b hfault %b inpkt %b fault %b gap %b take %b ins %b | ev_underrun %b inside %08b",
               dmp_tb.core_cycles, $realtime, dmp_tb.tx_cycles[port], tx_flush, rd_lock, rd_fill, fill_seen, fill_low,
               rd_en, rd_ptr, stored, sram_valid, read_valid, check_valid, word_valid,
               phase, held_valid, held_split, held_fault, in_packet, fault, in_gap, taking, inserting,
               ev_underrun, word_inside);

endmodule

module relock_rbuf_trace (
  input logic       core_clk,
  input logic       tx_clk,
  input logic       core_reset,
  input logic       core_request,
  input logic       core_ack,
  input logic       core_flushing,
  input logic       tx_request_sync,
  input logic       tx_ack_sync,
  input logic [6:0] wr_gray,
  input logic [6:0] rd_ptr_seen,
  input logic       tx_reset,
  input logic       tx_request,
  input logic       tx_ack,
  input logic       tx_flushing,
  input logic       core_request_sync,
  input logic       core_ack_sync,
  input logic [6:0] wr_ptr_seen,
  input logic [6:0] rd_gray
);

  bit     enabled;
  longint from_cycle;
  longint to_cycle;
  string  name;
  int     port;

  initial begin
    name = $sformatf("%m");
    if (!$value$plusargs("relock_port=%d", port))
      port = -1;
    if (!$value$plusargs("relock_from=%d", from_cycle))
      from_cycle = 0;
    if (!$value$plusargs("relock_to=%d", to_cycle))
      to_cycle = 0;
    enabled = (port >= 0) && (name == $sformatf("dmp_tb.dut.u_rbuf%0d.u_relock", port));
  end

  function automatic bit in_window();
    return enabled && dmp_tb.core_cycles >= from_cycle && dmp_tb.core_cycles <= to_cycle;
  endfunction

  always @(posedge core_clk)
    if (in_window())
      $display("BUFC %0d: reset %b req %b ack %b flushing %b far_req %b far_ack %b wr_gray %0d rd_ptr_seen %0d",
               dmp_tb.core_cycles, core_reset, core_request, core_ack, core_flushing, tx_request_sync, tx_ack_sync,
               wr_gray, rd_ptr_seen);

  always @(posedge tx_clk)
    if (in_window())
      $display("BUFT %0d: reset %b req %b ack %b flushing %b far_req %b far_ack %b wr_ptr_seen %0d rd_gray %0d",
               dmp_tb.core_cycles, tx_reset, tx_request, tx_ack, tx_flushing, core_request_sync, core_ack_sync,
               wr_ptr_seen, rd_gray);

endmodule

bind dmp_port relock_port_trace u_relock (
  .core_clk      (core_clk),
  .tx_clk        (tx_clk),
  .pld_bytes     (9'(pld_bytes)),
  .core_flush    (core_flush),
  .locked        (lock),
  .slip          (slip),
  .xc_count      (xc_count),
  .xc_locked     (xc_locked),
  .wr_fill       (wr_fill),
  .wr_ptr        (wr_ptr),
  .wr_en         (wr_en),
  .dropping      (u_wr_pack.dropping),
  .count_found   (u_wr_pack.count_found),
  .write         (u_wr_pack.write),
  .full          (u_wr_pack.full),
  .fill_ahead    (u_wr_pack.fill_ahead),
  .deleted       (8'(u_wr_pack.delete)),
  .window_low    (u_wr_pack.window_low),
  .window_count  (u_wr_pack.window_count),
  .credit        (10'(u_wr_pack.credit)),
  .residue_count (3'(u_wr_pack.residue_count)),
  .tx_flush      (tx_flush),
  .rd_lock       (rd_lock),
  .rd_fill       (rd_fill),
  .fill_seen     (rd_fill),
  .fill_low      (cfg_fill_low),
  .rd_en         (rd_en),
  .rd_ptr        (rd_ptr),
  .stored        (u_rate_adapt.stored),
  .sram_valid    (u_rate_adapt.sram_valid),
  .read_valid    (u_rate_adapt.read_valid),
  .check_valid   (u_rate_adapt.check_valid),
  .word_valid    (u_rate_adapt.word_valid),
  .phase         (u_rate_adapt.phase),
  .held_valid    (u_rate_adapt.held_valid),
  .held_split    (u_rate_adapt.held_split),
  .held_fault    (u_rate_adapt.held_fault),
  .in_packet     (u_rate_adapt.in_packet),
  .fault         (u_rate_adapt.fault),
  .in_gap        (u_rate_adapt.in_gap),
  .taking        (u_rate_adapt.taking),
  .inserting     (u_rate_adapt.inserting),
  .ev_underrun   (ev_underrun),
  .word_inside   (8'(decoded_inside))
);

bind dmp_rbuf relock_rbuf_trace u_relock (
  .core_clk          (core_clk),
  .tx_clk            (tx_clk),
  .core_reset        (core_reset),
  .core_request      (core_request),
  .core_ack          (core_ack),
  .core_flushing     (core_flushing),
  .tx_request_sync   (tx_request_sync),
  .tx_ack_sync       (tx_ack_sync),
  .wr_gray           (wr_gray),
  .rd_ptr_seen       (rd_ptr_seen),
  .tx_reset          (tx_reset),
  .tx_request        (tx_request),
  .tx_ack            (tx_ack),
  .tx_flushing       (tx_flushing),
  .core_request_sync (core_request_sync),
  .core_ack_sync     (core_ack_sync),
  .wr_ptr_seen       (wr_ptr_seen),
  .rd_gray           (rd_gray)
);
