// Unit testbench of dmp_gearbox and dmp_transcode
`timescale 1ps / 1ps

module gearbox_tb;
  import dmp_pkg::*;

  localparam int VERDICT_LATENCY = 4;
  localparam int MAX_BYTES       = PLD_BITS / 8;
  localparam int RUN_LIMIT       = 1600;
  localparam int ALIGN_BLOCKS    = 48;
  localparam int IDLE_NEUTRAL    = 15;

  localparam logic [65:0] IDLE_BLOCK  = {56'h0, 8'h1E, 2'b01};
  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b01};

  // Lock within 256 slips of L + 1 cycles, then 64 good candidates. BLOCK_LANES = 1
  // misses a candidate once in 257 cycles at full rate, so each slip may take a
  // cycle more there. Offsets that see only all-data candidates wait for the
  // data-run limit.
  localparam int SLIP_CYCLES = VERDICT_LATENCY + 1 + ((BLOCK_LANES == 1) ? 1 : 0);
  localparam int LOCK_BOUND  = 256 * SLIP_CYCLES + VERDICT_LATENCY + 64 + 8;
  localparam int IDLE_BOUND  = LOCK_BOUND + IDLE_NEUTRAL * (RUN_LIMIT / 4 + 1);

  // On traffic about half of the first candidates at a wrong offset are all
  // data and cost a cycle more, and good candidates are fewer than candidates,
  // so we allow twice the time there.
  localparam int TRAFFIC_BOUND = 2 * LOCK_BOUND;

  // clock and design
  logic                       core_clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic [PLD_BITS-1:0]        pld_data = '0;
  logic [PLD_BYTE_BITS-1:0]   pld_bytes = '0;
  logic                       slip;
  logic [BLOCK_LANES*257-1:0] block_data;
  logic [BLOCK_LANES-1:0]     block_valid;
  logic                       block_fresh;
  logic [3:0]                 xc_count;
  logic [CLI_BITS-1:0]        xc_blocks;
  logic                       xc_locked;
  logic                       lock;
  logic                       ev_lock_loss;

  always #339 core_clk = !core_clk;

  dmp_gearbox u_gearbox (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .pld_data    (pld_data),
    .pld_bytes   (pld_bytes),
    .slip        (slip),
    .block_data  (block_data),
    .block_valid (block_valid),
    .block_fresh (block_fresh)
  );

  dmp_transcode u_transcode (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .block_data   (block_data),
    .block_valid  (block_valid),
    .block_fresh  (block_fresh),
    .slip         (slip),
    .xc_count     (xc_count),
    .xc_blocks    (xc_blocks),
    .xc_locked    (xc_locked),
    .lock         (lock),
    .ev_lock_loss (ev_lock_loss)
  );

  // order faults: a packet without its start, without its terminate, or with
  // two terminates
  typedef enum {NO_FAULT, NO_START, NO_TERMINATE, TWO_TERMINATES} fault_t;

  // stream state
  logic [65:0] expected [$];
  bit          group_bad [$];
  bit          stream_bits [$];
  bit          idle_only;
  bit          in_packet;
  int          data_left;
  int          gap_left;
  int          run_length;
  int          packet_longest = 24;
  bit          zero_data = 1'b0;
  int          long_length [int];
  fault_t      order_fault [int];
  fault_t      fault_next;
  int          previous_class;
  int          corrupt_count [int];
  int          corrupt_pending;
  int          drop_group;
  int          insert_group;
  int          errors = 0;

  function automatic logic [65:0] data_block();
    if (zero_data) begin
      return {64'h0, 2'b10};
    end
    return {{$urandom(), $urandom()}, 2'b10};
  endfunction

  function automatic logic [65:0] control_block(input logic [7:0] block_type, input logic [55:0] rest);
    return {rest, block_type, 2'b01};
  endfunction

  function automatic logic [65:0] terminate_block();
    logic [7:0]  types [8];
    int          bytes;
    logic [55:0] rest;

    types = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
    bytes = $urandom_range(7, 0);
    rest  = {$urandom(), $urandom()};
    rest  = rest & ((56'd1 << (8 * bytes)) - 1);
    return control_block(types[bytes], rest);
  endfunction

  function automatic logic [65:0] ordered_set();
    logic [55:0] rest;

    rest = 56'(24'($urandom()));
    return control_block(8'h4B, rest);
  endfunction

  // 66b source: packets, idles and ordered sets, legal in order unless a
  // fault is asked for
  function automatic logic [65:0] next_block(input int group);
    if (idle_only) begin
      return IDLE_BLOCK;
    end
    foreach (order_fault[at]) begin
      if ((group >= at) && (fault_next == NO_FAULT)) begin
        fault_next = order_fault[at];
        order_fault.delete(at);
        break;
      end
    end
    if (in_packet) begin
      if (data_left > 0) begin
        data_left = data_left - 1;
        return data_block();
      end
      if (fault_next == NO_TERMINATE) begin
        fault_next = NO_FAULT;
        data_left  = $urandom_range(packet_longest, 1);
        return control_block(8'h78, {$urandom(), $urandom()});
      end
      if (fault_next == TWO_TERMINATES) begin
        fault_next = NO_FAULT;
        return terminate_block();
      end
      in_packet = 1'b0;
      gap_left  = $urandom_range(3, 1);
      return terminate_block();
    end
    if (gap_left > 0) begin
      gap_left = gap_left - 1;
      return ($urandom_range(7, 0) == 0) ? ordered_set() : IDLE_BLOCK;
    end
    in_packet = 1'b1;
    data_left = $urandom_range(packet_longest, 1);
    foreach (long_length[at]) begin
      if (group >= at) begin
        data_left = long_length[at];
        long_length.delete(at);
        break;
      end
    end
    if (fault_next == NO_START) begin
      fault_next = NO_FAULT;
      return data_block();
    end
    return control_block(8'h78, {$urandom(), $urandom()});
  endfunction

  // 66b order rules: 0 data, 1 start, 2 terminate, 3 idle, 4 ordered set, 5 other
  function automatic int block_class(input logic [65:0] block);
    if (!block[0]) begin
      return 0;
    end
    case (block[9:2])
      8'h78:                                                 return 1;
      8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: return 2;
      8'h1E:                                                 return 3;
      8'h4B:                                                 return 4;
      default:                                               return 5;
    endcase
  endfunction

  function automatic bit order_bad(input int earlier, input int later);
    if ((later == 0) && (earlier != 0) && (earlier != 1)) begin
      return 1'b1;
    end
    if ((earlier == 2) && (later != 1) && (later != 3) && (later != 4)) begin
      return 1'b1;
    end
    if ((later == 1) && (earlier != 2) && (earlier != 3) && (earlier != 4)) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // 256b/257b transcoding as the mapper does it
  function automatic logic [256:0] transcode(input logic [3:0][65:0] blocks);
    logic [256:0] bits;
    int           first;
    int           position;

    bits  = '0;
    first = -1;
    for (int j = 3; j >= 0; j--) begin
      if (blocks[j][0]) begin
        first = j;
      end
    end
    if (first < 0) begin
      bits[0] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        bits[1+64*j +: 64] = blocks[j][65:2];
      end
      return bits;
    end
    for (int j = 0; j < 4; j++) begin
      bits[1+j] = !blocks[j][0];
    end
    position = 5;
    for (int j = 0; j < 4; j++) begin
      if (j == first) begin
        bits[position +: 4]    = blocks[j][5:2];
        bits[position+4 +: 56] = blocks[j][65:10];
        position = position + 60;
      end else begin
        bits[position +: 64] = blocks[j][65:2];
        position = position + 64;
      end
    end
    return bits;
  endfunction

  // Faults that leave every block's class alone, so only this candidate is bad.
  function automatic bit corrupt(input logic [3:0][65:0] blocks, inout logic [256:0] bits);
    if (bits[0]) begin
      bits[4:0] = 5'b11110;
      return 1'b1;
    end
    for (int j = 0; j < 4; j++) begin
      if (blocks[j][0] && (blocks[j][9:2] == 8'h1E)) begin
        bits[9+64*j +: 7] = 7'h55;
        return 1'b1;
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (blocks[j][0] && (blocks[j][9:2] != 8'hFF) && (blocks[j][9:6] >= 4'h8)) begin
        bits[9+64*j+55] = 1'b1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic make_group();
    logic [3:0][65:0] blocks;
    logic [256:0]     bits;
    int               group;
    bit               bad;

    group = group_bad.size();
    bad   = 1'b0;
    for (int j = 0; j < 4; j++) begin
      blocks[j] = next_block(group);
      expected.push_back(blocks[j]);
      if ((previous_class >= 0) && order_bad(previous_class, block_class(blocks[j]))) begin
        bad = 1'b1;
      end
      previous_class = block_class(blocks[j]);
      if (blocks[j][0]) begin
        run_length = 0;
      end else begin
        run_length = run_length + 1;
        if (run_length > RUN_LIMIT) begin
          bad = 1'b1;
        end
      end
    end
    bits = transcode(blocks);
    if (corrupt_count.exists(group)) begin
      corrupt_pending = corrupt_pending + corrupt_count[group];
    end
    if ((corrupt_pending > 0) && corrupt(blocks, bits)) begin
      corrupt_pending = corrupt_pending - 1;
      bad = 1'b1;
    end
    group_bad.push_back(bad);
    if (group == insert_group) begin
      stream_bits.push_back(1'($urandom()));
    end
    for (int i = 0; i < 257; i++) begin
      if ((group != drop_group) || (i != 0)) begin
        stream_bits.push_back(bits[i]);
      end
    end
  endtask

  task automatic reset_stream(input bit idle, input int skip_bits);
    expected.delete();
    group_bad.delete();
    stream_bits.delete();
    long_length.delete();
    order_fault.delete();
    corrupt_count.delete();
    fault_next      = NO_FAULT;
    previous_class  = -1;
    idle_only       = idle;
    in_packet       = 1'b0;
    data_left       = 0;
    gap_left        = 2;
    run_length      = 0;
    corrupt_pending = 0;
    drop_group      = -1;
    insert_group    = -1;
    while (stream_bits.size() < skip_bits) begin
      make_group();
    end
    for (int i = 0; i < skip_bits; i++) begin
      void'(stream_bits.pop_front());
    end
  endtask

  // payload feeder
  typedef enum {FAST, ANY, BURST, SPARSE, SMALL, OVER} mode_t;

  mode_t mode = FAST;
  int    mode_left = 0;
  bit    hold_mode = 1'b0;

  function automatic int pick_bytes();
    case (mode)
      FAST:    return $urandom_range(MAX_BYTES, 257 / 8 + 1);
      ANY:     return $urandom_range(MAX_BYTES, 0);
      BURST:   return MAX_BYTES;
      SPARSE:  return ($urandom_range(3, 0) == 0) ? $urandom_range(3, 1) : 0;
      SMALL:   return $urandom_range(8, 1);
      default: return $urandom_range(2 ** PLD_BYTE_BITS - 1, MAX_BYTES + 1);
    endcase
  endfunction

  task automatic choose_mode();
    int draw;

    if (hold_mode) begin
      return;
    end
    if (!lock) begin
      mode      = (BLOCK_LANES == 1) ? BURST : FAST;
      mode_left = 0;
      return;
    end
    if (mode_left > 0) begin
      mode_left = mode_left - 1;
      return;
    end
    draw = $urandom_range(99, 0);
    if (draw < 35) begin
      mode = ANY;
    end else if (draw < 55) begin
      mode = FAST;
    end else if (draw < 70) begin
      mode = BURST;
    end else if (draw < 80) begin
      mode = SPARSE;
    end else if (draw < 90) begin
      mode = OVER;
    end else begin
      mode = SMALL;
    end
    mode_left = (mode == SPARSE || mode == SMALL) ? $urandom_range(40, 10) : $urandom_range(300, 50);
  endtask

  task automatic drive_word();
    int count;
    int taken;

    choose_mode();
    count = pick_bytes();
    taken = (count > MAX_BYTES) ? MAX_BYTES : count;
    while (stream_bits.size() < 8 * taken) begin
      make_group();
    end
    for (int i = 0; i < PLD_BITS; i++) begin
      if (i < 8 * taken) begin
        pld_data[i] = stream_bits.pop_front();
      end else begin
        pld_data[i] = 1'($urandom());
      end
    end
    pld_bytes = PLD_BYTE_BITS'(count);
  endtask

  // output checker
  typedef enum {WAITING, ALIGNED, IGNORING} check_t;

  check_t      check_state = WAITING;
  logic [65:0] align_buffer [$];
  longint      next_index;
  int          segment = 0;
  int          segment_group;
  int          losses = 0;
  longint      blocks_checked = 0;
  longint      cycle = 0;
  longint      hunt_start;
  longint      lock_time_max = 0;
  bit          was_locked = 1'b0;
  int          slips = 0;
  int          hunt_slips;
  int          expected_slips = -1;
  longint      last_slip;
  int          slip_gap_min = 1 << 30;
  int          slip_gaps_exact = 0;

  function automatic logic [65:0] expected_block(input longint index);
    return group_bad[index/4] ? ERROR_BLOCK : expected[index];
  endfunction

  function automatic bit has_control(input int group);
    return expected[4*group][0] || expected[4*group+1][0] || expected[4*group+2][0] || expected[4*group+3][0];
  endfunction

  // window model: 16 bad candidates within 1024 from the first one passed
  int window_index = 0;
  int window_bads  = 0;
  int loss_group   = -1;
  bit count_goods  = 1'b0;

  task automatic window_step(input int group, output bit last);
    if ((group - segment_group) / 1024 != window_index) begin
      window_index = (group - segment_group) / 1024;
      window_bads  = 0;
    end
    if (group_bad[group]) begin
      window_bads = window_bads + 1;
    end
    last = (window_bads == 16);
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic align();
    int first;
    int found;

    first = group_bad.size() - 600;
    if (first < 0) begin
      first = 0;
    end
    found = -1;
    for (int m = first; 4 * m + ALIGN_BLOCKS <= expected.size(); m++) begin
      bit match;

      match = 1'b1;
      for (int i = 0; i < ALIGN_BLOCKS; i++) begin
        if (align_buffer[i] !== expected_block(4 * m + i)) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        if (found >= 0) begin
          fail("output matches the stream at two places");
        end
        found = m;
      end
    end
    if (found < 0) begin
      fail("output after lock matches no place in the stream");
      check_state = IGNORING;
      return;
    end
    segment       = segment + 1;
    segment_group = found;
    next_index    = 4 * longint'(found) + ALIGN_BLOCKS;
    check_state   = ALIGNED;
    blocks_checked = blocks_checked + ALIGN_BLOCKS;

    // after a loss on bad candidates, lock needs exactly 64 good ones
    if (count_goods) begin
      int goods;
      int bads;

      goods = 0;
      bads  = 0;
      for (int group = loss_group + 1; group < found; group++) begin
        if (group_bad[group]) begin
          bads = bads + 1;
        end else if (has_control(group)) begin
          goods = goods + 1;
        end
      end
      if ((goods != 64) || (bads != 0) || !has_control(found - 1)) begin
        fail($sformatf("relock after %0d good and %0d bad candidates", goods, bads));
      end
    end
    count_goods = 1'b0;

    window_index = 0;
    window_bads  = 0;
    for (int group = found; group < found + ALIGN_BLOCKS / 4; group++) begin
      bit last;

      window_step(group, last);
      if (last) begin
        fail("the 16th bad candidate of a window was passed");
      end
    end
  endtask

  task automatic take_block(input logic [65:0] block);
    if (zero_data) begin
      return;
    end
    if (idle_only) begin
      if (block !== IDLE_BLOCK) begin
        fail($sformatf("idle stream gave block %h", block));
      end
      blocks_checked = blocks_checked + 1;
      return;
    end
    case (check_state)
      WAITING: begin
        align_buffer.push_back(block);
        if (align_buffer.size() == ALIGN_BLOCKS) begin
          align();
        end
      end
      ALIGNED: begin
        // candidates from the shifted group on are not checked until the relock
        if (((segment_group < drop_group) && (next_index >= 4 * drop_group))
            || ((segment_group < insert_group) && (next_index >= 4 * insert_group))) begin
          check_state = IGNORING;
        end else begin
          if (block !== expected_block(next_index)) begin
            fail($sformatf("block %0d: got %h, expected %h", next_index, block, expected_block(next_index)));
          end
          if (next_index % 4 == 0) begin
            bit last;

            window_step(int'(next_index / 4), last);
            if (last) begin
              fail("the 16th bad candidate of a window was passed");
            end
          end
          next_index     = next_index + 1;
          blocks_checked = blocks_checked + 1;
        end
      end
      default: begin
      end
    endcase
  endtask

  task automatic sample_outputs();
    if (!rst_n) begin
      return;
    end
    if (xc_locked !== lock) begin
      fail("xc_locked differs from lock");
    end
    if ((xc_count != 0) && (xc_count != 4) && !((BLOCK_LANES == 2) && (xc_count == 8))) begin
      fail($sformatf("xc_count %0d", xc_count));
    end
    if ((xc_count != 0) && !xc_locked) begin
      fail("blocks passed while hunting");
    end
    for (int slot = 0; slot < int'(xc_count); slot++) begin
      take_block(xc_blocks[66*slot +: 66]);
    end
    if (ev_lock_loss === 1'b1) begin
      losses      = losses + 1;
      count_goods = 1'b0;
      if (lock !== 1'b0) begin
        fail("lock still set after a lock-loss event");
      end

      // the 16th bad candidate must follow the last one passed, or the one
      // after it in the same cycle
      if (check_state == ALIGNED) begin
        bit last;

        last = 1'b0;
        for (int group = int'(next_index / 4); (group < int'(next_index / 4) + BLOCK_LANES) && !last; group++) begin
          window_step(group, last);
          if (last) begin
            loss_group  = group;
            count_goods = 1'b1;
          end
        end
        if (!last) begin
          fail("lock dropped without 16 bad candidates in a window");
        end
      end
      check_state = WAITING;
      align_buffer.delete();
      hunt_start = cycle;
    end
    // slips come at least L + 1 cycles apart, and as many as the offset needs
    if (slip === 1'b1) begin
      if (slips > 0) begin
        if (cycle - last_slip < slip_gap_min) begin
          slip_gap_min = int'(cycle - last_slip);
        end
        if (cycle - last_slip == VERDICT_LATENCY + 1) begin
          slip_gaps_exact = slip_gaps_exact + 1;
        end
      end
      slips     = slips + 1;
      last_slip = cycle;
    end
    if (lock && !was_locked) begin
      if (cycle - hunt_start > lock_time_max) begin
        lock_time_max = cycle - hunt_start;
      end
      if ((expected_slips >= 0) && (slips != expected_slips)) begin
        fail($sformatf("locked after %0d slips, expected %0d", slips, expected_slips));
      end
      hunt_slips = slips;
      slips      = 0;
    end
    was_locked = lock;
  endtask

  task automatic step();
    @(negedge core_clk);
    cycle = cycle + 1;
    sample_outputs();
    drive_word();
  endtask

  // With feed set the stream runs on through the reset and is lost there.
  task automatic apply_reset(input int cycles, input bit feed);
    rst_n = 1'b0;
    repeat (cycles) begin
      @(negedge core_clk);
      cycle = cycle + 1;
      if ((xc_count !== 4'd0) || (lock !== 1'b0) || (ev_lock_loss !== 1'b0)) begin
        fail("outputs active in reset");
      end
      if (feed) begin
        drive_word();
      end else begin
        pld_bytes = '0;
      end
    end
    rst_n        = 1'b1;
    count_goods  = 1'b0;
    check_state  = WAITING;
    align_buffer.delete();
    hunt_start   = cycle;
    was_locked   = 1'b0;
    slips        = 0;
  endtask

  task automatic wait_lock(input int bound, input int needed_slips, input string what);
    longint start;

    start          = hunt_start;
    expected_slips = needed_slips;
    while (!lock) begin
      step();
      if (cycle - start > bound) begin
        fail($sformatf("%s: no lock within %0d cycles", what, bound));
        return;
      end
    end
    $display("%s: locked after %0d cycles and %0d slips (bound %0d)", what, cycle - start, hunt_slips, bound);
  endtask

  // tests
  task automatic test_idle();
    int offsets [$];

    offsets = '{58, 59, 62, 64, 66, 128, 192, 0, 1, 5, 67, 130, 196, 256};
    repeat (3) begin
      offsets.push_back($urandom_range(256, 0));
    end
    hold_mode = 1'b1;
    mode      = (BLOCK_LANES == 1) ? BURST : FAST;
    foreach (offsets[i]) begin
      longint checked_before;

      reset_stream(1'b1, offsets[i]);
      apply_reset(4, 1'b0);
      wait_lock(IDLE_BOUND, offsets[i], $sformatf("idle stream from offset %0d", offsets[i]));
      checked_before = blocks_checked;
      repeat (300) begin
        step();
      end
      if (!lock || (losses != 0)) begin
        fail($sformatf("idle stream from offset %0d lost lock", offsets[i]));
      end
      if (blocks_checked - checked_before < 300) begin
        fail($sformatf("idle stream from offset %0d passed too few blocks", offsets[i]));
      end
    end

    // One bit late, a packet of zero data reads as a bad candidate of illegal
    // control blocks. The first candidate at the true offset is then a data
    // block after it, which only a fresh start lets through.
    packet_longest = 40;
    zero_data      = 1'b1;
    repeat (3) begin
      reset_stream(1'b0, 1);
      apply_reset(4, 1'b0);
      wait_lock(TRAFFIC_BOUND, 1, "zero-data packets from offset 1");
    end
    zero_data = 1'b0;
    packet_longest = 24;
  endtask

  task automatic test_traffic();
    int     start_offset;
    longint burst_blocks;

    start_offset = $urandom_range(256, 0);
    hold_mode    = 1'b0;
    reset_stream(1'b0, start_offset);
    apply_reset(4, 1'b0);
    wait_lock(TRAFFIC_BOUND, start_offset, $sformatf("traffic from offset %0d", start_offset));

    // windows after the first lock: data runs at the limit and one over it,
    // 15 bad, 15 + 15 across a window edge, then 16 bad which must drop the
    // lock. A group that can't take a fault passes it to the next one, and the
    // window model judges what was really sent.
    while (segment < 1) begin
      step();
    end
    long_length[segment_group + 100] = RUN_LIMIT;
    long_length[segment_group + 520] = RUN_LIMIT + 1;
    for (int i = 0; i < 15; i++) begin
      corrupt_count[segment_group + 1100 + 60 * i] = 1;
      corrupt_count[segment_group + 3000 + 5 * i]  = 1;
      corrupt_count[segment_group + 3072 + 5 * i]  = 1;
    end
    for (int i = 0; i < 16; i++) begin
      corrupt_count[segment_group + 4196 + 10 * i] = 1;
    end
    while ((losses < 1) && (cycle < 40000)) begin
      step();
    end
    if (losses != 1) begin
      fail("16 bad candidates in a window did not drop the lock");
    end
    $display("lock dropped at candidate %0d of its segment", loss_group - segment_group);
    wait_lock(TRAFFIC_BOUND, 0, "relock at the same offset");

    // full-bus burst over a run 10 blocks past the limit
    while (check_state != ALIGNED) begin
      step();
    end
    long_length[segment_group + 100] = RUN_LIMIT + 10;
    order_fault[segment_group + 20]  = NO_START;
    order_fault[segment_group + 40]  = NO_TERMINATE;
    order_fault[segment_group + 60]  = TWO_TERMINATES;
    hold_mode    = 1'b1;
    mode         = BURST;
    burst_blocks = 0;
    repeat (16) begin
      step();
    end
    for (int i = 0; i < 200; i++) begin
      step();
      burst_blocks = burst_blocks + xc_count;
    end
    $display("full-bus burst: %0.3f blocks per cycle", real'(burst_blocks) / 200.0);
    if (real'(burst_blocks) / 200.0 < 4.0 * BLOCK_LANES * 256.0 / 257.0 - 0.05) begin
      fail("full-bus burst below 512/257 candidates per cycle");
    end
    hold_mode = 1'b0;

    // one bit lost, then one bit added
    drop_group = group_bad.size() + 50;
    if (drop_group < segment_group + 700) begin
      drop_group = segment_group + 700;
    end
    while ((losses < 2) && (cycle < 60000)) begin
      step();
    end
    wait_lock(TRAFFIC_BOUND, 1, "relock after a lost bit");
    while (check_state != ALIGNED) begin
      step();
    end
    insert_group = group_bad.size() + 50;
    while ((losses < 3) && (cycle < 80000)) begin
      step();
    end
    wait_lock(TRAFFIC_BOUND, 256, "relock after an added bit");
    while (check_state != ALIGNED) begin
      step();
    end

    // reset in mid-traffic
    repeat (100) begin
      step();
    end
    drop_group   = -1;
    insert_group = -1;
    apply_reset(1, 1'b1);
    wait_lock(TRAFFIC_BOUND, -1, "relock after reset");
    repeat (1500) begin
      step();
    end

    if (losses != 3) begin
      fail($sformatf("%0d lock-loss events, expected 3", losses));
    end
    if (segment != 5) begin
      fail($sformatf("%0d locked segments, expected 5", segment));
    end
  endtask

  // Counters start at their declarations. Verilator lost later writes to
  // variables that this block had set before its first wait.
  initial begin
    string test;

    reset_stream(1'b1, 0);
    if (!$value$plusargs("test=%s", test)) begin
      test = "traffic";
    end
    if (test == "idle") begin
      test_idle();
    end else begin
      test_traffic();
    end
    $display("%0d cycles, %0d blocks checked, longest hunt %0d cycles", cycle, blocks_checked, lock_time_max);
    $display("slips %0d or more cycles apart, %0d of them exactly %0d apart", slip_gap_min, slip_gaps_exact, VERDICT_LATENCY + 1);
    if (slip_gap_min < VERDICT_LATENCY + 1) begin
      fail("two slips closer than L + 1 cycles");
    end
    if (slip_gaps_exact == 0) begin
      fail("no two slips exactly L + 1 cycles apart");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(64'd200000 * 678);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
