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
  logic              func_mode;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n)
      stages <= '0;
    else
      stages <= (stages << 1) | STAGES'(1);
  end

  // test bypass
  // In test mode the reset pin drives the domain directly, so scan controls it. The
  // bypass is a kit cell of its own, so synthesis cannot merge it into the reset logic
  // and the pin reaches only the synchronizer in functional mode.
  INVx2_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (func_mode)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (stages[STAGES-1]),
    .A2 (func_mode),
    .B1 (async_rst_n),
    .B2 (test_mode),
    .Y  (sync_rst_n)
  );

endmodule
