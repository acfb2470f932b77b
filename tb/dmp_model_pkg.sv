// Reference model of the demapper's block stream: 66b blocks, 257b transcoding, ECC, block lock
package dmp_model_pkg;

  typedef logic [65:0]  block66_t;
  typedef logic [256:0] block257_t;

  typedef enum {KIND_DATA, KIND_START, KIND_TERM, KIND_IDLE, KIND_ERROR, KIND_OS, KIND_ILLEGAL} block_kind_t;

  typedef enum {VERDICT_GOOD, VERDICT_BAD, VERDICT_NEUTRAL} verdict_t;

  typedef enum {TRAFFIC_MIXED, TRAFFIC_IDLE, TRAFFIC_BACK_TO_BACK, TRAFFIC_REMOTE_FAULT} traffic_mode_t;

  localparam logic [1:0] HEADER_DATA    = 2'b10;
  localparam logic [1:0] HEADER_CONTROL = 2'b01;

  localparam logic [7:0] TYPE_IDLE  = 8'h1E;
  localparam logic [7:0] TYPE_START = 8'h78;
  localparam logic [7:0] TYPE_OS    = 8'h4B;

  localparam logic [6:0] CHAR_IDLE  = 7'h00;
  localparam logic [6:0] CHAR_ERROR = 7'h1E;

  localparam int MAX_DATA_RUN  = 1600;
  localparam int LOCK_GOOD     = 64;
  localparam int LOSS_BAD      = 16;
  localparam int LOSS_WINDOW   = 1024;

  // Block types

  function automatic logic [7:0] term_type(int bytes);
    case (bytes)
      0: return 8'h87;
      1: return 8'h99;
      2: return 8'hAA;
      3: return 8'hB4;
      4: return 8'hCC;
      5: return 8'hD2;
      6: return 8'hE1;
      default: return 8'hFF;
    endcase
  endfunction

  // Data bytes ahead of the terminate, or -1 for any other type
  function automatic int term_bytes(logic [7:0] block_type);
    for (int k = 0; k < 8; k++)
      if (term_type(k) == block_type)
        return k;
    return -1;
  endfunction

  // Full type byte from the low nibble (type bits 3 to 0) kept by the transcoder, or 0 for a
  // nibble that no 400GE block type has
  function automatic logic [7:0] type_from_nibble(logic [3:0] nibble);
    case (nibble)
      4'hE: return TYPE_IDLE;
      4'h8: return TYPE_START;
      4'hB: return TYPE_OS;
      4'h7: return 8'h87;
      4'h9: return 8'h99;
      4'hA: return 8'hAA;
      4'h4: return 8'hB4;
      4'hC: return 8'hCC;
      4'h2: return 8'hD2;
      4'h1: return 8'hE1;
      4'hF: return 8'hFF;
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic [6:0] control_char(block66_t b, int index);
    return b[10 + 7 * index +: 7];
  endfunction

  function automatic block_kind_t block_kind(block66_t b);
    logic [7:0] block_type;
    int bytes;
    bit any_error;

    if (b[1:0] == HEADER_DATA)
      return KIND_DATA;
    if (b[1:0] != HEADER_CONTROL)
      return KIND_ILLEGAL;

    block_type = b[9:2];
    if (block_type == TYPE_START)
      return KIND_START;
    if (block_type == TYPE_OS)
      return KIND_OS;

    if (block_type == TYPE_IDLE) begin
      any_error = 0;
      for (int i = 0; i < 8; i++) begin
        if (control_char(b, i) == CHAR_ERROR)
          any_error = 1;
        else if (control_char(b, i) != CHAR_IDLE)
          return KIND_ILLEGAL;
      end
      return any_error ? KIND_ERROR : KIND_IDLE;
    end

    // Only the control characters after the terminate are checked, not the pad bits
    bytes = term_bytes(block_type);
    if (bytes < 0)
      return KIND_ILLEGAL;
    for (int i = bytes + 1; i < 8; i++)
      if (control_char(b, i) != CHAR_IDLE)
        return KIND_ILLEGAL;
    return KIND_TERM;
  endfunction

  // Block builders

  function automatic block66_t make_data(logic [63:0] data);
    return {data, HEADER_DATA};
  endfunction

  function automatic block66_t make_control(logic [7:0] block_type, logic [55:0] body);
    return {body, block_type, HEADER_CONTROL};
  endfunction

  function automatic block66_t make_idle();
    return make_control(TYPE_IDLE, 56'h0);
  endfunction

  function automatic block66_t make_error();
    logic [55:0] body;
    for (int i = 0; i < 8; i++)
      body[7 * i +: 7] = CHAR_ERROR;
    return make_control(TYPE_IDLE, body);
  endfunction

  function automatic block66_t make_start(logic [55:0] data);
    return make_control(TYPE_START, data);
  endfunction

  function automatic block66_t make_term(int bytes, logic [55:0] data);
    logic [55:0] body;
    body = '0;
    for (int i = 0; i < bytes && i < 7; i++)
      body[8 * i +: 8] = data[8 * i +: 8];
    return make_control(term_type(bytes), body);
  endfunction

  // O code 0 (sequence ordered set), D1 in data[7:0]
  function automatic block66_t make_os(logic [23:0] data);
    return make_control(TYPE_OS, {32'h0, data});
  endfunction

  function automatic block66_t make_local_fault();
    return make_os(24'h01_00_00);
  endfunction

  function automatic block66_t make_remote_fault();
    return make_os(24'h02_00_00);
  endfunction

  function automatic bit is_local_fault(block66_t b);
    return b == make_local_fault();
  endfunction

  function automatic string kind_name(block_kind_t kind);
    case (kind)
      KIND_DATA:  return "data";
      KIND_START: return "start";
      KIND_TERM:  return "terminate";
      KIND_IDLE:  return "idle";
      KIND_ERROR: return "error";
      KIND_OS:    return "ordered set";
      default:    return "illegal";
    endcase
  endfunction

  function automatic string block_text(block66_t b);
    return $sformatf("%s %017h", kind_name(block_kind(b)), b);
  endfunction

  // 256b/257b transcoding (IEEE 802.3, clause 91.5.2.5)
  //
  // With header 0 the flags sit at bits 4 to 1 and the blocks follow from bit 5 in order.
  // The first control block gives up type bits 7 to 4, so it takes 60 bits: its low type
  // nibble, then its 56 other payload bits. Data blocks ahead of it keep their place.

  function automatic block257_t encode_257(block66_t b0, block66_t b1, block66_t b2, block66_t b3);
    block66_t blocks [4];
    block257_t x;
    int position;
    int first_control;

    blocks = '{b0, b1, b2, b3};
    x = '0;

    first_control = -1;
    for (int j = 3; j >= 0; j--)
      if (blocks[j][1:0] != HEADER_DATA)
        first_control = j;

    if (first_control < 0) begin
      x[0] = 1'b1;
      for (int j = 0; j < 4; j++)
        x[1 + 64 * j +: 64] = blocks[j][65:2];
      return x;
    end

    x[0] = 1'b0;
    for (int j = 0; j < 4; j++)
      x[1 + j] = (blocks[j][1:0] == HEADER_DATA);

    position = 5;
    for (int j = 0; j < 4; j++) begin
      if (j == first_control) begin
        x[position +: 4] = blocks[j][5:2];
        x[position + 4 +: 56] = blocks[j][65:10];
        position += 60;
      end else begin
        x[position +: 64] = blocks[j][65:2];
        position += 64;
      end
    end
    return x;
  endfunction

  // Bit position of the first control block's type nibble, or -1 when the flags name none
  function automatic int nibble_position(block257_t x);
    for (int j = 0; j < 4; j++)
      if (!x[1 + j])
        return 5 + 64 * j;
    return -1;
  endfunction

  // ok is 0 where the block cannot be reversed (header 0 with four data flags, or a type
  // nibble that no 400GE type has). The four blocks are then error blocks.
  function automatic void decode_257(block257_t x, output block66_t b0, output block66_t b1,
                                     output block66_t b2, output block66_t b3, output bit ok);
    block66_t blocks [4];
    logic [7:0] first_type;
    block257_t shifted;
    int position;
    bit seen_control;

    ok = 1;
    if (x[0]) begin
      for (int j = 0; j < 4; j++)
        blocks[j] = {x[1 + 64 * j +: 64], HEADER_DATA};
    end else begin
      position = nibble_position(x);
      shifted = x >> ((position < 0) ? 0 : position);
      first_type = type_from_nibble(shifted[3:0]);
      if (position < 0 || first_type == 8'h00) begin
        ok = 0;
        for (int j = 0; j < 4; j++)
          blocks[j] = make_error();
      end else begin
        position = 5;
        seen_control = 0;
        for (int j = 0; j < 4; j++) begin
          shifted = x >> position;
          if (x[1 + j]) begin
            blocks[j] = {shifted[63:0], HEADER_DATA};
            position += 64;
          end else if (!seen_control) begin
            blocks[j] = {shifted[59:4], first_type, HEADER_CONTROL};
            position += 60;
            seen_control = 1;
          end else begin
            blocks[j] = {shifted[63:0], HEADER_CONTROL};
            position += 64;
          end
        end
      end
    end

    b0 = blocks[0];
    b1 = blocks[1];
    b2 = blocks[2];
    b3 = blocks[3];
  endfunction

  // SEC-DED (141,132)

  function automatic bit is_power_of_two(int p);
    return p > 0 && (p & (p - 1)) == 0;
  endfunction

  // XOR of the codeword positions of the set data bits, that is check bits c7..c0
  function automatic logic [7:0] ecc_checks(logic [131:0] data);
    logic [7:0] checks;
    int index;
    checks = '0;
    index = 0;
    for (int p = 1; p <= 140; p++) begin
      if (!is_power_of_two(p)) begin
        if (data[index])
          checks ^= p[7:0];
        index++;
      end
    end
    return checks;
  endfunction

  // Data bit held at codeword position p, or -1 for a check bit position
  function automatic int ecc_data_index(int p);
    int powers;
    if (p < 1 || p > 140 || is_power_of_two(p))
      return -1;
    powers = 0;
    for (int q = 1; q <= p; q = q * 2)
      powers++;
    return p - powers - 1;
  endfunction

  function automatic logic [140:0] ecc_encode(logic [131:0] data);
    logic [7:0] checks;
    checks = ecc_checks(data);
    return {(^data) ^ (^checks), checks, data};
  endfunction

  function automatic void ecc_decode(logic [140:0] code, output logic [131:0] data,
                                     output bit sec, output bit ded);
    logic [7:0] syndrome;
    bit overall;
    int index;

    data = code[131:0];
    syndrome = ecc_checks(code[131:0]) ^ code[139:132];
    overall = ^code;
    sec = 0;
    ded = 0;

    if (overall) begin
      if (syndrome > 140) begin
        ded = 1;
      end else begin
        sec = 1;
        index = ecc_data_index(int'(syndrome));
        if (index >= 0)
          data[index] = ~data[index];
      end
    end else if (syndrome != 0) begin
      ded = 1;
    end
  endfunction

  // Upper bound on the candidates from the start of a hunt to lock, for a stream that
  // repeats one 257b block (pattern) and a hunt that starts start bits after a boundary.
  // Each slip moves the cut one bit earlier, so the hunt passes offsets start down to 1, and
  // each costs the bad candidate and the depth discarded ones. Where the pattern has a one the
  // stream decodes as data only, and only the data-run rule rejects that offset, after 401
  // candidates. Lock takes 64 good candidates, and the first candidate after a slip has no
  // predecessor for the order rules, so the true offset may need one more.
  function automatic int lock_bound(int depth, block257_t pattern, int start);
    int slips;
    int aliased;
    slips = start % 257;
    aliased = 0;
    for (int r = slips; r > 0; r--)
      if (pattern[r])
        aliased++;
    return slips * (depth + 1) + aliased * (MAX_DATA_RUN / 4) + LOCK_GOOD + ((slips > 0) ? 1 : 0);
  endfunction

  // Seeded generator, the same sequence in every simulator
  class dmp_random;
    local int unsigned state;

    function new(int unsigned seed = 1);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction

    function logic [63:0] word64();
      return {next(), next()};
    endfunction
  endclass

  // Legal 66b stream
  class dmp_traffic;
    traffic_mode_t mode;
    int min_length     = 64;
    int max_length     = 1518;
    int fixed_length   = 0;
    int min_gap_bytes  = 12;
    int extra_gap_bytes = 40;
    int os_percent     = 3;
    int abort_percent  = 0;
    int cut_percent    = 0;

    // Idles behind a frame cut short: 0 draws one or two, else that many. cut_shift adds that
    // many idles once, behind the next frame cut short.
    int cut_idles      = 0;
    int cut_shift      = 0;

    // D1 to D3 of the ordered sets in the gaps, Remote Fault unless a test sets it
    logic [23:0] os_data = 24'h02_00_00;

    int packets_started;
    int blocks_made;

    local dmp_random random;
    local block66_t queue [$];

    function new(int unsigned seed = 1, traffic_mode_t mode = TRAFFIC_MIXED);
      this.mode = mode;
      random = new(seed);
    endfunction

    function block66_t next_block();
      if (queue.size() == 0)
        refill();
      blocks_made++;
      return queue.pop_front();
    endfunction

    local function void refill();
      case (mode)
        TRAFFIC_IDLE:         queue.push_back(make_idle());
        TRAFFIC_REMOTE_FAULT: queue.push_back(make_remote_fault());
        default:              add_packet();
      endcase
    endfunction

    // The packet number rides in the preamble so that every start block is unique and a
    // checker can find a packet again after blocks were lost.
    local function void add_packet();
      int length;
      int tail;
      int gap;
      int gap_blocks;
      int os_blocks;
      block66_t os_block;
      logic [63:0] tail_data;

      length = (fixed_length > 0) ? fixed_length : random.range(min_length, max_length);
      queue.push_back(make_start({8'hD5, 8'h55, packets_started[31:0], 8'h55}));
      packets_started++;

      for (int i = 0; i < length / 8; i++)
        queue.push_back(make_data(random.word64()));

      // A frame cut short stops after its full data blocks and has no terminate. One or two
      // idles follow, so the first of them is all that separates it from the next start.
      if (cut_percent > 0 && random.chance(cut_percent)) begin
        gap_blocks = random.range(1, 2);
        if (cut_idles > 0)
          gap_blocks = cut_idles;
        gap_blocks += cut_shift;
        cut_shift = 0;
        for (int i = 0; i < gap_blocks; i++)
          queue.push_back(make_idle());
        return;
      end

      tail = length % 8;
      tail_data = random.word64();
      // an aborted packet ends in an error block in place of its terminate
      if (abort_percent > 0 && random.chance(abort_percent))
        queue.push_back(make_error());
      else
        queue.push_back(make_term(tail, tail_data[55:0]));

      // Inter-packet gap in bytes, counting the terminate and the idles after it
      gap = min_gap_bytes;
      if (mode == TRAFFIC_MIXED)
        gap += random.range(0, extra_gap_bytes);
      gap_blocks = (gap > 8 - tail) ? (gap - (8 - tail) + 7) / 8 : 0;

      os_blocks = 0;
      if (mode == TRAFFIC_MIXED && random.chance(os_percent))
        os_blocks = random.range(1, 2);
      os_block = make_os(os_data);
      for (int i = 0; i < os_blocks; i++)
        queue.push_back(os_block);
      for (int i = os_blocks; i < gap_blocks; i++)
        queue.push_back(make_idle());
    endfunction
  endclass

  // Checks the client stream against the stimulus, allowing what rate adaptation may do
  class dmp_stream_checker;
    string name;
    int max_printed = 8;

    int blocks_received;
    int packets_received;
    int os_received;
    int mismatches;
    int idles_inserted;
    int idles_deleted;
    int os_inserted;
    int os_deleted;
    int faults_received;
    int cuts;
    int replaced;
    int orphans;
    int skipped;

    local block66_t queue [$];
    local int faults_queued;

    // The block before the head of the queue. An ordered set may be deleted only as a copy
    // of the block right before it in the stimulus, not of one before an idle.
    local block66_t previous_sent;
    local block66_t previous_received;
    local bit in_packet;
    local bit resync;
    local bit resync_after_error;
    local bit resync_on_ordered_set;
    local bit fault_allowed;
    local bit cut_allowed;
    local bit replace_allowed;
    local int replace_pending;

    // Blocks before the first start are lost in the hunt, so we begin out of step
    function new(string name = "stream");
      this.name = name;
      resync = 1;
      previous_sent = make_idle();
      previous_received = make_idle();
    endfunction

    function void allow_fault(bit on);
      fault_allowed = on;
    endfunction

    function void allow_cut(bit on);
      cut_allowed = on;
    endfunction

    // Error blocks may stand for single blocks (both blocks of a codeword with a double error)
    function void allow_replace(bit on);
      replace_allowed = on;
    endfunction

    function int errors();
      return mismatches;
    endfunction

    function int packets();
      return packets_received;
    endfunction

    function int blocks();
      return blocks_received;
    endfunction

    function int pending();
      return queue.size();
    endfunction

    function bit in_step();
      return !resync;
    endfunction

    function void sent(block66_t b);
      queue.push_back(b);
      if (is_local_fault(b))
        faults_queued++;
    endfunction

    // Local Fault is counted in the queue, since a search for it on every fault block
    // received would scan the whole queue
    local function block66_t pop_head();
      block66_t b;
      b = queue.pop_front();
      if (is_local_fault(b))
        faults_queued--;
      previous_sent = b;
      return b;
    endfunction

    local function void mismatch(string text);
      mismatches++;
      if (mismatches <= max_printed)
        $display("MODEL: %s: mismatch %0d after %0d blocks: %s", name, mismatches, blocks_received, text);
    endfunction

    local function void take(block66_t b);
      block_kind_t kind;
      kind = block_kind(b);
      if (kind == KIND_START)
        resync_on_ordered_set = 0;
      in_packet = (kind == KIND_START || kind == KIND_DATA);
      if (kind == KIND_TERM)
        packets_received++;
      if (kind == KIND_OS)
        os_received++;
    endfunction

    local function int find(block66_t b);
      foreach (queue[i])
        if (queue[i] == b)
          return i;
      return -1;
    endfunction

    local function void drop(int count);
      for (int i = 0; i < count; i++)
        void'(pop_head());
      skipped += count;
    endfunction

    local function void drop_deleted(int count);
      for (int i = 0; i < count; i++)
        void'(pop_head());
    endfunction

    local function void enter_resync(bit after_error);
      resync = 1;
      resync_after_error = after_error;
      in_packet = 0;
      replace_pending = 0;
    endfunction

    // Blocks ahead of index that the stream may leave out: idles and repeated ordered sets
    local function int kept_before(int index);
      int count;
      count = 0;
      for (int i = 0; i < index; i++)
        if (!(block_kind(queue[i]) == KIND_IDLE
              || (block_kind(queue[i]) == KIND_OS && queue[i] == ((i == 0) ? previous_sent : queue[i - 1]))))
          count++;
      return count;
    endfunction

    function void received(block66_t b);
      received_block(b);
      previous_received = b;
    endfunction

    local function void received_block(block66_t b);
      block_kind_t kind;
      block_kind_t head_kind;
      int repeats;

      blocks_received++;
      if ($isunknown(b)) begin
        mismatch($sformatf("unknown bits in %017h", b));
        enter_resync(1);
        return;
      end

      kind = block_kind(b);
      if (resync) begin
        received_out_of_step(b);
        return;
      end

      // An idle sent after deleted copies of an ordered set is that idle
      if (kind == KIND_IDLE) begin
        repeats = 0;
        while (repeats < queue.size() && block_kind(queue[repeats]) == KIND_OS && queue[repeats] == previous_sent)
          repeats++;
        if (repeats < queue.size() && block_kind(queue[repeats]) == KIND_IDLE) begin
          os_deleted += repeats;
          drop_deleted(repeats);
          void'(pop_head());
          in_packet = 0;
        end else if (!in_packet && block_kind(previous_received) == KIND_OS && !resync_on_ordered_set) begin
          mismatch($sformatf("idle inserted after %s, which should have been repeated", block_text(previous_received)));
          enter_resync(1);
        end else if (!in_packet) begin
          idles_inserted++;
        end else begin
          mismatch($sformatf("idle inside a packet, expected %s", expected_text()));
          enter_resync(1);
        end
        return;
      end

      // The error blocks since the last stream block stand for as many blocks of the stimulus.
      // The read side may insert idles right behind the first of them (an error block ends a
      // packet), and idles taken from the queue on the way may have been among the blocks they
      // replaced, so they are matched when the stream goes on: the blocks skipped up to this one
      // may hold no more blocks that cannot be deleted than there were error blocks.
      if (replace_pending > 0 && kind != KIND_ERROR) begin
        int index;
        index = find(b);
        if (index >= 0 && kept_before(index) <= replace_pending) begin
          drop_deleted(index);
          take(pop_head());
          replace_pending = 0;
          return;
        end
        replace_pending = 0;
      end

      if (queue.size() > 0 && queue[0] == b) begin
        take(pop_head());
        return;
      end

      // Between packets the read side repeats the ordered set just passed in place of idles
      if (kind == KIND_OS && !in_packet && b == previous_received) begin
        os_inserted++;
        return;
      end

      // The read side takes an error block as the end of a packet, so idles may follow it
      if (kind == KIND_ERROR && replace_allowed && queue.size() > 0) begin
        replaced++;
        replace_pending++;
        in_packet = 0;
        return;
      end

      // Deletions between packets
      while (queue.size() > 0 && queue[0] != b) begin
        head_kind = block_kind(queue[0]);
        if (head_kind == KIND_IDLE) begin
          idles_deleted++;
          void'(pop_head());
        end else if (head_kind == KIND_OS && queue[0] == previous_sent) begin
          os_deleted++;
          void'(pop_head());
        end else begin
          break;
        end
      end

      if (queue.size() > 0 && queue[0] == b) begin
        take(pop_head());
        return;
      end

      if (kind == KIND_ERROR && cut_allowed) begin
        cuts++;
        enter_resync(0);
        return;
      end

      if (is_local_fault(b) && fault_allowed) begin
        faults_received++;
        enter_resync(0);
        return;
      end

      if (fault_allowed || cut_allowed) begin
        enter_resync(0);
        received_out_of_step(b);
        return;
      end

      mismatch($sformatf("received %s, expected %s", block_text(b), expected_text()));
      enter_resync(1);
      received_out_of_step(b);
    endfunction

    local function string expected_text();
      if (queue.size() == 0)
        return "nothing (no block sent)";
      return block_text(queue[0]);
    endfunction

    // Out of step we wait for a start block or an ordered set that the stimulus sent and
    // continue from the first one in the queue. An ordered set can be the wrong copy of a
    // repeated one, but the blocks between two copies can only be idles or more copies
    // unless a packet was lost, and a lost packet shows up as a mismatch in step. Until the
    // next start an idle after an ordered set is taken as inserted, since the copy we found
    // may be an earlier one than the client got.
    local function void received_out_of_step(block66_t b);
      block_kind_t kind;
      int index;

      kind = block_kind(b);
      case (kind)
        KIND_IDLE: begin
          in_packet = 0;
        end

        KIND_START: begin
          index = find(b);
          if (index < 0) begin
            if (!resync_after_error)
              mismatch($sformatf("start block that was never sent: %s", block_text(b)));
            return;
          end
          drop(index);
          take(pop_head());
          resync = 0;
          resync_after_error = 0;
        end

        KIND_OS: begin
          if (is_local_fault(b) && faults_queued == 0) begin
            faults_received++;
            if (!fault_allowed && !resync_after_error)
              mismatch("Local Fault while no fault was allowed");
            return;
          end
          index = find(b);
          if (index < 0) begin
            if (!resync_after_error)
              mismatch($sformatf("ordered set that was never sent: %s", block_text(b)));
            return;
          end
          drop(index);
          take(pop_head());
          resync = 0;
          resync_after_error = 0;
          resync_on_ordered_set = 1;
        end

        KIND_ERROR: begin
          in_packet = 0;
          if (!(fault_allowed || cut_allowed || replace_allowed) && !resync_after_error)
            mismatch("error block while no cut was allowed");
        end

        KIND_DATA, KIND_TERM: begin
          orphans++;
        end

        default: begin
          if (!resync_after_error)
            mismatch($sformatf("illegal block %017h", b));
        end
      endcase
    endfunction

    function void report();
      $display("MODEL: %s: %0d blocks, %0d packets, %0d mismatches, %0d idles inserted, %0d deleted, %0d ordered sets inserted, %0d deleted, %0d Local Fault, %0d cuts, %0d replaced, %0d skipped, %0d pending",
               name, blocks_received, packets_received, mismatches, idles_inserted, idles_deleted,
               os_inserted, os_deleted, faults_received, cuts, replaced, skipped, queue.size());
    endfunction
  endclass

  // Payload words from a 66b stream, 257b blocks taken LSB first
  class dmp_payload;
    local dmp_traffic traffic;
    local dmp_stream_checker scoreboard;
    local dmp_random random;

    local logic [1023:0] pending;
    local int pending_bits;
    local longint bits_made;
    local longint bits_out;
    local block66_t flight_blocks [$];
    local longint flight_end [$];
    local int sent_count;
    local logic [511:0] flip_mask;

    // The first offset bits are random junk ahead of the first 257b block
    function new(dmp_traffic traffic, int offset = 0, int unsigned seed = 1);
      this.traffic = traffic;
      random = new(seed);
      pending = '0;
      pending_bits = 0;
      bits_made = 0;
      bits_out = 0;
      flip_mask = '0;
      add_junk(offset);
    endfunction

    function void attach(dmp_stream_checker scoreboard);
      this.scoreboard = scoreboard;
    endfunction

    // Junk bits after the 257b block being cut, so the block boundary moves by count bits
    function void add_junk(int count);
      logic [1023:0] bits;
      for (int i = 0; i < count; i += 32) begin
        bits = '0;
        bits[31:0] = random.next();
        if (count - i < 32)
          bits[31:0] &= (32'h1 << (count - i)) - 1;
        pending |= bits << pending_bits;
        pending_bits += (count - i < 32) ? count - i : 32;
      end
      bits_made += longint'(count);
    endfunction

    // Bits set here are inverted in the next word
    function void flip_next_word(logic [511:0] mask);
      flip_mask = mask;
    endfunction

    function int blocks_sent();
      return sent_count;
    endfunction

    function block257_t next_257();
      block66_t blocks [4];
      for (int j = 0; j < 4; j++) begin
        blocks[j] = traffic.next_block();
        flight_blocks.push_back(blocks[j]);
      end
      bits_made += 257;
      flight_end.push_back(bits_made);
      return encode_257(blocks[0], blocks[1], blocks[2], blocks[3]);
    endfunction

    function void next_word(int bytes, output logic [511:0] data);
      logic [1023:0] block_bits;
      logic [1023:0] mask;
      int need;

      need = 8 * bytes;
      while (pending_bits < need) begin
        block_bits = '0;
        block_bits[256:0] = next_257();
        pending |= block_bits << pending_bits;
        pending_bits += 257;
      end

      mask = {1024{1'b1}} >> (1024 - need);
      data = pending[511:0] & mask[511:0];
      data ^= flip_mask & mask[511:0];
      flip_mask = '0;
      pending >>= need;
      pending_bits -= need;
      bits_out += longint'(need);

      while (flight_end.size() > 0 && flight_end[0] <= bits_out) begin
        void'(flight_end.pop_front());
        for (int j = 0; j < 4; j++) begin
          if (scoreboard != null)
            scoreboard.sent(flight_blocks[0]);
          void'(flight_blocks.pop_front());
          sent_count++;
        end
      end
    endfunction
  endclass

  // Block lock, one verdict per 257b candidate. A slip moves the cut one bit earlier and the
  // next L verdicts are discarded, since they stand for candidates still in flight. The 66b
  // order state restarts with the first candidate judged after the slip, which has no
  // predecessor.
  class dmp_lock_model #(int L = 4);
    bit rule_start_order = 1;
    bit rule_data_run    = 1;
    bit rule_neutral     = 1;

    int candidates;
    int lock_count;
    int loss_count;
    int lock_candidate;
    int good_verdicts;
    int bad_verdicts;
    int neutral_verdicts;
    verdict_t last_verdict;

    // Candidates judged at an offset before its bad verdict, the longest over the offsets
    // left by a slip, and how many of those were neutral
    int longest_stay;
    int longest_stay_neutral;

    // Candidates judged at the offset where lock was last declared, up to the 64th good one
    int lock_stay;

    local bit is_locked;
    local bit slipped_now;
    local int slips;
    local int good_count;
    local int discard;
    local bit fresh;
    local int stay;
    local int stay_neutral;
    local int window_count;
    local int window_bad;

    local bit history_valid;
    local block_kind_t last_kind;
    local int data_run;

    local logic [1023:0] residue;
    local int residue_bits;

    function new();
      residue = '0;
      last_verdict = VERDICT_NEUTRAL;
    endfunction

    function bit locked();
      return is_locked;
    endfunction

    // Bit position of the candidates in the stream given, modulo 257
    function int offset();
      return (257 - slips % 257) % 257;
    endfunction

    function int slip_count();
      return slips;
    endfunction

    // The candidate just given caused a slip, so the next one starts one bit earlier
    function bit slipped();
      return slipped_now;
    endfunction

    local function bit order_bad(block_kind_t kind);
      if (!history_valid)
        return 0;
      if (kind == KIND_DATA && !(last_kind inside {KIND_START, KIND_DATA}))
        return 1;
      if (last_kind == KIND_TERM && !(kind inside {KIND_START, KIND_IDLE, KIND_ERROR, KIND_OS}))
        return 1;
      if (rule_start_order && kind == KIND_START && !(last_kind inside {KIND_TERM, KIND_IDLE, KIND_ERROR, KIND_OS}))
        return 1;
      return 0;
    endfunction

    function verdict_t judge(block257_t x);
      block66_t blocks [4];
      block_kind_t kind;
      bit ok;
      bit bad;

      decode_257(x, blocks[0], blocks[1], blocks[2], blocks[3], ok);
      bad = !ok;
      if (!ok) begin
        history_valid = 0;
        data_run = 0;
      end else begin
        for (int j = 0; j < 4; j++) begin
          kind = block_kind(blocks[j]);
          if (kind == KIND_ILLEGAL) begin
            bad = 1;
            history_valid = 0;
            data_run = 0;
            continue;
          end
          if (order_bad(kind))
            bad = 1;
          if (kind == KIND_DATA) begin
            data_run++;
            if (rule_data_run && data_run > MAX_DATA_RUN)
              bad = 1;
          end else begin
            data_run = 0;
          end
          last_kind = kind;
          history_valid = 1;
        end
      end

      if (bad)
        return VERDICT_BAD;
      if (x[0] && rule_neutral)
        return VERDICT_NEUTRAL;
      return VERDICT_GOOD;
    endfunction

    function void put_candidate(block257_t x);
      verdict_t verdict;

      candidates++;
      slipped_now = 0;
      if (discard == 0 && fresh) begin
        history_valid = 0;
        data_run = 0;
        fresh = 0;
      end
      verdict = judge(x);
      last_verdict = verdict;

      if (discard > 0) begin
        discard--;
        return;
      end

      case (verdict)
        VERDICT_GOOD:    good_verdicts++;
        VERDICT_BAD:     bad_verdicts++;
        default:         neutral_verdicts++;
      endcase

      if (!is_locked) begin
        stay++;
        if (verdict == VERDICT_NEUTRAL)
          stay_neutral++;
        if (verdict == VERDICT_GOOD) begin
          good_count++;
          if (good_count == LOCK_GOOD) begin
            is_locked = 1;
            lock_count++;
            lock_candidate = candidates;
            lock_stay = stay;
            window_count = 0;
            window_bad = 0;
          end
        end else if (verdict == VERDICT_BAD) begin
          if (stay - 1 > longest_stay) begin
            longest_stay = stay - 1;
            longest_stay_neutral = stay_neutral;
          end
          good_count = 0;
          slips++;
          slipped_now = 1;
          discard = L;
          fresh = 1;
          stay = 0;
          stay_neutral = 0;
        end
      end else begin
        window_count++;
        if (verdict == VERDICT_BAD)
          window_bad++;
        if (window_bad >= LOSS_BAD) begin
          is_locked = 0;
          loss_count++;
          good_count = 0;
          stay = 0;
          stay_neutral = 0;
        end
        if (window_bad >= LOSS_BAD || window_count == LOSS_WINDOW) begin
          window_count = 0;
          window_bad = 0;
        end
      end
    endfunction

    // Bit stream, LSB first, cut into candidates at the model's own offset. After a slip the
    // next candidate starts on the last bit of the one just cut.
    function void put_bits(logic [511:0] data, int count);
      logic [1023:0] bits;

      bits = '0;
      bits[511:0] = data;
      if (count < 512)
        bits &= ({1024{1'b1}} >> (1024 - count));
      residue |= bits << residue_bits;
      residue_bits += count;

      while (residue_bits >= 257) begin
        put_candidate(residue[256:0]);
        residue >>= slipped_now ? 256 : 257;
        residue_bits -= slipped_now ? 256 : 257;
      end
    endfunction
  endclass

endpackage
