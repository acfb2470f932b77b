// 16-bit event counter that saturates and is cleared by a register write
module dmp_saturating_counter
  import dmp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [5:0]  increment,
  output logic [15:0] count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + 17'(increment);

  // events in the clear cycle are kept
  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else if (clear)
      count <= 16'(increment);
    else if (sum[16])
      count <= 16'hFFFF;
    else
      count <= sum[15:0];
  end

endmodule
