// Check bits c0..c8 of the (141,132) extended Hamming code over 132 data bits
module dmp_ecc_check
  import dmp_pkg::*;
(
  input  logic [131:0] data,
  output logic [8:0]   check
);

  // Codeword position of data bit `index`: positions 1..140 without the powers of two
  function automatic logic [7:0] data_position(int index);
    int seen;
    logic [7:0] result;
    seen   = 0;
    result = '0;
    for (int p = 3; p <= 140; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (seen == index)
          result = 8'(p);
        seen++;
      end
    end
    return result;
  endfunction

  // Data bits in check bit j. Bit 8 is the overall parity over data and c0..c7, which
  // folds into the data bits whose position has an even number of ones.
  function automatic logic [131:0] check_mask(int j);
    logic [131:0] mask;
    logic [7:0]   position;
    for (int i = 0; i < 132; i++) begin
      position = data_position(i);
      if (j < 8)
        mask[i] = position[j];
      else
        mask[i] = ~^position;
    end
    return mask;
  endfunction

  for (genvar j = 0; j < 9; j++) begin : bits
    localparam logic [131:0] MASK = check_mask(j);

    assign check[j] = ^(data & MASK);
  end

endmodule
