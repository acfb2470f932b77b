// Four-bit Gray count of a one-cycle event, stepping at most once per cycle
module dmp_gray_count
  import dmp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       event_pulse,
  output logic [3:0] gray
);

  logic [3:0] binary;
  logic [3:0] binary_next;

  always_comb begin
    for (int i = 0; i < 4; i++)
      binary[i] = ^(gray >> i);
  end

  assign binary_next = binary + 4'(event_pulse);

  // the receiver's synchronizer takes this register directly
  always_ff @(posedge clk) begin
    if (!rst_n)
      gray <= '0;
    else
      gray <= binary_next ^ (binary_next >> 1);
  end

endmodule
