// Kind of one 66b block, as the rate adaptation rules see it
module dmp_block_kind
  import dmp_pkg::*;
(
  input  logic [65:0] block,
  output logic        is_data,
  output logic        is_start,
  output logic        is_idle,
  output logic        is_ordered_set
);

  logic       control;
  logic [7:0] block_type;

  assign control    = (block[1:0] == 2'b01);
  assign block_type = block[9:2];

  assign is_data        = (block[1:0] == 2'b10);
  assign is_start       = control && (block_type == 8'h78);
  assign is_ordered_set = control && (block_type == 8'h4B);

  // idle needs all eight control characters at 0x00, so error blocks are left out
  assign is_idle = control && (block_type == 8'h1E) && (block[65:10] == '0);

endmodule
