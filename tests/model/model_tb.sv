// Self-test of the reference model: ECC, transcoding, block builders, traffic and stream checker
module model_tb;
  import dmp_model_pkg::*;

  int passed;
  int failed;

  function automatic void expect_true(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // ECC

  task automatic test_ecc();
    dmp_random random;
    logic [131:0] data;
    logic [131:0] decoded;
    logic [140:0] code;
    logic [140:0] damaged;
    bit sec;
    bit ded;
    int single_bad;
    int double_bad;
    int double_count;

    random = new(7);

    // Hand-computed: d0 sits at position 3 (c0, c1), d131 at position 140 (c2, c3, c7)
    expect_true(ecc_encode(132'h1) == {1'b1, 8'h03, 132'h1}, "ECC check bits of d0");
    expect_true(ecc_encode(132'h1 << 131) == {1'b0, 8'h8C, 132'h1 << 131}, "ECC check bits of d131");
    expect_true(ecc_encode('0) == '0, "ECC of zero data");

    single_bad = 0;
    double_bad = 0;
    double_count = 0;
    for (int word = 0; word < 16; word++) begin
      data = 132'({random.next(), random.next(), random.next(), random.next(), random.next()});
      code = ecc_encode(data);
      ecc_decode(code, decoded, sec, ded);
      expect_true(decoded == data && !sec && !ded, $sformatf("ECC clean word %0d", word));

      for (int i = 0; i < 141; i++) begin
        damaged = code;
        damaged[i] = ~damaged[i];
        ecc_decode(damaged, decoded, sec, ded);
        if (!(decoded == data && sec && !ded))
          single_bad++;
      end

      // Every pair for the first word, a sample for the rest
      for (int i = 0; i < 141; i++) begin
        for (int k = i + 1; k < 141; k++) begin
          if (word > 0 && random.range(0, 49) != 0)
            continue;
          damaged = code;
          damaged[i] = ~damaged[i];
          damaged[k] = ~damaged[k];
          ecc_decode(damaged, decoded, sec, ded);
          double_count++;
          if (!(ded && !sec))
            double_bad++;
        end
      end
    end
    expect_true(single_bad == 0, $sformatf("ECC single errors: %0d of %0d not corrected", single_bad, 16 * 141));
    expect_true(double_bad == 0, $sformatf("ECC double errors: %0d of %0d not detected", double_bad, double_count));
    $display("ECC: %0d single errors corrected, %0d double errors checked", 16 * 141 - single_bad, double_count);
  endtask

  // Block builders and kinds

  task automatic test_blocks();
    block66_t b;
    logic [7:0] unused_types [6] = '{8'h2D, 8'h33, 8'h55, 8'h66, 8'h00, 8'h1F};

    expect_true(make_idle() == 66'h79, "idle block bits");
    expect_true(make_data(64'h0123_4567_89AB_CDEF) == {64'h0123_4567_89AB_CDEF, 2'b10}, "data block bits");
    expect_true(make_local_fault() == {32'h0, 8'h01, 8'h00, 8'h00, 8'h4B, 2'b01}, "Local Fault bits");
    expect_true(make_start(56'hD5_5555_5555_5555) == {56'hD5_5555_5555_5555, 8'h78, 2'b01}, "start block bits");
    expect_true(make_term(3, 56'hFF_FFFF_FFAA_BBCC) == {32'h0, 24'hAA_BBCC, 8'hB4, 2'b01}, "terminate block bits");

    expect_true(block_kind(make_idle()) == KIND_IDLE, "kind of idle");
    expect_true(block_kind(make_error()) == KIND_ERROR, "kind of error");
    expect_true(block_kind(make_local_fault()) == KIND_OS, "kind of Local Fault");
    expect_true(block_kind(make_start('0)) == KIND_START, "kind of start");
    expect_true(block_kind(make_data('1)) == KIND_DATA, "kind of data");
    for (int k = 0; k < 8; k++)
      expect_true(block_kind(make_term(k, '1)) == KIND_TERM, $sformatf("kind of terminate %0d", k));

    b = make_idle();
    b[10 + 7 * 3 +: 7] = 7'h1E;
    expect_true(block_kind(b) == KIND_ERROR, "idle with one error character");
    b[10 + 7 * 5 +: 7] = 7'h07;
    expect_true(block_kind(b) == KIND_ILLEGAL, "idle with a reserved character");

    b = make_term(2, '0);
    b[10 + 7 * 6 +: 7] = 7'h1E;
    expect_true(block_kind(b) == KIND_ILLEGAL, "terminate with an error character after it");

    foreach (unused_types[i]) begin
      b = make_control(unused_types[i], '0);
      expect_true(block_kind(b) == KIND_ILLEGAL, $sformatf("type %02h is illegal", b[9:2]));
    end

    b = make_idle();
    b[1:0] = 2'b00;
    expect_true(block_kind(b) == KIND_ILLEGAL, "sync header 00");
    b[1:0] = 2'b11;
    expect_true(block_kind(b) == KIND_ILLEGAL, "sync header 11");
  endtask

  // 256b/257b transcoding

  function automatic block66_t random_block(dmp_random random);
    logic [63:0] bits;
    bits = random.word64();
    case (random.range(0, 6))
      0: return make_data(bits);
      1: return make_start(bits[55:0]);
      2: return make_term(random.range(0, 7), bits[55:0]);
      3: return make_idle();
      4: return make_error();
      5: return make_os(bits[23:0]);
      default: return make_data(bits);
    endcase
  endfunction

  task automatic test_transcode();
    dmp_random random;
    block66_t blocks [4];
    block66_t decoded [4];
    block257_t x;
    block257_t expected;
    bit ok;
    int bad;
    logic [3:0] unused_nibbles [5] = '{4'h0, 4'h3, 4'h5, 4'h6, 4'hD};

    random = new(11);

    // Hand-derived: an all-idle block has ones at 6 to 8 (nibble E) and in the three full type bytes
    x = encode_257(make_idle(), make_idle(), make_idle(), make_idle());
    expected = '0;
    expected[8:6] = 3'b111;
    for (int i = 0; i < 4; i++) begin
      expected[66 + i] = 1'b1;
      expected[130 + i] = 1'b1;
      expected[194 + i] = 1'b1;
    end
    expect_true(x == expected, "all-idle 257b block bits");

    x = encode_257(make_data(64'hA), make_data(64'hB), make_data(64'hC), make_data(64'hD));
    expect_true(x == {64'hD, 64'hC, 64'hB, 64'hA, 1'b1}, "all-data 257b block bits");

    // Data, data, start, data: flags 1, 1, 0, 1, both data payloads ahead of the start's
    // nibble 8 at bits 136 to 133, and the start's body after it
    x = encode_257(make_data(64'h1111), make_data(64'h2222), make_start(56'h33), make_data(64'h4444));
    expected = {64'h4444, 56'h33, 4'h8, 64'h2222, 64'h1111, 4'b1011, 1'b0};
    expect_true(x == expected, "mixed 257b block bits");
    decode_257(x, decoded[0], decoded[1], decoded[2], decoded[3], ok);
    expect_true(ok && decoded[2] == make_start(56'h33), "start restored from its nibble at bits 136 to 133");

    bad = 0;
    for (int n = 0; n < 4000; n++) begin
      for (int j = 0; j < 4; j++)
        blocks[j] = random_block(random);
      x = encode_257(blocks[0], blocks[1], blocks[2], blocks[3]);
      decode_257(x, decoded[0], decoded[1], decoded[2], decoded[3], ok);
      if (!ok || decoded != blocks)
        bad++;
    end
    expect_true(bad == 0, $sformatf("257b round trip: %0d of 4000 differ", bad));

    x = '0;
    x[4:1] = 4'hF;
    x[8:5] = 4'hE;
    decode_257(x, decoded[0], decoded[1], decoded[2], decoded[3], ok);
    expect_true(!ok && block_kind(decoded[0]) == KIND_ERROR, "header 0 with four data flags");
    foreach (unused_nibbles[i]) begin
      x = '0;
      x[8:5] = unused_nibbles[i];
      decode_257(x, decoded[0], decoded[1], decoded[2], decoded[3], ok);
      expect_true(!ok, $sformatf("type nibble %0h refused", x[8:5]));
    end

    // The nibble is read where the flags put the first control block, not at bits 8 to 5
    x = '0;
    x[4:1] = 4'b0011;
    x[8:5] = 4'hE;
    x[136:133] = 4'h0;
    decode_257(x, decoded[0], decoded[1], decoded[2], decoded[3], ok);
    expect_true(!ok, "nibble 0 of block 2 refused beside a legal nibble at bits 8 to 5");
  endtask

  // Traffic, payload words and lock at the true offset

  task automatic test_traffic(traffic_mode_t mode, string label);
    dmp_traffic traffic;
    dmp_payload payload;
    dmp_lock_model #(4) lock;
    dmp_stream_checker scoreboard;
    dmp_random random;
    logic [511:0] word;
    int bytes;
    int total_bits;

    traffic = new(3, mode);
    payload = new(traffic);
    lock = new();
    scoreboard = new(label);
    random = new(5);
    payload.attach(scoreboard);

    total_bits = 0;
    for (int cycle = 0; cycle < 3000; cycle++) begin
      bytes = random.range(0, 64);
      payload.next_word(bytes, word);
      lock.put_bits(word, 8 * bytes);
      total_bits += 8 * bytes;
    end

    expect_true(lock.locked() && lock.slip_count() == 0 && lock.loss_count == 0 && lock.bad_verdicts == 0,
                $sformatf("%s: locks at offset 0 with no bad verdict (%0d good, %0d neutral, %0d bad)",
                          label, lock.good_verdicts, lock.neutral_verdicts, lock.bad_verdicts));
    expect_true(payload.blocks_sent() == 4 * (total_bits / 257) && scoreboard.pending() == payload.blocks_sent(),
                $sformatf("%s: %0d blocks sent for %0d bits", label, payload.blocks_sent(), total_bits));
  endtask

  // Lock loss window and relock

  task automatic test_lock_loss();
    dmp_lock_model #(4) lock;
    dmp_traffic traffic;
    dmp_payload payload;
    dmp_random random;
    block257_t good;
    block257_t bad;
    logic [511:0] word;
    int bytes;
    bit held;

    good = encode_257(make_idle(), make_idle(), make_idle(), make_idle());
    bad = '0;
    bad[4:1] = 4'hF;

    lock = new();
    for (int i = 0; i < 64; i++)
      lock.put_candidate(good);
    expect_true(lock.locked() && lock.lock_candidate == 64, "lock after 64 good candidates");

    // Fifteen bad in one window, then eight at the end of one and eight at the start of the next
    held = 1;
    for (int i = 0; i < 1024; i++) begin
      lock.put_candidate((i % 64 == 10 && i < 15 * 64) ? bad : good);
      held &= lock.locked();
    end
    for (int i = 0; i < 1024; i++) begin
      lock.put_candidate(i >= 1016 ? bad : good);
      held &= lock.locked();
    end
    for (int i = 0; i < 1024; i++) begin
      lock.put_candidate(i < 8 ? bad : good);
      held &= lock.locked();
    end
    expect_true(held && lock.bad_verdicts == 31, "15 bad in a window, or 16 across two, keep lock");

    for (int i = 0; i < 15; i++)
      lock.put_candidate(bad);
    expect_true(lock.locked(), "15 bad in a window keep lock");
    lock.put_candidate(bad);
    expect_true(!lock.locked() && lock.loss_count == 1 && lock.slip_count() == 0, "16th bad loses lock without a slip");
    lock.put_candidate(bad);
    expect_true(lock.slipped() && lock.slip_count() == 1, "bad candidate after the loss slips");

    // Mixed-length traffic with 100 junk bits inserted after lock
    traffic = new(21);
    payload = new(traffic);
    lock = new();
    random = new(22);
    for (int cycle = 0; cycle < 9000; cycle++) begin
      if (cycle == 2000)
        payload.add_junk(100);
      bytes = random.range(0, 64);
      payload.next_word(bytes, word);
      lock.put_bits(word, 8 * bytes);
    end
    expect_true(lock.locked() && lock.lock_count == 2 && lock.loss_count == 1 && lock.offset() == 100,
                $sformatf("relock after the boundary moved by 100 bits: %0d locks, %0d losses, offset %0d",
                          lock.lock_count, lock.loss_count, lock.offset()));
  endtask

  // Stream checker

  function automatic void feed(dmp_stream_checker scoreboard, block66_t blocks [$]);
    foreach (blocks[i])
      scoreboard.received(blocks[i]);
  endfunction

  task automatic test_checker();
    dmp_traffic traffic;
    dmp_stream_checker scoreboard;
    block66_t sent [$];
    block66_t received [$];
    block66_t b;
    int first_start;
    int second_start;
    int pair_index;
    int gap;
    int single_index;
    int fault_blocks;

    traffic = new(9);
    traffic.os_percent = 0;
    for (int i = 0; i < 3000; i++)
      sent.push_back(traffic.next_block());

    // Unchanged stream
    scoreboard = new("unchanged");
    scoreboard.max_printed = 0;
    foreach (sent[i])
      scoreboard.sent(sent[i]);
    feed(scoreboard, sent);
    expect_true(scoreboard.errors() == 0 && scoreboard.packets() > 10 && scoreboard.in_step(),
                $sformatf("checker: unchanged stream, %0d packets", scoreboard.packets()));

    // Every idle deleted in even gaps, three more inserted in odd ones
    received = {};
    gap = 0;
    foreach (sent[i]) begin
      b = sent[i];
      if (block_kind(b) == KIND_TERM)
        gap++;
      if (block_kind(b) == KIND_IDLE && gap % 2 == 0)
        continue;
      if (block_kind(b) == KIND_START && gap % 2 == 1)
        for (int k = 0; k < 3; k++)
          received.push_back(make_idle());
      received.push_back(b);
    end
    scoreboard = new("idles");
    scoreboard.max_printed = 0;
    foreach (sent[i])
      scoreboard.sent(sent[i]);
    feed(scoreboard, received);
    expect_true(scoreboard.errors() == 0 && scoreboard.idles_deleted > 0 && scoreboard.idles_inserted > 0,
                "checker: idles inserted and deleted between packets");

    // The faults below are found: index of the second start block
    first_start = -1;
    second_start = -1;
    foreach (sent[i])
      if (block_kind(sent[i]) == KIND_START) begin
        if (first_start < 0)
          first_start = i;
        else if (second_start < 0)
          second_start = i;
      end

    // Unknown bits
    received = sent;
    received[second_start + 1][1] = 1'bx;
    scoreboard = new("unknown");
    scoreboard.max_printed = 0;
    foreach (sent[i])
      scoreboard.sent(sent[i]);
    feed(scoreboard, received);
    expect_true(scoreboard.errors() > 0, "checker: unknown bits are an error");

    // Idle inside a packet
    received = sent;
    received.insert(second_start + 2, make_idle());
    scoreboard = new("idle in packet");
    scoreboard.max_printed = 0;
    foreach (sent[i])
      scoreboard.sent(sent[i]);
    feed(scoreboard, received);
    expect_true(scoreboard.errors() > 0, "checker: idle inside a packet is an error");

    // Corrupted data block
    received = sent;
    received[second_start + 3][40] = ~received[second_start + 3][40];
    scoreboard = new("corrupt");
    scoreboard.max_printed = 0;
    foreach (sent[i])
      scoreboard.sent(sent[i]);
    feed(scoreboard, received);
    expect_true(scoreboard.errors() > 0, "checker: corrupted data block is an error");

    // Whole packet lost
    received = sent;
    while (block_kind(received[second_start]) != KIND_TERM)
      received.delete(second_start);
    received.delete(second_start);
    scoreboard = new("lost packet");
    scoreboard.max_printed = 0;
    foreach (sent[i])
      scoreboard.sent(sent[i]);
    feed(scoreboard, received);
    expect_true(scoreboard.errors() > 0, "checker: lost packet is an error");

    // Local Fault in mid-packet, then the stream again from a later start
    received = {};
    for (int i = 0; i < second_start + 3; i++)
      received.push_back(sent[i]);
    for (int i = 0; i < 5; i++)
      received.push_back(make_local_fault());
    received.push_back(make_error());
    for (int i = second_start + 3; i < sent.size(); i++)
      if (block_kind(sent[i]) == KIND_START) begin
        for (int k = i; k < sent.size(); k++)
          received.push_back(sent[k]);
        break;
      end

    scoreboard = new("fault refused");
    scoreboard.max_printed = 0;
    foreach (sent[i])
      scoreboard.sent(sent[i]);
    feed(scoreboard, received);
    expect_true(scoreboard.errors() > 0, "checker: Local Fault refused unless allowed");

    scoreboard = new("fault allowed");
    foreach (sent[i])
      scoreboard.sent(sent[i]);
    scoreboard.allow_fault(1);
    scoreboard.allow_cut(1);
    feed(scoreboard, received);
    expect_true(scoreboard.errors() == 0 && scoreboard.faults_received == 5 && scoreboard.in_step(),
                "checker: Local Fault and cut accepted while allowed");

    // Packet cut by an error block, input dropped to the next start
    received = {};
    for (int i = 0; i < second_start + 4; i++)
      received.push_back(sent[i]);
    received.push_back(make_error());
    for (int i = second_start + 4; i < sent.size(); i++)
      if (block_kind(sent[i]) == KIND_START) begin
        for (int k = i; k < sent.size(); k++)
          received.push_back(sent[k]);
        break;
      end

    scoreboard = new("cut refused");
    scoreboard.max_printed = 0;
    foreach (sent[i])
      scoreboard.sent(sent[i]);
    feed(scoreboard, received);
    expect_true(scoreboard.errors() > 0, "checker: cut refused unless allowed");

    scoreboard = new("cut allowed");
    foreach (sent[i])
      scoreboard.sent(sent[i]);
    scoreboard.allow_cut(1);
    feed(scoreboard, received);
    expect_true(scoreboard.errors() == 0 && scoreboard.cuts == 1, "checker: cut accepted while allowed");

    // Two blocks of one codeword replaced by error blocks
    received = sent;
    received[second_start + 2] = make_error();
    received[second_start + 3] = make_error();
    scoreboard = new("replaced");
    foreach (sent[i])
      scoreboard.sent(sent[i]);
    scoreboard.allow_replace(1);
    feed(scoreboard, received);
    expect_true(scoreboard.errors() == 0 && scoreboard.replaced == 2, "checker: error blocks replace a codeword");

    // Ordered sets: the second of a pair may go, a single one may not
    sent = {};
    for (int i = 0; i < 20; i++)
      sent.push_back(traffic.next_block());
    while (block_kind(sent[sent.size() - 1]) != KIND_TERM)
      sent.push_back(traffic.next_block());
    pair_index = sent.size();
    sent.push_back(make_remote_fault());
    sent.push_back(make_remote_fault());
    sent.push_back(make_idle());
    single_index = sent.size();
    sent.push_back(make_os(24'h03_00_00));
    do
      sent.push_back(traffic.next_block());
    while (block_kind(sent[sent.size() - 1]) != KIND_START);
    for (int i = 0; i < 4; i++)
      sent.push_back(traffic.next_block());

    received = sent;
    received.delete(pair_index + 1);
    scoreboard = new("ordered set pair");
    foreach (sent[i])
      scoreboard.sent(sent[i]);
    feed(scoreboard, received);
    expect_true(scoreboard.errors() == 0 && scoreboard.os_deleted == 1, "checker: second of two ordered sets deleted");

    received = sent;
    received.delete(single_index);
    scoreboard = new("single ordered set");
    scoreboard.max_printed = 0;
    foreach (sent[i])
      scoreboard.sent(sent[i]);
    feed(scoreboard, received);
    expect_true(scoreboard.errors() > 0, "checker: lone ordered set may not be deleted");

    // The read side repeats an ordered set in place of idles and may not insert an idle after one
    sent = {};
    sent.push_back(make_start(56'h11));
    for (int i = 0; i < 3; i++)
      sent.push_back(make_data(64'h100 + i));
    sent.push_back(make_term(2, 56'h22));
    sent.push_back(make_remote_fault());
    sent.push_back(make_start(56'h33));
    sent.push_back(make_data(64'h200));
    sent.push_back(make_term(0, '0));
    sent.push_back(make_idle());

    received = sent;
    for (int i = 0; i < 3; i++)
      received.insert(6, make_remote_fault());
    scoreboard = new("ordered set repeated");
    foreach (sent[i])
      scoreboard.sent(sent[i]);
    feed(scoreboard, received);
    expect_true(scoreboard.errors() == 0 && scoreboard.os_inserted == 3 && scoreboard.packets() == 2,
                "checker: ordered set repeated between packets");

    received = sent;
    received.insert(6, make_idle());
    scoreboard = new("idle after ordered set");
    scoreboard.max_printed = 0;
    foreach (sent[i])
      scoreboard.sent(sent[i]);
    feed(scoreboard, received);
    expect_true(scoreboard.errors() > 0, "checker: idle inserted after an ordered set is an error");

    received = sent;
    received.insert(2, make_remote_fault());
    scoreboard = new("ordered set in packet");
    scoreboard.max_printed = 0;
    foreach (sent[i])
      scoreboard.sent(sent[i]);
    feed(scoreboard, received);
    expect_true(scoreboard.errors() > 0, "checker: ordered set inside a packet is an error");

    // Continuous Remote Fault with deletions and repeated copies. Equal ordered sets cannot
    // tell a deletion from an insertion, so each copy received takes one sent.
    traffic = new(2, TRAFFIC_REMOTE_FAULT);
    scoreboard = new("fault stream");
    received = {};
    for (int i = 0; i < 500; i++) begin
      b = traffic.next_block();
      scoreboard.sent(b);
      if (i % 7 != 3)
        received.push_back(b);
      if (i % 11 == 5)
        received.push_back(b);
    end
    fault_blocks = received.size();
    feed(scoreboard, received);
    expect_true(scoreboard.errors() == 0 && scoreboard.os_received == fault_blocks && scoreboard.pending() == 500 - fault_blocks,
                $sformatf("checker: fault stream, %0d ordered sets received, %0d pending", scoreboard.os_received, scoreboard.pending()));
  endtask

  initial begin
    test_ecc();
    test_blocks();
    test_transcode();
    test_traffic(TRAFFIC_MIXED, "mixed");
    test_traffic(TRAFFIC_IDLE, "idle");
    test_traffic(TRAFFIC_BACK_TO_BACK, "back to back");
    test_traffic(TRAFFIC_REMOTE_FAULT, "remote fault");
    test_lock_loss();
    test_checker();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1);
    $finish;
  end

endmodule
