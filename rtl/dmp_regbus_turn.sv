// East end of the register bus, where each request turns into a response two cycles later.
// The two cycles give the last station time to fetch its read data, which it puts into
// the response as that passes.
module dmp_regbus_turn
  import dmp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic req_valid,
  output logic resp_valid
);

  logic turning;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turning    <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      turning    <= req_valid;
      resp_valid <= turning;
    end
  end

endmodule
