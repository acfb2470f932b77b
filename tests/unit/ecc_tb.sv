// Unit bench of dmp_ecc_enc and dmp_ecc_dec: the encoder against a reference code, every
// single-bit error in every codeword, double and triple errors, holding, and injection into
// selected codewords.
`timescale 1ps/1ps

module ecc_tb;
  import dmp_pkg::*;
  import port_bench_pkg::*;

  localparam int HALF = 339;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #HALF clk = !clk;

  // Encoder

  logic                 word_valid = 1'b0;
  logic [CLI_BITS-1:0]  word_blocks = '0;
  logic [5:0]           word_address = '0;
  logic [6:0]           word_pointer = '0;
  logic                 inject_single = 1'b0;
  logic                 inject_double = 1'b0;
  logic [CODEWORDS-1:0] inject_codewords = CODEWORDS'(1);
  logic                 wr_en;
  logic [5:0]           wr_addr;
  logic [WORD_BITS-1:0] wr_data;
  logic [6:0]           wr_ptr;

  dmp_ecc_enc u_enc (
    .core_clk             (clk),
    .core_rst_n           (rst_n),
    .scan_en              (1'b0),
    .wr_flush             (1'b0),
    .word_valid           (word_valid),
    .word_blocks          (word_blocks),
    .word_address         (word_address),
    .word_pointer         (word_pointer),
    .cfg_inject_single    (inject_single),
    .cfg_inject_double    (inject_double),
    .cfg_inject_codewords (inject_codewords),
    .wr_fill              (7'd0),
    .late_stop            (),
    .late_pointer         (),
    .wr_en                (wr_en),
    .wr_addr              (wr_addr),
    .wr_data              (wr_data),
    .wr_ptr               (wr_ptr)
  );

  // Decoder

  logic                  read_load = 1'b0;
  logic                  check_load = 1'b0;
  logic                  decode_load = 1'b0;
  logic [WORD_BITS-1:0]  rd_data = '0;
  logic [CLI_BITS-1:0]   out_blocks;
  logic [CLI_BLOCKS-1:0] out_inside;
  logic                  out_first_resume;
  logic [CODEWORDS-1:0]  ev_sec;
  logic [CODEWORDS-1:0]  ev_ded;

  dmp_ecc_dec u_dec (
    .tx_clk           (clk),
    .tx_rst_n         (rst_n),
    .scan_en          (1'b0),
    .read_load        (read_load),
    .check_load       (check_load),
    .decode_load      (decode_load),
    .rd_data          (rd_data),
    .out_blocks       (out_blocks),
    .out_inside       (out_inside),
    .out_first_resume (out_first_resume),
    .ev_sec           (ev_sec),
    .ev_ded           (ev_ded)
  );

  int failures = 0;
  int checks = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("ecc_tb: FAIL at %0t: %s", $time, text);
  endfunction

  function automatic logic [WORD_BITS-1:0] reference_word(logic [CLI_BITS-1:0] blocks);
    logic [WORD_BITS-1:0] word;
    for (int k = 0; k < CODEWORDS; k++)
      word[141 * k +: 141] = ecc_encode(blocks[132 * k +: 132]);
    return word;
  endfunction

  // The word that an injection gives: data bit 0 of every codeword in either mask flips,
  // and data bit 1 of those in the double mask.
  function automatic logic [WORD_BITS-1:0] injected_word(logic [CLI_BITS-1:0] blocks,
                                                         logic [CODEWORDS-1:0] single_mask,
                                                         logic [CODEWORDS-1:0] double_mask);
    logic [WORD_BITS-1:0] word;
    word = reference_word(blocks);
    for (int k = 0; k < CODEWORDS; k++) begin
      word[141 * k]     ^= single_mask[k] | double_mask[k];
      word[141 * k + 1] ^= double_mask[k];
    end
    return word;
  endfunction

  // codeword position of a stored bit: data bits fill the non-powers of two, then c0..c7, c8 at 0
  function automatic int position_of(int stored_bit);
    int index;
    index = 0;
    if (stored_bit >= 132)
      return (stored_bit == 140) ? 0 : (1 << (stored_bit - 132));
    for (int p = 1; p <= 140; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (index == stored_bit)
          return p;
        index++;
      end
    end
    return -1;
  endfunction

  function automatic logic [CLI_BITS-1:0] random_blocks();
    logic [CLI_BITS-1:0] blocks;
    for (int i = 0; i < CLI_BITS; i += 32)
      blocks[i +: 32] = $urandom;
    return blocks;
  endfunction

  // The encoder takes two cycles.
  task automatic encode(logic [CLI_BITS-1:0] blocks, output logic [WORD_BITS-1:0] word);
    @(negedge clk);
    word_valid  = 1'b1;
    word_blocks = blocks;
    @(negedge clk);
    word_valid = 1'b0;
    @(negedge clk);
    if (!wr_en)
      fail("no write after a word");
    word = wr_data;
  endtask

  // Sends one word through the decoder, expects the blocks and events given.
  task automatic decode(logic [WORD_BITS-1:0] word, logic [CLI_BITS-1:0] expected,
                        logic [CODEWORDS-1:0] sec, logic [CODEWORDS-1:0] ded, string text);
    @(negedge clk);
    read_load = 1'b1;
    rd_data   = word;
    @(negedge clk);
    read_load  = 1'b0;
    rd_data    = 'x;
    check_load = 1'b1;
    @(negedge clk);
    check_load  = 1'b0;
    decode_load = 1'b1;
    @(negedge clk);
    decode_load = 1'b0;
    checks++;
    if (out_blocks !== expected)
      fail($sformatf("%s: blocks differ in bits %h", text, out_blocks ^ expected));
    if (ev_sec !== sec || ev_ded !== ded)
      fail($sformatf("%s: events sec %b ded %b, expected %b %b", text, ev_sec, ev_ded, sec, ded));
    for (int b = 0; b < CLI_BLOCKS; b++) begin
      if (out_inside[b] !== inside_after(expected[66 * b +: 66]))
        fail($sformatf("%s: packet state after block %0d", text, b));
    end
    if (out_first_resume !== resumes(expected[65:0]))
      fail({text, ": first block resume flag"});
  endtask

  logic [CLI_BITS-1:0]  blocks;
  logic [CLI_BITS-1:0]  error_blocks;
  logic [WORD_BITS-1:0] word;
  logic [WORD_BITS-1:0] flipped;
  logic [CODEWORDS-1:0] all_sec;
  logic [CODEWORDS-1:0] single_mask;
  logic [CODEWORDS-1:0] double_mask;
  int                   first_bit;
  int                   second_bit;
  int                   third_bit;
  int                   triples;

  initial begin
    for (int k = 0; k < 2 * CODEWORDS; k++)
      error_blocks[66 * k +: 66] = error_block();

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Encoder against the reference, including all-zero and all-one data
    for (int n = 0; n < 200; n++) begin
      blocks       = (n == 0) ? '0 : (n == 1) ? '1 : random_blocks();
      word_address = 6'(n);
      word_pointer = 7'(n + 1);
      encode(blocks, word);
      checks++;
      if (wr_addr !== word_address || wr_ptr !== word_pointer)
        fail($sformatf("word %0d written at %0d with pointer %0d", n, wr_addr, wr_ptr));
      if (word !== reference_word(blocks))
        fail($sformatf("encoder word %0d differs in bits %h", n, word ^ reference_word(blocks)));
      decode(word, blocks, '0, '0, "clean word");
    end

    // Every single-bit error in every codeword
    for (int n = 0; n < 3; n++) begin
      blocks = (n == 0) ? '0 : random_blocks();
      encode(blocks, word);
      for (int k = 0; k < CODEWORDS; k++) begin
        for (int b = 0; b < CODEWORD_BITS; b++) begin
          flipped = word;
          flipped[141 * k + b] = !flipped[141 * k + b];
          decode(flipped, blocks, CODEWORDS'(1) << k, '0, $sformatf("single error codeword %0d bit %0d", k, b));
        end
      end
    end

    // One single error in each codeword of one word
    blocks = random_blocks();
    encode(blocks, word);
    flipped = word;
    for (int k = 0; k < CODEWORDS; k++) begin
      first_bit = $urandom_range(140);
      flipped[141 * k + first_bit] ^= 1'b1;
    end
    all_sec = '1;
    decode(flipped, blocks, all_sec, '0, "single error in every codeword");

    // Double errors, including the overall parity bit and two check bits
    for (int n = 0; n < 600; n++) begin
      int k;
      k = $urandom_range(CODEWORDS - 1);
      blocks = random_blocks();
      encode(blocks, word);
      case (n)
        0: begin first_bit = 140; second_bit = 0; end
        1: begin first_bit = 132; second_bit = 133; end
        2: begin first_bit = 0; second_bit = 1; end
        default: begin
          first_bit  = $urandom_range(140);
          second_bit = $urandom_range(139);
          if (second_bit >= first_bit)
            second_bit++;
        end
      endcase
      flipped = word;
      flipped[141 * k + first_bit]  ^= 1'b1;
      flipped[141 * k + second_bit] ^= 1'b1;
      begin
        logic [CLI_BITS-1:0] expected;
        expected = blocks;
        expected[132 * k +: 132] = error_blocks[132 * k +: 132];
        decode(flipped, expected, '0, CODEWORDS'(1) << k, $sformatf("double error bits %0d %0d codeword %0d", first_bit, second_bit, k));
      end
    end

    // Triple errors whose syndrome points past bit 140 are detected too
    triples = 0;
    while (triples < 50) begin
      first_bit  = $urandom_range(140);
      second_bit = $urandom_range(140);
      third_bit  = $urandom_range(140);
      if (first_bit == second_bit || first_bit == third_bit || second_bit == third_bit)
        continue;
      if ((position_of(first_bit) ^ position_of(second_bit) ^ position_of(third_bit)) <= 140)
        continue;
      triples++;
      blocks = random_blocks();
      encode(blocks, word);
      flipped = word;
      flipped[first_bit]  ^= 1'b1;
      flipped[second_bit] ^= 1'b1;
      flipped[third_bit]  ^= 1'b1;
      begin
        logic [CLI_BITS-1:0] expected;
        expected = blocks;
        expected[131:0] = error_blocks[131:0];
        decode(flipped, expected, '0, CODEWORDS'(1), "triple error past the codeword");
      end
    end

    // Holding: the read register keeps its word, and no event comes, until the decode
    // stage loads
    blocks = random_blocks();
    encode(blocks, word);
    flipped = word;
    flipped[5] ^= 1'b1;
    @(negedge clk);
    read_load = 1'b1;
    rd_data   = flipped;
    @(negedge clk);
    read_load  = 1'b0;
    rd_data    = '0;
    check_load = 1'b1;
    @(negedge clk);
    check_load = 1'b0;
    repeat (3) begin
      @(negedge clk);
      checks++;
      if (ev_sec !== '0)
        fail("event without a decode load");
    end
    decode_load = 1'b1;
    @(negedge clk);
    decode_load = 1'b0;
    checks++;
    if (out_blocks !== blocks || ev_sec !== CODEWORDS'(1))
      fail("held word lost");
    @(negedge clk);
    if (ev_sec !== '0)
      fail("event repeated after hold");

    // Injection: a request lands in the next word written after its cycle
    blocks = random_blocks();
    @(negedge clk);
    inject_single = 1'b1;
    @(negedge clk);
    inject_single = 1'b0;
    repeat (3) @(negedge clk);
    encode(blocks, word);
    checks++;
    if (word !== (reference_word(blocks) ^ WORD_BITS'(1)))
      fail("single injection held over idle cycles not applied");
    encode(blocks, word);
    if (word !== reference_word(blocks))
      fail("single injection applied twice");

    // request in the cycle before the write
    @(negedge clk);
    word_valid  = 1'b1;
    word_blocks = blocks;
    @(negedge clk);
    word_valid    = 1'b0;
    inject_double = 1'b1;
    @(negedge clk);
    inject_double = 1'b0;
    checks++;
    if (wr_data !== (reference_word(blocks) ^ WORD_BITS'(3)))
      fail("double injection with the word not applied");
    decode(wr_data, {blocks[CLI_BITS-1:132], error_blocks[131:0]}, '0, CODEWORDS'(1), "injected double error");

    // request during a write goes to the next word
    @(negedge clk);
    word_valid  = 1'b1;
    word_blocks = blocks;
    @(negedge clk);
    @(negedge clk);
    word_valid    = 1'b0;
    inject_single = 1'b1;
    checks++;
    if (!wr_en || wr_data !== reference_word(blocks))
      fail("first of two words changed");
    @(negedge clk);
    inject_single = 1'b0;
    checks++;
    if (!wr_en || wr_data !== (reference_word(blocks) ^ WORD_BITS'(1)))
      fail("request during a write not applied to the next word");
    encode(blocks, word);
    checks++;
    if (word !== reference_word(blocks))
      fail("request during a write applied twice");

    // Selected codewords: two single errors in one word count two, and a double error
    // goes into every codeword selected
    single_mask = CODEWORDS'(4'b1010);
    blocks = random_blocks();
    @(negedge clk);
    inject_codewords = single_mask;
    inject_single    = 1'b1;
    @(negedge clk);
    inject_single    = 1'b0;
    inject_codewords = 'x;
    encode(blocks, word);
    checks++;
    if (word !== injected_word(blocks, single_mask, '0))
      fail($sformatf("single injection into codewords %b differs in bits %h", single_mask, word ^ injected_word(blocks, single_mask, '0)));
    decode(word, blocks, single_mask, '0, "single errors in two codewords");

    blocks = random_blocks();
    @(negedge clk);
    inject_codewords = '1;
    inject_double    = 1'b1;
    @(negedge clk);
    inject_double    = 1'b0;
    inject_codewords = 'x;
    encode(blocks, word);
    checks++;
    if (word !== injected_word(blocks, '0, '1))
      fail("double injection into every codeword not applied");
    decode(word, error_blocks, '0, '1, "double errors in every codeword");

    // Requests before one write merge per codeword: a single and a double into codeword 0
    // make a double there, and a later single into the last codeword adds its own error.
    blocks = random_blocks();
    @(negedge clk);
    inject_codewords = CODEWORDS'(1);
    inject_single    = 1'b1;
    @(negedge clk);
    inject_single    = 1'b0;
    inject_double    = 1'b1;
    @(negedge clk);
    inject_double    = 1'b0;
    inject_codewords = CODEWORDS'(1) << (CODEWORDS - 1);
    inject_single    = 1'b1;
    @(negedge clk);
    inject_single    = 1'b0;
    inject_codewords = 'x;
    encode(blocks, word);
    single_mask = CODEWORDS'(1) << (CODEWORDS - 1);
    double_mask = CODEWORDS'(1);
    checks++;
    if (word !== injected_word(blocks, single_mask, double_mask))
      fail("merged requests into two codewords not applied");
    begin
      logic [CLI_BITS-1:0] expected;
      expected = blocks;
      expected[131:0] = error_blocks[131:0];
      decode(word, expected, single_mask, double_mask, "merged double and single requests");
    end
    encode(blocks, word);
    checks++;
    if (word !== reference_word(blocks))
      fail("merged requests applied twice");

    $display("ecc_tb: %0d checks, %0d failures", checks, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL");
    $finish;
  end

  initial begin
    #(2000 * 1000 * 1000);
    $error("ecc_tb: watchdog");
    $finish;
  end

endmodule
