// Checks one Gray pointer crossing of a rate buffer, bound into dmp_rbuf
module dmp_pointer_check (
  input logic       source_clk,
  input logic [6:0] source_gray,
  input logic       dest_clk,
  input logic       dest_rst_n,
  input logic       dest_flushing,
  input logic       dest_ack,
  input logic [6:0] seen_gray,
  input logic       seen_request
);

  // Source history
  // The register settles before the falling edge, so we note its changes there. A change of
  // more than one bit is the flush's jump to zero, which the destination may sample half
  // done, so it must be in flush then.
  logic [6:0] recorded;
  logic [6:0] before_change;
  bit         armed;

  function automatic bit jumping();
    return source_gray !== recorded && $countones(source_gray ^ recorded) > 1;
  endfunction

  always @(negedge source_clk) begin
    if (jumping()) begin
      if (armed && !$isunknown(recorded) && !$isunknown(source_gray) && dest_flushing !== 1'b1)
        $error("Gray pointer jumped from %b to %b while the destination was out of flush",
               recorded, source_gray);
      before_change = source_gray;
    end else if (source_gray !== recorded) begin
      before_change = recorded;
    end else begin
      before_change = source_gray;
    end
    recorded = source_gray;
  end

  // Values the first stage may take at a destination edge: the source value, or for a bit
  // that changed within the last source cycle and resolves late, the value before that
  // change. Nothing from before a jump is valid once it has happened.
  logic [6:0] now_value [2];
  logic [6:0] old_value [2];

  // Destination side
  bit     was_flushing;
  bit     was_ack;
  logic   request_before;
  logic   zero_before;
  longint dest_edges;
  longint request_fell_at;
  longint zero_arrived_at;

  int     checked_edges;
  int     exits;
  int     exits_zero_late;
  int     most_late;

  initial begin
    armed = 0;
    was_flushing = 0;
    was_ack = 0;
    dest_edges = 0;
    request_fell_at = -1;
    zero_arrived_at = -1;
    checked_edges = 0;
    exits = 0;
    exits_zero_late = 0;
    most_late = 0;
  end

  // The value in front of an edge was taken by the first stage two edges before. Whenever
  // the destination is out of flush it computes its fill from that value.
  always @(posedge dest_clk) begin
    dest_edges++;
    if (dest_rst_n === 1'b0)
      armed = 1;

    if (request_before === 1'b1 && seen_request === 1'b0)
      request_fell_at = dest_edges;
    if (zero_before === 1'b0 && seen_gray === '0)
      zero_arrived_at = dest_edges;
    request_before = seen_request;
    zero_before = (seen_gray === '0);

    if (armed && dest_rst_n === 1'b1 && dest_flushing === 1'b0) begin
      checked_edges++;
      if (seen_gray !== now_value[1] && seen_gray !== old_value[1])
        $error("fill computed from Gray pointer %b, while the source held %b or %b two edges before",
               seen_gray, now_value[1], old_value[1]);

      // Leaving an acknowledged flush, the requester is still waiting with its pointer at zero
      if (was_flushing && was_ack) begin
        exits++;
        if (seen_gray !== '0)
          $error("left the flush with the far Gray pointer at %b, not zero", seen_gray);
        if (request_fell_at >= 0 && zero_arrived_at > request_fell_at) begin
          exits_zero_late++;
          if (zero_arrived_at - request_fell_at > most_late)
            most_late = int'(zero_arrived_at - request_fell_at);
        end
      end
    end

    was_flushing = (dest_flushing === 1'b1);
    was_ack = (dest_ack === 1'b1);

    now_value[1] = now_value[0];
    old_value[1] = old_value[0];
    now_value[0] = source_gray;
    if (jumping())
      old_value[0] = source_gray;
    else if (source_gray !== recorded)
      old_value[0] = recorded;
    else
      old_value[0] = before_change;
  end

  final
    $display("CDC %m: %0d fills checked, %0d acknowledged exits, %s %0d (by up to %0d cycles)",
             checked_edges, exits, "zero behind the falling request in", exits_zero_late, most_late);

endmodule
