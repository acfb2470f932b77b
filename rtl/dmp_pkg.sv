// Sizes shared by the partition and the top
package dmp_pkg;

  // 257b blocks per core cycle per port; 1 makes a 200GE port on half-width buses
  parameter int BLOCK_LANES = 2;

  localparam int PLD_BITS      = 256 * BLOCK_LANES;
  localparam int PLD_BYTE_BITS = (BLOCK_LANES == 2) ? 7 : 6;
  localparam int CLI_BLOCKS    = 4 * BLOCK_LANES;
  localparam int CLI_BITS      = 66 * CLI_BLOCKS;
  localparam int CODEWORDS     = 2 * BLOCK_LANES;
  localparam int CODEWORD_BITS = 141;
  localparam int WORD_BITS     = CODEWORDS * CODEWORD_BITS;
  localparam int BUFFER_WORDS  = 64;
  localparam int SRAMS         = 9;
  localparam int PORTS         = 8;

endpackage
