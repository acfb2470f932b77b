// Unit bench of the write side (dmp_wr_pack and dmp_ecc_enc) against a model of the top's
// fill level. The written words are decoded and compared with the blocks sent. A model of
// the deletion credit says which blocks must go, and drops follow the overflow rules.
`timescale 1ps/1ps

module pack_tb;
  import dmp_pkg::*;
  import port_bench_pkg::*;

  localparam int HALF = 339;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #HALF clk = !clk;

  logic                 wr_flush = 1'b0;
  logic [3:0]           xc_count = '0;
  logic [CLI_BITS-1:0]  xc_blocks = '0;
  logic                 xc_locked = 1'b0;
  logic [6:0]           wr_fill;
  logic [6:0]           fill_high = 7'd16;
  logic                 word_valid;
  logic [CLI_BITS-1:0]  word_blocks;
  logic [5:0]           word_address;
  logic [6:0]           word_pointer;
  logic                 ev_overflow;
  logic                 ev_idle_deleted;
  logic                 wr_en;
  logic [5:0]           wr_addr;
  logic [WORD_BITS-1:0] wr_data;
  logic [6:0]           wr_ptr;
  logic                 late_stop;
  logic [6:0]           late_pointer;

  dmp_wr_pack u_pack (
    .core_clk        (clk),
    .core_rst_n      (rst_n),
    .scan_en         (1'b0),
    .wr_flush        (wr_flush),
    .xc_count        (xc_count),
    .xc_blocks       (xc_blocks),
    .xc_locked       (xc_locked),
    .wr_fill         (wr_fill),
    .cfg_fill_high   (fill_high),
    .late_stop       (late_stop),
    .late_pointer    (late_pointer),
    .word_valid      (word_valid),
    .word_blocks     (word_blocks),
    .word_address    (word_address),
    .word_pointer    (word_pointer),
    .ev_overflow     (ev_overflow),
    .ev_idle_deleted (ev_idle_deleted)
  );

  dmp_ecc_enc u_enc (
    .core_clk             (clk),
    .core_rst_n           (rst_n),
    .scan_en              (1'b0),
    .wr_flush             (wr_flush),
    .word_valid           (word_valid),
    .word_blocks          (word_blocks),
    .word_address         (word_address),
    .word_pointer         (word_pointer),
    .cfg_inject_single    (1'b0),
    .cfg_inject_double    (1'b0),
    .cfg_inject_codewords (CODEWORDS'(1)),
    .wr_fill              (wr_fill),
    .late_stop            (late_stop),
    .late_pointer         (late_pointer),
    .wr_en                (wr_en),
    .wr_addr              (wr_addr),
    .wr_data              (wr_data),
    .wr_ptr               (wr_ptr)
  );

  // Top model: the read pointer reaches the write side through three registers (Gray
  // register and two synchronizer stages) and the fill is a register.

  logic [6:0] rd_ptr = '0;
  logic [6:0] rd_delay [3];
  int         reader_target = 0;
  bit         reader_on = 1'b1;
  int         occupancy;
  int         peak_occupancy = 0;

  always_ff @(posedge clk) begin
    if (!rst_n || wr_flush) begin
      rd_delay[0] <= '0;
      rd_delay[1] <= '0;
      rd_delay[2] <= '0;
      wr_fill     <= '0;
    end else begin
      rd_delay[0] <= rd_ptr;
      rd_delay[1] <= rd_delay[0];
      rd_delay[2] <= rd_delay[1];
      wr_fill     <= wr_ptr - rd_delay[2];
    end
  end

  // the reader takes one word per cycle while more than the target are stored
  always_ff @(posedge clk) begin
    if (!rst_n || wr_flush)
      rd_ptr <= '0;
    else if (reader_on && int'(7'(wr_ptr - rd_ptr)) > reader_target)
      rd_ptr <= rd_ptr + 7'd1;
  end

  int failures = 0;
  int words_written = 0;
  int blocks_sent = 0;
  int blocks_written = 0;
  int blocks_deleted = 0;
  int blocks_dropped = 0;
  int overflows = 0;
  int episodes = 0;
  int deleted_events = 0;
  int error_blocks_seen = 0;
  int cycle = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("pack_tb: FAIL at %0t (cycle %0d): %s", $time, cycle, text);
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // Deletion credit model
  // It follows the packer's credit cycle by cycle and marks the deletable blocks that the
  // credit removes, so the written stream must lack exactly those.
  int model_fill_seen    = 0;
  int model_window_count = 0;
  int model_window_low   = 127;
  int model_credit       = 0;
  int model_excess       = 0;
  int model_fill_high    = 0;
  int model_first [$];
  int model_input [$];
  bit deleted_ids [int];
  int credit_granted     = 0;
  int credit_spent       = 0;
  int burst_from         = -1;
  int burst_to           = -1;
  int burst_deleted      = 0;

  always @(posedge clk) begin
    int lowest;
    int excess;
    int usable;
    int spent;

    lowest = (model_fill_seen < model_window_low) ? model_fill_seen : model_window_low;
    excess = (lowest > model_fill_high) ? lowest - model_fill_high : 0;
    usable = (model_credit > CLI_BLOCKS) ? CLI_BLOCKS : model_credit;
    spent  = 0;
    foreach (model_first[i]) begin
      if (spent < usable) begin
        deleted_ids[model_first[i]] = 1'b1;
        spent++;
      end
    end
    credit_spent += spent;
    if (cycle == burst_from)
      credit_at_burst = model_credit;
    if (cycle >= burst_from && cycle <= burst_to)
      burst_deleted += spent;

    // the lowest fill of a window becomes credit one cycle after the window ends
    if (!rst_n || wr_flush) begin
      model_window_count = 0;
      model_window_low   = 127;
      model_credit       = 0;
      model_excess       = 0;
      model_first.delete();
    end else begin
      if (model_window_count == 0) begin
        model_credit    = model_excess * CLI_BLOCKS;
        credit_granted += model_credit;
      end else begin
        model_credit -= spent;
      end
      if (model_window_count == 255) begin
        model_window_low = 127;
        model_excess     = excess;
      end else begin
        model_window_low = lowest;
      end
      model_window_count = (model_window_count + 1) % 256;
      model_first = model_input;
    end
    model_input.delete();
    model_fill_seen = rst_n ? int'(wr_fill) : 0;
    model_fill_high = int'(fill_high);
  end

  // Blocks sent, with what the rules say about each
  typedef struct {
    block_t block;
    bit     deletable;
    int     sent_cycle;
    int     id;
  } sent_t;

  sent_t expected [$];
  bit    send_in_packet = 1'b0;
  bit    send_have_last = 1'b0;
  block_t send_last;

  function automatic void note_sent(block_t b);
    sent_t entry;
    entry.block      = b;
    entry.sent_cycle = cycle;
    entry.deletable  = !send_in_packet && (kind(b) == IDLE || (kind(b) == ORDERED_SET && send_have_last && send_last == b));
    entry.id         = blocks_sent;
    send_in_packet   = inside_after(b);
    send_have_last   = 1'b1;
    send_last        = b;
    expected.push_back(entry);
    if (entry.deletable)
      model_input.push_back(entry.id);
    blocks_sent++;
  endfunction

  function automatic void forget_context();
    send_in_packet = 1'b0;
    send_have_last = 1'b0;
  endfunction

  // Written stream checker
  // Each drop (overflow, lost lock, flush) comes with the first cycle whose blocks may
  // resume the stream. The written stream is cut at the first block that does not follow
  // from the blocks before that cycle, continues with an error block if the drop was an
  // overflow or the cut fell inside a packet, and then with the first start, idle or ordered
  // set sent from that cycle on.
  int queue_bounds [$];
  bit bound_overflow [$];
  bit written_in_packet = 1'b0;
  bit awaiting_resume = 1'b0;

  function automatic bit deleted(sent_t entry);
    return deleted_ids.exists(entry.id);
  endfunction

  function automatic bit take_in_step(block_t b);
    while (expected.size() > 0 && deleted(expected[0])) begin
      void'(expected.pop_front());
      blocks_deleted++;
    end
    if (expected.size() > 0 && expected[0].block == b) begin
      void'(expected.pop_front());
      written_in_packet = inside_after(b);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // A write seen in cycle W was decided in W - 4 from blocks sent up to W - 6, and an
  // overflow decided in cycle D drops the blocks sent in D - 2, so its bound is D - 1.
  // The first write with W >= B + 5 is therefore the first one after the cut, and it ends
  // every drop up to W - 5.
  function automatic int find_from(block_t b, int bound);
    foreach (expected[i])
      if (expected[i].sent_cycle >= bound && expected[i].block == b)
        return i;
    return -1;
  endfunction

  function automatic void resume(block_t b);
    int bound;
    int index;

    if (!resumes(b))
      fail($sformatf("stream resumed with a %s block", kind(b).name()));
    bound = queue_bounds.pop_front();
    void'(bound_overflow.pop_front());
    while (queue_bounds.size() > 0 && queue_bounds[0] <= cycle - 5) begin
      bound = queue_bounds.pop_front();
      void'(bound_overflow.pop_front());
    end
    index = find_from(b, bound);
    if (index < 0) begin
      fail("resumed with a block that was never sent");
      expected.delete();
      return;
    end
    for (int i = 0; i < index; i++) begin
      if (expected[0].sent_cycle >= bound && resumes(expected[0].block) && !deleted(expected[0]))
        fail($sformatf("stream resumed after a later block than the first start, idle or ordered set (bound %0d, skipped %s sent %0d, resumed at %0d)", bound, kind(expected[0].block).name(), expected[0].sent_cycle, expected[index - i].sent_cycle));
      void'(expected.pop_front());
      blocks_dropped++;
    end
    void'(expected.pop_front());
    written_in_packet = inside_after(b);
    awaiting_resume   = 1'b0;
  endfunction

  function automatic void take_written(block_t b);
    blocks_written++;

    if (awaiting_resume) begin
      resume(b);
      return;
    end

    if (queue_bounds.size() > 0 && cycle >= queue_bounds[0] + 5) begin
      if (written_in_packet || bound_overflow[0]) begin
        if (kind(b) != ERROR) begin
          fail(written_in_packet ? "drop inside a packet not closed with an error block"
                                 : "overflow drop outside a packet not closed with an error block");
          resume(b);
        end else begin
          error_blocks_seen++;
          awaiting_resume   = 1'b1;
          written_in_packet = inside_after(b);
        end
      end else begin
        resume(b);
      end
      return;
    end

    if (!take_in_step(b)) begin
      fail($sformatf("written %s block %h does not follow the stream", kind(b).name(), b));
      expected.delete();
    end
  endfunction

  // Overflow episodes
  // An episode runs from its first overflow to the write that ends the drop. It can hold
  // many overflows, because a drop that resumes while the buffer is still full overflows
  // again at its next word. An event seen in cycle E belongs to the overflow decided in
  // E - 1, and the next episode can open before the ending write reaches the port, so
  // overflows and events are kept by cycle and an episode is counted when its write is seen.
  int overflow_cycles [$];
  int event_cycles [$];

  function automatic void end_episode(int write_decided);
    int first;
    int overflow_count;
    int events;

    first          = (overflow_cycles.size() > 0) ? overflow_cycles[0] : write_decided;
    overflow_count = 0;
    events         = 0;
    while (overflow_cycles.size() > 0 && overflow_cycles[0] < write_decided) begin
      void'(overflow_cycles.pop_front());
      overflow_count++;
    end
    while (event_cycles.size() > 0 && event_cycles[0] <= write_decided) begin
      int event_cycle;
      event_cycle = event_cycles.pop_front();
      if (overflow_count == 0 || event_cycle <= first)
        fail($sformatf("ev_overflow in cycle %0d outside an overflow episode", event_cycle));
      else
        events++;
    end
    if (overflow_count == 0)
      return;

    episodes++;
    if (events == 0)
      fail($sformatf("overflow episode from cycle %0d (%0d overflows, ended by the write decided in cycle %0d) raised no ev_overflow",
                     first, overflow_count, write_decided));
    else if (events > 1)
      fail($sformatf("overflow episode from cycle %0d (%0d overflows) raised ev_overflow %0d times",
                     first, overflow_count, events));
  endfunction

  // Write port checks
  logic [6:0] expect_pointer = '0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (wr_flush) begin
        expect_pointer = '0;
        overflow_cycles.delete();
        event_cycles.delete();
      end else if (wr_en) begin
        words_written++;
        end_episode(cycle - 4);
        if (wr_addr !== expect_pointer[5:0])
          fail($sformatf("write address %0d, expected %0d", wr_addr, expect_pointer[5:0]));
        expect_pointer++;
        if (wr_ptr !== expect_pointer)
          fail($sformatf("write pointer %0d, expected %0d", wr_ptr, expect_pointer));
        for (int k = 0; k < CODEWORDS; k++)
          if (wr_data[141 * k +: 141] !== ecc_encode(wr_data[141 * k +: 132]))
            fail("codeword does not match the reference code");
        for (int k = 0; k < CODEWORDS; k++) begin
          take_written(wr_data[141 * k +: 66]);
          take_written(wr_data[141 * k + 66 +: 66]);
        end
      end
      occupancy = 7'(wr_ptr - rd_ptr);
      if (occupancy > peak_occupancy)
        peak_occupancy = occupancy;
      if (occupancy > BUFFER_WORDS)
        fail($sformatf("%0d words stored, more than the limit", occupancy));

      // The bound of each drop comes from the packer's own overflow, read hierarchically,
      // because ev_overflow marks only the first drop of an episode. The encoder's late
      // stop starts a drop in the packer in the same way.
      if ((u_pack.overflow || late_stop) && !wr_flush) begin
        overflow_cycles.push_back(cycle);
        queue_bounds.push_back(cycle - 1);
        bound_overflow.push_back(1'b1);
      end
      if (ev_overflow) begin
        overflows++;
        event_cycles.push_back(cycle);
      end
      if (ev_idle_deleted)
        deleted_events++;
    end
  end

  // Source
  stream_source source;
  int           max_count = CLI_BLOCKS;
  int           min_count = 0;

  task automatic send_cycles(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      xc_count = 4'(source.range(min_count, max_count));
      xc_blocks = 'x;
      for (int i = 0; i < int'(xc_count); i++) begin
        block_t b;
        b = source.next();
        xc_blocks[66 * i +: 66] = b;
        note_sent(b);
      end
    end
    @(negedge clk);
    xc_count = '0;
  endtask

  // Blocks made while hunting never reach the packer
  task automatic lose_lock(int cycles);
    @(negedge clk);
    xc_count  = '0;
    xc_locked = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      repeat (source.range(0, CLI_BLOCKS))
        void'(source.next());
    end
    xc_locked = 1'b1;
    queue_bounds.push_back(cycle);
    bound_overflow.push_back(1'b0);
    forget_context();
  endtask

  task automatic settle();
    repeat (20) @(negedge clk);
  endtask

  int overflows_before;
  int deleted_before;
  int spent_before;
  int granted_before;
  int granted_in_burst;
  int credit_at_burst;


  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    source = new(seed);

    repeat (4) @(negedge clk);
    rst_n     = 1'b1;
    xc_locked = 1'b1;

    // 1. Random counts, reader keeps the buffer near empty: every block arrives.
    $display("pack_tb: random counts, no deletion");
    send_cycles(3000);
    settle();
    if (blocks_deleted != 0 || deleted_events != 0 || overflows != 0)
      fail("deletion or overflow with the buffer near empty");

    // 2. Full bus every cycle: one write per cycle is enough.
    $display("pack_tb: eight blocks every cycle");
    min_count = CLI_BLOCKS;
    send_cycles(2000);
    settle();
    min_count = 0;
    if (overflows != 0)
      fail("overflow at eight blocks per cycle with a free buffer");

    // 3. Buffer held at 30 words with the high mark at 16: idles between packets and
    //    repeated ordered sets go, as far as the credit of each window allows.
    $display("pack_tb: deletion above the high mark");
    reader_target = 30;
    source.os_percent = 30;
    deleted_before = blocks_deleted;
    send_cycles(4000);
    if (blocks_deleted == deleted_before || deleted_events == 0)
      fail("nothing deleted above the high mark");

    // Remote Fault only: repeated ordered sets are all that can go. The reader holds the
    // fill, so each of the five or six windows grants about 14 words of credit, and all of
    // it is used.
    source.pending.delete();
    source.idle_percent = 0;
    source.os_percent   = 100;
    deleted_before = blocks_deleted;
    spent_before = credit_spent;
    send_cycles(1500);
    if (blocks_deleted - deleted_before < 60 * CLI_BLOCKS)
      fail($sformatf("only %0d repeated ordered sets deleted", blocks_deleted - deleted_before));
    if (credit_spent - spent_before < 60 * CLI_BLOCKS)
      fail($sformatf("only %0d blocks of credit used on repeated ordered sets", credit_spent - spent_before));
    source.idle_percent = 20;
    source.os_percent   = 5;
    reader_target = 0;
    send_cycles(1000);
    settle();

    // 3a. An idle burst after a window whose lowest fill stood a few words above the mark.
    //     The reader stops for 36 cycles of eight idles each, which stays below the stop
    //     level, and only the credit of the windows that the burst touches may go.
    $display("pack_tb: idle burst against the deletion credit");
    reader_target = 20;
    send_cycles(1200);
    source.pending.delete();
    source.idle_percent = 100;
    source.os_percent   = 0;
    min_count = CLI_BLOCKS;
    max_count = CLI_BLOCKS;
    granted_before = credit_granted;
    reader_on = 1'b0;
    burst_from = cycle + 2;
    burst_to = cycle + 37;
    send_cycles(36);
    reader_on = 1'b1;
    granted_in_burst = credit_granted - granted_before;
    repeat (20) @(negedge clk);
    $display("pack_tb: %0d of %0d burst idles deleted, %0d blocks of credit at its start, %0d granted during it",
             burst_deleted, 36 * CLI_BLOCKS, credit_at_burst, granted_in_burst);
    if (burst_deleted > credit_at_burst + granted_in_burst)
      fail("the burst lost more idles than the credit");
    if (burst_deleted > 100)
      fail($sformatf("%0d idles of the burst deleted", burst_deleted));
    min_count = 0;
    source.idle_percent = 20;
    reader_target = 0;
    send_cycles(1000);
    settle();

    // 4. Reader stopped: the buffer fills to exactly 64 words and the input is dropped.
    $display("pack_tb: overflow");
    fill_high = 7'd100;
    reader_on = 1'b0;
    overflows_before = overflows;
    min_count = 4;
    send_cycles(300);
    if (peak_occupancy != BUFFER_WORDS)
      fail($sformatf("buffer stopped at %0d words, not %0d", peak_occupancy, BUFFER_WORDS));
    if (overflows == overflows_before)
      fail("no overflow event with the reader stopped");
    reader_on = 1'b1;
    send_cycles(500);
    reader_on = 1'b0;
    send_cycles(200);
    reader_on = 1'b1;
    min_count = 0;
    send_cycles(500);
    settle();
    fill_high = 7'd16;

    // 5. Lock lost in mid-traffic, three times.
    $display("pack_tb: lock loss");
    repeat (3) begin
      send_cycles(source.range(50, 200));
      lose_lock(source.range(5, 40));
    end
    send_cycles(500);
    settle();

    // 6. Flush in mid-traffic: pointer back to zero, and the packer waits for a start,
    //    idle or ordered set.
    $display("pack_tb: flush");
    repeat (2) begin
      send_cycles(source.range(100, 300));
      @(negedge clk);
      wr_flush = 1'b1;
      xc_count = '0;
      @(negedge clk);
      @(negedge clk);
      if (wr_ptr !== '0 || wr_en)
        fail("pointer not zero or a write during flush");
      repeat (8) @(negedge clk);
      wr_flush = 1'b0;
      written_in_packet = 1'b0;
      queue_bounds.push_back(cycle);
      bound_overflow.push_back(1'b0);
      forget_context();
    end
    send_cycles(1000);
    settle();

    $display("pack_tb: %0d blocks sent, %0d written, %0d deleted, %0d dropped, %0d words, %0d overflow events in %0d episodes, %0d error blocks, peak %0d words, %0d blocks of credit granted and %0d used",
             blocks_sent, blocks_written, blocks_deleted, blocks_dropped, words_written, overflows, episodes, error_blocks_seen, peak_occupancy, credit_granted, credit_spent);
    if (words_written < 1000)
      fail("too few words written");
    if (overflow_cycles.size() > 0)
      fail($sformatf("overflow episode from cycle %0d not ended by a write", overflow_cycles[0]));
    else
      foreach (event_cycles[i])
        fail($sformatf("ev_overflow in cycle %0d outside an overflow episode", event_cycles[i]));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL");
    $finish;
  end

  initial begin
    #(4000 * 1000 * 1000);
    $error("pack_tb: watchdog");
    $finish;
  end

endmodule
