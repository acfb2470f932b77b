// Reset synchronizer: asserts at once, releases after STAGES clock edges
module dmp_rstsync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n)
      stages <= '0;
    else
      stages <= {stages[STAGES-2:0], 1'b1};
  end

  // in test mode the reset pin drives the domain directly, so scan controls it
  assign sync_rst_n = test_mode ? async_rst_n : stages[STAGES-1];

endmodule
