// Core_clk receiver of one Gray event count: the events since its last look
module dmp_event_receiver
  import dmp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hold,
  input  logic [3:0] gray,
  output logic [3:0] delta
);

  logic [3:0] gray_sync;
  logic [3:0] binary;
  logic [3:0] last;

  dmp_sync #(
    .WIDTH (4)
  ) u_sync (
    .clk      (clk),
    .async_in (gray),
    .sync_out (gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 4; i++)
      binary[i] = ^(gray_sync >> i);
  end

  // While the tx side is in reset its count may be anything, so we follow it without counting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last  <= '0;
      delta <= '0;
    end else begin
      last  <= binary;
      delta <= hold ? 4'd0 : binary - last;
    end
  end

endmodule
