// Block lock from every starting offset, on real traffic and on periodic streams
module lock_sweep_tb;
  import dmp_model_pkg::*;

  parameter int LOCK_DEPTH = 4;
  parameter int HOLD = 1100;

  // Stays that the lock time bound for mixed traffic allows: candidates judged at a wrong offset
  // before its bad one, and candidates at the true offset up to the 64th good one
  parameter int TRAFFIC_STAY = 14;
  parameter int TRAFFIC_TRUE_STAY = 1018;

  localparam int REPORTED [8] = '{6, 8, 62, 64, 66, 128, 197, 255};

  int passed;
  int failed;
  string broken_rule;

  function automatic block257_t pattern_of(block66_t b);
    return encode_257(b, b, b, b);
  endfunction

  task automatic sweep_one(traffic_mode_t mode, string label, int start, int bound, output int lock_time,
                           output int stay, output int stay_neutral, output int true_stay);
    dmp_traffic traffic;
    dmp_payload payload;
    dmp_lock_model #(LOCK_DEPTH) lock;
    dmp_random random;
    logic [511:0] word;
    int junk;
    int bytes;
    int limit;
    int lock_offset;
    bit ok;
    string result;

    junk = (257 - start) % 257;
    traffic = new(32'h100 + start, mode);
    payload = new(traffic, junk, 32'h200 + start);
    lock = new();
    random = new(32'h300 + start);
    if (broken_rule == "start_after_start")
      lock.rule_start_order = 0;
    if (broken_rule == "data_run")
      lock.rule_data_run = 0;
    if (broken_rule == "neutral")
      lock.rule_neutral = 0;

    limit = bound + 1000;
    lock_time = -1;
    lock_offset = -1;
    while (lock.candidates < limit) begin
      bytes = random.range(0, 64);
      payload.next_word(bytes, word);
      lock.put_bits(word, 8 * bytes);
      if (lock_time < 0 && lock.lock_count > 0) begin
        lock_time = lock.lock_candidate;
        lock_offset = (lock.slip_count() + junk) % 257;
        limit = lock.candidates + HOLD;
      end
    end

    stay = lock.longest_stay;
    stay_neutral = lock.longest_stay_neutral;
    true_stay = lock.lock_stay;

    ok = 1;
    if (lock_time < 0) begin
      result = $sformatf("no lock in %0d candidates, %0d slips", lock.candidates, lock.slip_count());
      ok = 0;
    end else begin
      result = $sformatf("lock after %0d candidates (bound %0d), %0d slips", lock_time, bound, lock.slip_count());
      if (lock_offset != 0 || lock.slip_count() != start) begin
        result = {result, $sformatf(", at offset %0d from the boundary", (257 - lock_offset) % 257)};
        ok = 0;
      end
      if (lock_time > bound) begin
        result = {result, ", late"};
        ok = 0;
      end
      if (!lock.locked() || lock.loss_count > 0) begin
        result = {result, $sformatf(", lost %0d times", lock.loss_count)};
        ok = 0;
      end
    end

    if (ok) begin
      passed++;
      if (start inside {REPORTED})
        $display("ok %s, start %0d: %s", label, start, result);
    end else begin
      failed++;
      $display("FAIL %s, start %0d: %s", label, start, result);
    end
  endtask

  // The candidate cut offset bits after a boundary of a stream that repeats one block
  function automatic block257_t rotated(block257_t pattern, int offset);
    logic [513:0] twice;
    twice = {pattern, pattern};
    return twice[offset +: 257];
  endfunction

  // The four blocks' kinds, or why the candidate does not decode
  function automatic string kinds_text(block257_t x, output bit legal);
    block66_t blocks [4];
    bit ok;
    string text;
    decode_257(x, blocks[0], blocks[1], blocks[2], blocks[3], ok);
    legal = ok;
    if (!ok)
      return (x[4:1] == 4'hF) ? "four data flags" : $sformatf("type nibble %0h", x[nibble_position(x) +: 4]);
    text = "";
    for (int j = 0; j < 4; j++) begin
      if (block_kind(blocks[j]) == KIND_ILLEGAL)
        legal = 0;
      text = {text, (j > 0) ? ", " : "", kind_name(block_kind(blocks[j]))};
    end
    return text;
  endfunction

  // Every wrong offset of a periodic stream: what its candidate decodes as and how many
  // candidates are judged there before the first bad one. Offsets whose candidate does not
  // decode or holds an illegal block are only counted.
  task automatic alias_table(string label, block257_t pattern);
    dmp_lock_model #(LOCK_DEPTH) lock;
    block257_t x;
    string text;
    bit legal;
    int held;
    int refused;
    int illegal;

    refused = 0;
    illegal = 0;
    for (int offset = 1; offset < 257; offset++) begin
      x = rotated(pattern, offset);
      lock = new();
      held = 0;
      while (held <= 2 * MAX_DATA_RUN && lock.judge(x) != VERDICT_BAD)
        held++;
      text = kinds_text(x, legal);
      if (held > 2 * MAX_DATA_RUN) begin
        $display("FAIL %s: offset %0d (%s) is never bad", label, offset, text);
        failed++;
      end else if (held > 0 || legal) begin
        $display("%s offset %0d: %s, %0d candidates before the bad one", label, offset, text, held);
      end else if (text == "four data flags" || text.substr(0, 3) == "type") begin
        refused++;
      end else begin
        illegal++;
      end
    end
    $display("%s: %0d more wrong offsets bad at the first candidate, %0d with flags or nibble refused and %0d with an illegal block",
             label, refused + illegal, refused, illegal);
  endtask

  // Real traffic is held to the bound that the longest stays allow
  task automatic sweep(traffic_mode_t mode, string label, block257_t pattern, bit periodic, int traffic_bound);
    int lock_time;
    int longest;
    int longest_start;
    int bound;
    int stay;
    int stay_neutral;
    int true_stay;
    int longest_stay;
    int longest_stay_neutral;
    int longest_true_stay;

    longest = 0;
    longest_start = 0;
    longest_stay = 0;
    longest_stay_neutral = 0;
    longest_true_stay = 0;
    for (int start = 0; start < 257; start++) begin
      bound = periodic ? lock_bound(LOCK_DEPTH, pattern, start) : traffic_bound;
      sweep_one(mode, label, start, bound, lock_time, stay, stay_neutral, true_stay);
      if (lock_time > longest) begin
        longest = lock_time;
        longest_start = start;
      end
      if (stay > longest_stay) begin
        longest_stay = stay;
        longest_stay_neutral = stay_neutral;
      end
      if (true_stay > longest_true_stay)
        longest_true_stay = true_stay;
    end
    $display("%s: longest lock %0d candidates from start %0d", label, longest, longest_start);
    $display("%s: longest stay at a wrong offset %0d candidates (%0d neutral), at the true offset %0d",
             label, longest_stay, longest_stay_neutral, longest_true_stay);

    if (!periodic) begin
      if (longest_stay > TRAFFIC_STAY) begin
        $display("FAIL %s: a wrong offset held %0d candidates, more than the %0d allowed for", label, longest_stay, TRAFFIC_STAY);
        failed++;
      end
      if (longest_true_stay > TRAFFIC_TRUE_STAY) begin
        $display("FAIL %s: %0d candidates at the true offset, more than the %0d allowed for", label, longest_true_stay, TRAFFIC_TRUE_STAY);
        failed++;
      end
    end
  endtask

  initial begin
    block257_t idle_pattern;
    block257_t fault_pattern;
    int worst;
    int traffic_bound;

    // Negative check: +break_rule=start_after_start, data_run or neutral switches a rule off
    if (!$value$plusargs("break_rule=%s", broken_rule))
      broken_rule = "";
    if (broken_rule != "")
      $display("rule switched off: %s", broken_rule);
    if (!(broken_rule inside {"", "start_after_start", "data_run", "neutral"})) begin
      $display("FAIL unknown rule %s", broken_rule);
      failed++;
    end

    idle_pattern = pattern_of(make_idle());
    fault_pattern = pattern_of(make_remote_fault());
    worst = lock_bound(LOCK_DEPTH, idle_pattern, 256);
    traffic_bound = 256 * (LOCK_DEPTH + 1 + TRAFFIC_STAY) + TRAFFIC_TRUE_STAY;
    $display("L = %0d, worst case from any start %0d candidates on an all-idle stream, %0d on mixed traffic",
             LOCK_DEPTH, worst, traffic_bound);

    alias_table("idle", idle_pattern);
    sweep(TRAFFIC_MIXED, "traffic", idle_pattern, 0, traffic_bound);
    sweep(TRAFFIC_IDLE, "idle", idle_pattern, 1, 0);
    sweep(TRAFFIC_REMOTE_FAULT, "remote fault", fault_pattern, 1, 0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1);
    $finish;
  end

endmodule
