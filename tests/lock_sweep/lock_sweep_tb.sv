// Block lock from every starting offset, on real traffic and on periodic streams
module lock_sweep_tb;
  import dmp_model_pkg::*;

  parameter int LOCK_DEPTH = 4;
  parameter int HOLD = 1100;

  localparam int REPORTED [7] = '{58, 59, 62, 64, 66, 128, 192};

  int passed;
  int failed;
  string broken_rule;

  function automatic block257_t pattern_of(block66_t b);
    return encode_257(b, b, b, b);
  endfunction

  task automatic sweep_one(traffic_mode_t mode, string label, int start, int bound, output int lock_time);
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
        lock_offset = (lock.slip_count() - junk) % 257;
        limit = lock.candidates + HOLD;
      end
    end

    ok = 1;
    if (lock_time < 0) begin
      result = $sformatf("no lock in %0d candidates, %0d slips", lock.candidates, lock.slip_count());
      ok = 0;
    end else begin
      result = $sformatf("lock after %0d candidates (bound %0d), %0d slips", lock_time, bound, lock.slip_count());
      if (lock_offset != 0 || lock.slip_count() != junk) begin
        result = {result, $sformatf(", at offset %0d from the boundary", (lock_offset + 257) % 257)};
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

  // Real traffic is held to the worst case of an all-idle stream
  task automatic sweep(traffic_mode_t mode, string label, block257_t pattern, bit periodic, int worst);
    int lock_time;
    int longest;
    int longest_start;
    int bound;

    longest = 0;
    longest_start = 0;
    for (int start = 0; start < 257; start++) begin
      bound = periodic ? lock_bound(LOCK_DEPTH, pattern, start) : worst;
      sweep_one(mode, label, start, bound, lock_time);
      if (lock_time > longest) begin
        longest = lock_time;
        longest_start = start;
      end
    end
    $display("%s: longest lock %0d candidates from start %0d", label, longest, longest_start);
  endtask

  initial begin
    block257_t idle_pattern;
    block257_t fault_pattern;
    int worst;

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
    worst = lock_bound(LOCK_DEPTH, idle_pattern, 1);
    $display("L = %0d, worst case from any start %0d candidates", LOCK_DEPTH, worst);

    sweep(TRAFFIC_MIXED, "traffic", idle_pattern, 0, worst);
    sweep(TRAFFIC_IDLE, "idle", idle_pattern, 1, worst);
    sweep(TRAFFIC_REMOTE_FAULT, "remote fault", fault_pattern, 1, worst);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1);
    $finish;
  end

endmodule
