// Write side of the rate buffer: deletes idles and repeated ordered sets while the buffer
// holds more than it should, and packs the remaining blocks into words. The first stage
// classifies the blocks and ranks those that deletion may remove, the second deletes as
// many as the credit of this window allows and counts the survivors, and the third is a
// small control loop that decides where each kept block lands behind the residue and
// whether a word is written. The last stage moves the blocks there.
// We count our own words still in flight against the fill level, which comes back from
// the top a few cycles late. While the stream runs that figure may pass the buffer size by
// two words, and the encoder's late stop, on a fresher fill, keeps the buffer from
// overfilling.
module dmp_wr_pack
  import dmp_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                scan_en,
  input  logic                wr_flush,
  input  logic [3:0]          xc_count,
  input  logic [CLI_BITS-1:0] xc_blocks,
  input  logic                xc_locked,
  input  logic [6:0]          wr_fill,
  input  logic [6:0]          cfg_fill_high,
  input  logic                late_stop,
  input  logic [6:0]          late_pointer,
  output logic                word_valid,
  output logic [CLI_BITS-1:0] word_blocks,
  output logic [5:0]          word_address,
  output logic [6:0]          word_pointer,
  output logic                ev_overflow,
  output logic                ev_idle_deleted
);

  localparam int LANES         = CLI_BLOCKS;
  localparam int PREFIX_BITS   = $clog2(LANES);
  localparam int COUNT_BITS    = $clog2(LANES + 1);
  localparam int SLOTS         = 2 * LANES - 1;
  localparam int POSITION_BITS = $clog2(SLOTS);
  // While the stream runs, the stop figure may go this many words over the buffer,
  // because the reads of the four cycles up to the encoder's late stop free at least two
  // words when reads flow. An overflow episode ends only on a figure under the buffer
  // size, so the word that ends it, and every word before it, passes the late stop.
  localparam int STOP_MARGIN   = 2;
  localparam int FILL_LIMIT    = BUFFER_WORDS + STOP_MARGIN;

  // cycles from a write decision to wr_ptr, through the place stage, the word register
  // and the encoder's two stages
  localparam int WRITE_LAG = 4;

  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b01};

  typedef logic [LANES-1:0][65:0] lanes_t;

  logic clear;

  assign clear = !core_rst_n || wr_flush;

  // Classify

  lanes_t                            in_blocks;
  logic [LANES-1:0]                  lane_valid;
  logic [LANES-1:0]                  lane_data;
  logic [LANES-1:0]                  lane_start;
  logic [LANES-1:0]                  lane_idle;
  logic [LANES-1:0]                  lane_ordered_set;
  logic [LANES-1:0]                  lane_repeat;
  logic [LANES-1:0]                  lane_last;
  logic [LANES-1:0]                  lane_before;
  logic [LANES-1:0]                  lane_after;
  logic [LANES-1:0]                  lane_deletable;
  logic [LANES-1:0][PREFIX_BITS-1:0] lane_rank;
  logic [COUNT_BITS-1:0]             deletable_total;
  logic [LANES-1:0]                  lane_resume;
  logic [LANES-1:0]                  lane_reached;

  logic        in_packet;
  logic        last_ordered_set;
  logic [55:0] last_body;
  logic        next_in_packet;
  logic        next_ordered_set;
  logic [55:0] next_body;

  assign in_blocks = xc_blocks;

  for (genvar i = 0; i < LANES; i++) begin : lane
    dmp_block_kind u_kind (
      .block          (in_blocks[i]),
      .is_data        (lane_data[i]),
      .is_start       (lane_start[i]),
      .is_idle        (lane_idle[i]),
      .is_ordered_set (lane_ordered_set[i])
    );

    assign lane_valid[i] = xc_locked && (xc_count > 4'(i));

    // A block is inside a packet when the block before it is a start or data block.
    if (i == 0) begin : first
      assign lane_repeat[i] = lane_ordered_set[i] && last_ordered_set && (in_blocks[i][65:10] == last_body);
      assign lane_before[i] = in_packet;
    end else begin : later
      assign lane_repeat[i] = lane_ordered_set[i] && lane_ordered_set[i-1] && (in_blocks[i][65:10] == in_blocks[i-1][65:10]);
      assign lane_before[i] = lane_after[i-1];
    end

    if (i == LANES - 1) begin : top
      assign lane_last[i] = lane_valid[i];
    end else begin : below
      assign lane_last[i] = lane_valid[i] && !lane_valid[i+1];
    end

    assign lane_after[i]     = lane_start[i] || lane_data[i];
    assign lane_deletable[i] = lane_valid[i] && !lane_before[i] && (lane_idle[i] || lane_repeat[i]);
    assign lane_resume[i]    = lane_valid[i] && (lane_start[i] || lane_idle[i] || lane_ordered_set[i]);
    assign lane_reached[i]   = |lane_resume[i:0];

    // deletable blocks below this one, to hand out the credit in stream order
    if (i == 0) begin : first_rank
      assign lane_rank[i] = '0;
    end else begin : later_rank
      assign lane_rank[i] = PREFIX_BITS'($countones(lane_deletable[i-1:0]));
    end
  end

  assign deletable_total = COUNT_BITS'($countones(lane_deletable));

  // last block of the cycle, for the packet state and the repeat test of the next one
  always_comb begin
    next_in_packet   = 1'b0;
    next_ordered_set = 1'b0;
    next_body        = '0;
    for (int i = 0; i < LANES; i++) begin
      next_in_packet   = next_in_packet | (lane_last[i] && lane_after[i]);
      next_ordered_set = next_ordered_set | (lane_last[i] && lane_ordered_set[i]);
      next_body        = next_body | ({56{lane_last[i]}} & in_blocks[i][65:10]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (clear || !xc_locked) begin
      in_packet        <= 1'b0;
      last_ordered_set <= 1'b0;
    end else if (lane_valid[0]) begin
      in_packet        <= next_in_packet;
      last_ordered_set <= next_ordered_set;
    end
  end

  always_ff @(posedge core_clk) begin
    if (lane_valid[0])
      last_body <= next_body;
  end

  // Deletion credit
  // At the end of every window of 256 cycles, the lowest fill seen in it tells how many
  // words the buffer held above the high mark all along. That many words of blocks may be
  // deleted in the next 256 cycles and no more. A burst raises the fill only for a while,
  // so its idles are not deleted, and the excess measured before a burst is removed once.

  localparam int CREDIT_BITS = $clog2(BUFFER_WORDS * LANES + 1);

  logic [7:0]             window_count;
  logic [6:0]             window_low;
  logic [6:0]             fill_high;
  logic [6:0]             excess;
  logic [6:0]             window_excess;
  logic                   window_end;
  logic                   window_start;
  logic [CREDIT_BITS-1:0] credit;
  logic [CREDIT_BITS-1:0] credit_left;
  logic [COUNT_BITS-1:0]  credit_now;
  logic [LANES-1:0]       credit_allows;
  logic [COUNT_BITS-1:0]  spent;

  // The lowest fill is followed on wr_fill itself, so that the credit at the end of a
  // window comes from registers alone.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      window_low <= '0;
    else if (wr_flush || window_end || wr_fill < window_low)
      window_low <= wr_fill;
  end

  // FILL_HIGH arrives late in the cycle and the subtract behind it needs most of one, so
  // it is registered here first. It counts only once per window.
  always_ff @(posedge core_clk) begin
    fill_high <= cfg_fill_high;
  end

  assign excess       = (window_low > fill_high) ? window_low - fill_high : '0;
  assign window_end   = (window_count == '1);
  assign window_start = (window_count == '0);
  assign credit_left  = credit - CREDIT_BITS'(spent);

  // The excess of a window is registered at its end and becomes the credit one cycle
  // later, so a credit lasts from the second cycle of a window to the first of the next,
  // and what is left then is lost. The part that one cycle can use has registers of its
  // own (a count, and a flag per rank of deletable block), which keep the compare of the
  // full count out of the deletion and the survivor count.
  always_ff @(posedge core_clk) begin
    if (clear) begin
      window_count  <= '0;
      window_excess <= '0;
      credit        <= '0;
      credit_now    <= '0;
      credit_allows <= '0;
    end else begin
      window_count <= window_count + 8'd1;
      if (window_end)
        window_excess <= excess;
      if (window_start) begin
        credit        <= CREDIT_BITS'(window_excess) * CREDIT_BITS'(LANES);
        credit_now    <= (window_excess != '0) ? COUNT_BITS'(LANES) : '0;
        credit_allows <= {LANES{window_excess != '0}};
      end else begin
        credit     <= credit_left;
        credit_now <= (credit_left >= CREDIT_BITS'(LANES)) ? COUNT_BITS'(LANES) : COUNT_BITS'(credit_left);
        for (int j = 0; j < LANES; j++)
          credit_allows[j] <= (credit_left > CREDIT_BITS'(j));
      end
    end
  end

  logic                              kind_clock;
  lanes_t                            kind_blocks;
  logic [LANES-1:0]                  kind_valid;
  logic [LANES-1:0]                  kind_deletable;
  logic [LANES-1:0][PREFIX_BITS-1:0] kind_rank;
  logic [COUNT_BITS-1:0]             kind_deletable_total;
  logic [LANES-1:0]                  kind_reached;
  logic [LANES-1:0]                  kind_after;
  logic                              kind_locked;

  dmp_icg u_kind_gate (
    .clk         (core_clk),
    .enable      (lane_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (kind_clock)
  );

  always_ff @(posedge kind_clock) begin
    kind_blocks <= in_blocks;
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      kind_valid           <= '0;
      kind_deletable       <= '0;
      kind_deletable_total <= '0;
      kind_reached         <= '0;
      kind_after           <= '0;
      kind_locked          <= 1'b0;
    end else begin
      kind_valid           <= lane_valid;
      kind_deletable       <= lane_deletable;
      kind_deletable_total <= deletable_total;
      kind_reached         <= lane_reached;
      kind_after           <= lane_after;
      kind_locked          <= xc_locked;
    end
  end

  always_ff @(posedge core_clk) begin
    kind_rank <= lane_rank;
  end

  // Delete and count survivors

  logic [LANES-1:0]                  delete;
  logic [LANES-1:0]                  keep_plain;
  logic [LANES-1:0]                  keep_resumed;
  logic [LANES-1:0][PREFIX_BITS-1:0] prefix_plain;
  logic [LANES-1:0][PREFIX_BITS-1:0] prefix_resumed;
  logic [COUNT_BITS-1:0]             total_plain;
  logic [COUNT_BITS-1:0]             total_resumed;

  for (genvar i = 0; i < LANES; i++) begin : credit_lane
    assign delete[i] = kind_deletable[i] && credit_allows[kind_rank[i]];
  end

  assign spent = (kind_deletable_total < credit_now) ? kind_deletable_total : credit_now;

  // while dropping, the stream resumes at the first start, idle or ordered set
  assign keep_plain   = kind_valid & ~delete;
  assign keep_resumed = keep_plain & kind_reached;

  // each lane counts the kept blocks below it on its own, which is shallower than a chain
  for (genvar i = 0; i < LANES; i++) begin : survivor
    if (i == 0) begin : first
      assign prefix_plain[i]   = '0;
      assign prefix_resumed[i] = '0;
    end else begin : later
      assign prefix_plain[i]   = PREFIX_BITS'($countones(keep_plain[i-1:0]));
      assign prefix_resumed[i] = PREFIX_BITS'($countones(keep_resumed[i-1:0]));
    end
  end

  assign total_plain   = COUNT_BITS'($countones(keep_plain));
  assign total_resumed = COUNT_BITS'($countones(keep_resumed));

  logic                              count_clock;
  lanes_t                            count_blocks;
  logic [LANES-1:0]                  count_keep_plain;
  logic [LANES-1:0]                  count_keep_resumed;
  logic [LANES-1:0][PREFIX_BITS-1:0] count_prefix_plain;
  logic [LANES-1:0][PREFIX_BITS-1:0] count_prefix_resumed;
  logic [COUNT_BITS-1:0]             count_total_plain;
  logic [COUNT_BITS-1:0]             count_total_resumed;
  logic                              count_found;
  logic                              count_deleted_plain;
  logic                              count_deleted_resumed;
  logic [LANES-1:0]                  count_after;
  logic                              count_locked;

  dmp_icg u_count_gate (
    .clk         (core_clk),
    .enable      (kind_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    count_blocks <= kind_blocks;
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      count_keep_plain      <= '0;
      count_keep_resumed    <= '0;
      count_total_plain     <= '0;
      count_total_resumed   <= '0;
      count_found           <= 1'b0;
      count_deleted_plain   <= 1'b0;
      count_deleted_resumed <= 1'b0;
      count_locked          <= 1'b0;
    end else begin
      count_keep_plain      <= keep_plain;
      count_keep_resumed    <= keep_resumed;
      count_total_plain     <= total_plain;
      count_total_resumed   <= total_resumed;
      count_found           <= kind_reached[LANES-1];
      count_deleted_plain   <= |delete;
      count_deleted_resumed <= |(delete & kind_reached);
      count_locked          <= kind_locked;
    end
  end

  always_ff @(posedge core_clk) begin
    count_prefix_plain   <= prefix_plain;
    count_prefix_resumed <= prefix_resumed;
    count_after          <= kind_after;
  end

  // Control loop

  logic [PREFIX_BITS-1:0]              residue_count;
  logic                                dropping;
  logic                                close_owed;
  logic [6:0]                          pointer;
  logic [WRITE_LAG-1:0]                wrote;
  logic                                full_now;
  logic                                full_after_write;
  logic                                filled_now;
  logic                                in_episode;
  logic                                filled_after_write;
  logic [7:0]                          fill_ahead;

  logic [LANES-1:0]                    keep;
  logic [LANES-1:0][PREFIX_BITS-1:0]   prefix;
  logic [COUNT_BITS-1:0]               total;
  logic                                close;
  logic                                deleted;
  logic [COUNT_BITS:0]                 held;
  logic                                ready;
  logic                                full;
  logic                                overflow;
  logic                                write;
  logic [LANES-1:0][POSITION_BITS-1:0] position;
  logic [LANES-1:0][SLOTS-1:0]         landing;
  logic [LANES-1:0][LANES-1:0]         word_landing;
  logic [LANES-1:0][LANES-2:0]         residue_landing;
  logic [LANES-2:0]                    word_held;
  logic [LANES-2:0]                    residue_held;

  // While dropping, only the blocks from the first start, idle or ordered set on are kept.
  always_comb begin
    if (dropping) begin
      keep    = count_found ? count_keep_resumed : '0;
      total   = count_found ? count_total_resumed : '0;
      prefix  = count_prefix_resumed;
      close   = count_found && close_owed;
      deleted = count_found && count_deleted_resumed;
    end else begin
      keep    = count_keep_plain;
      total   = count_total_plain;
      prefix  = count_prefix_plain;
      close   = 1'b0;
      deleted = count_deleted_plain;
    end
  end

  assign held     = (COUNT_BITS + 1)'(residue_count) + (COUNT_BITS + 1)'(close) + (COUNT_BITS + 1)'(total);
  assign ready    = (held >= (COUNT_BITS + 1)'(LANES));
  assign full     = in_episode ? (filled_now || (filled_after_write && wrote[0]))
                               : (full_now || (full_after_write && wrote[0]));
  assign overflow = ready && full;
  assign write    = ready && !full && !late_stop;

  // Where each kept block lands, as one bit per slot of the word and of the next residue,
  // and which slots keep the residue's blocks. A word that is written takes slots 0 to 7
  // and the residue slots 8 on, else the residue takes slots 0 on.
  for (genvar i = 0; i < LANES; i++) begin : lands
    assign position[i]        = POSITION_BITS'(residue_count) + POSITION_BITS'(close) + POSITION_BITS'(prefix[i]);
    assign landing[i]         = {SLOTS{keep[i]}} & (SLOTS'(1) << position[i]);
    assign word_landing[i]    = landing[i][LANES-1:0];
    assign residue_landing[i] = write ? landing[i][SLOTS-1:LANES] : landing[i][LANES-2:0];
  end

  for (genvar q = 0; q < LANES - 1; q++) begin : held_slots
    assign word_held[q]    = (PREFIX_BITS'(q) < residue_count);
    assign residue_held[q] = word_held[q] && !write;
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      residue_count <= '0;
      dropping      <= 1'b1;
      pointer       <= '0;
    end else begin
      if (!count_locked || overflow || late_stop) begin
        residue_count <= '0;
        dropping      <= 1'b1;
      end else begin
        residue_count <= PREFIX_BITS'(held);
        if (count_found)
          dropping <= 1'b0;
      end
      if (late_stop)
        pointer <= late_pointer;
      else if (write)
        pointer <= pointer + 7'd1;
    end
  end

  // Words in flight
  // A decision reaches wr_ptr WRITE_LAG cycles later and wr_fill one more after that. So
  // the decisions of the last WRITE_LAG cycles are added to wr_fill, and the one of the
  // cycle before the decision through the after-write compares. A late stop cancels every
  // word in flight, so the figure is then wr_fill alone.
  logic [WRITE_LAG-1:0] flight;

  assign flight = late_stop ? '0 : wrote;

  always_comb begin
    fill_ahead = 8'(wr_fill);
    for (int d = 0; d < WRITE_LAG; d++)
      fill_ahead = fill_ahead + 8'(flight[d]);
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      wrote              <= '0;
      full_now           <= 1'b0;
      full_after_write   <= 1'b0;
      filled_now         <= 1'b0;
      filled_after_write <= 1'b0;
    end else begin
      wrote              <= {flight[WRITE_LAG-2:0], write};
      full_now           <= (fill_ahead >= 8'(FILL_LIMIT));
      full_after_write   <= (fill_ahead >= 8'(FILL_LIMIT - 1));
      filled_now         <= (fill_ahead >= 8'(BUFFER_WORDS));
      filled_after_write <= (fill_ahead >= 8'(BUFFER_WORDS - 1));
    end
  end

  // Deletions in a cycle that overflows are not counted. That is only known at the end of
  // the loop, so the deletion is registered first and the event comes a cycle later.
  // A drop can meet the stop level again at each start, idle or ordered set, so the event
  // is raised only by the overflow that opens an episode, which the next write ends.
  logic deleted_seen;
  logic drop_seen;

  always_ff @(posedge core_clk) begin
    if (clear)
      in_episode <= 1'b0;
    else if (overflow || late_stop)
      in_episode <= 1'b1;
    else if (write)
      in_episode <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      ev_overflow     <= 1'b0;
      deleted_seen    <= 1'b0;
      drop_seen       <= 1'b0;
      ev_idle_deleted <= 1'b0;
    end else begin
      ev_overflow     <= (overflow || late_stop) && !in_episode;
      deleted_seen    <= deleted && count_locked;
      drop_seen       <= overflow || late_stop;
      ev_idle_deleted <= deleted_seen && !drop_seen;
    end
  end

  logic                        place_clock;
  lanes_t                      place_blocks;
  logic [LANES-1:0]            place_keep;
  logic [LANES-1:0][LANES-1:0] place_word_landing;
  logic [LANES-1:0][LANES-2:0] place_residue_landing;
  logic [LANES-2:0]            place_word_held;
  logic [LANES-2:0]            place_residue_held;
  logic                        place_word_close;
  logic                        place_residue_close;
  logic                        place_write;
  logic [5:0]                  place_address;
  logic [6:0]                  place_pointer;
  logic [LANES-1:0]            place_after;

  dmp_icg u_place_gate (
    .clk         (core_clk),
    .enable      (|count_keep_plain),
    .test_enable (scan_en),
    .gated_clk   (place_clock)
  );

  always_ff @(posedge place_clock) begin
    place_blocks <= count_blocks;
  end

  // After an overflow the residue count is zero, so whatever lands in the residue then is
  // never read and need not be held back.
  always_ff @(posedge core_clk) begin
    if (clear) begin
      place_keep            <= '0;
      place_word_landing    <= '0;
      place_residue_landing <= '0;
      place_word_close      <= 1'b0;
      place_residue_close   <= 1'b0;
      place_write           <= 1'b0;
    end else begin
      place_keep            <= keep;
      place_word_landing    <= word_landing;
      place_residue_landing <= residue_landing;
      place_word_close      <= close;
      place_residue_close   <= close && !write;
      place_write           <= write;
    end
  end

  always_ff @(posedge core_clk) begin
    place_word_held    <= word_held;
    place_residue_held <= residue_held;
    place_after        <= count_after;
    place_address      <= pointer[5:0];
    place_pointer      <= pointer + 7'd1;
  end

  // Error block owed at the end of a drop
  // Every overflow owes one, and a lock loss owes one when the last word written ended
  // inside a packet. The packet state is taken from the last block of each word written, a
  // cycle after the decision. The earliest decision that reads it is two cycles after a
  // write, because a write never happens while dropping, nor in the cycle before a drop
  // starts. The overflow wins over the write of the cycle before it.
  logic [LANES-1:0] word_end;

  for (genvar i = 0; i < LANES; i++) begin : ending
    assign word_end[i] = place_word_landing[i][LANES-1];
  end

  always_ff @(posedge core_clk) begin
    if (clear)
      close_owed <= 1'b0;
    else if (overflow || late_stop)
      close_owed <= 1'b1;
    else if (place_write)
      close_owed <= |(word_end & place_after);
  end

  // Place blocks

  lanes_t                 word_next;
  logic [LANES-2:0][65:0] residue;
  logic [LANES-2:0][65:0] residue_next;
  logic                   residue_clock;
  logic                   word_clock;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      word_next[p] = '0;
      for (int i = 0; i < LANES; i++)
        word_next[p] = word_next[p] | ({66{place_word_landing[i][p]}} & place_blocks[i]);
      if (p < LANES - 1)
        word_next[p] = word_next[p] | ({66{place_word_held[p]}} & residue[p]);
    end
    word_next[0] = word_next[0] | ({66{place_word_close}} & ERROR_BLOCK);
  end

  always_comb begin
    for (int q = 0; q < LANES - 1; q++) begin
      residue_next[q] = {66{place_residue_held[q]}} & residue[q];
      for (int i = 0; i < LANES; i++)
        residue_next[q] = residue_next[q] | ({66{place_residue_landing[i][q]}} & place_blocks[i]);
    end
    residue_next[0] = residue_next[0] | ({66{place_residue_close}} & ERROR_BLOCK);
  end

  dmp_icg u_residue_gate (
    .clk         (core_clk),
    .enable      (|place_keep || place_word_close),
    .test_enable (scan_en),
    .gated_clk   (residue_clock)
  );

  always_ff @(posedge residue_clock) begin
    residue <= residue_next;
  end

  dmp_icg u_word_gate (
    .clk         (core_clk),
    .enable      (place_write),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word_blocks  <= word_next;
    word_address <= place_address;
    word_pointer <= place_pointer;
  end

  always_ff @(posedge core_clk) begin
    if (clear)
      word_valid <= 1'b0;
    else
      word_valid <= place_write && !late_stop;
  end

endmodule
