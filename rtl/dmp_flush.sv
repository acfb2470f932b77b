// One side of the four-phase flush handshake of a rate buffer.
// A reset of this side raises the request, which the other side acknowledges once it has
// stopped and zeroed its pointer. We drop the request when the acknowledge arrives and
// stay in flush until we see it fall. The acknowledge of the other side's request follows
// that request.
module dmp_flush
  import dmp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic side_reset,
  input  logic far_request,
  input  logic far_ack,
  output logic request,
  output logic ack,
  output logic flushing
);

  logic       waiting;
  logic [2:0] request_seen;

  // A reset that comes while we wait for the acknowledge to fall asks again only after it
  // has fallen, so the other side never takes an old acknowledge for a new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b1;
      waiting <= 1'b0;
    end else if (waiting) begin
      if (!far_ack)
        waiting <= 1'b0;
    end else if (side_reset) begin
      request <= 1'b1;
    end else if (request && far_ack) begin
      request <= 1'b0;
      waiting <= 1'b1;
    end
  end

  // The acknowledge outlasts the request by three cycles. The requester zeroes its Gray
  // pointer in the cycle it drops the request, and the two arrive through separate
  // synchronizers, so we keep flushing until the zero has surely arrived.
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_seen <= '0;
    else
      request_seen <= {request_seen[1:0], far_request};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ack <= 1'b0;
    else
      ack <= far_request | (|request_seen);
  end

  assign flushing = side_reset | request | waiting | ack | far_request;

endmodule
