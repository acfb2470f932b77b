// Read side of the rate buffer: reads words, paces them out to the client and leaves
// the alignment-marker gaps. The read pipeline (SRAM output and three decoder stages) feeds
// a held word, which stops in a gap, under Local Fault and while idles are inserted. Words
// in the pipeline wait behind it and only empty stages fill. Reads go on in a gap until the
// pipeline is full, so a packet never starts behind a hole left before the gap. No read is
// made under Local Fault.
// Idles go in eight at a time at the first block boundary between packets of a held word:
// the blocks before it go out now, then idle words while the fill stays under the low
// mark, then the rest of the word behind idles. Word alignment is kept, so no shifter is
// needed. Where the last block passed on was an ordered set, its copies go in instead of
// idles. A missing word inside a packet sends Local Fault, and so do lost lock and flush,
// and the packet is closed with an error block when data resumes.
// After lost lock, flush or reset the buffer settles for SETTLE_CYCLES from the first read.
// Every word boundary then counts as between packets, so insertion sets the buffer's base
// while the payload is on its line, and the client gets Local Fault. The stream comes back
// at the first block boundary between packets after that, in the first word that has one,
// and the blocks of that word before the boundary go out as Local Fault too.
module dmp_rate_adapt
  import dmp_pkg::*;
(
  input  logic                  tx_clk,
  input  logic                  tx_rst_n,
  input  logic                  scan_en,
  input  logic                  rd_flush,
  input  logic                  rd_lock,
  input  logic [6:0]            rd_fill,
  input  logic [6:0]            cfg_fill_low,
  input  logic [16:0]           cfg_marker_period,
  input  logic [3:0]            cfg_marker_gap,
  output logic                  rd_en,
  output logic [5:0]            rd_addr,
  output logic [6:0]            rd_ptr,
  output logic                  read_load,
  output logic                  check_load,
  output logic                  decode_load,
  input  logic [CLI_BITS-1:0]   word_blocks,
  input  logic [CLI_BLOCKS-1:0] word_inside,
  input  logic                  word_first_resume,
  output logic [CLI_BITS-1:0]   cli_data,
  output logic                  cli_valid,
  output logic                  ev_underrun,
  output logic                  ev_idle_inserted
);

  localparam int LANES = CLI_BLOCKS;

  // longer than the 133 tx cycles in which the payload returns to its line
  localparam int SETTLE_CYCLES = 256;

  localparam logic [65:0] IDLE_BLOCK  = {56'h0, 8'h1E, 2'b01};
  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b01};
  localparam logic [65:0] FAULT_BLOCK = {28'h0, 4'h0, 8'h01, 8'h00, 8'h00, 8'h4B, 2'b01};

  // One flop per phase. FIRST shows a new word (or its blocks before the split), WAIT
  // shows idles, SECOND shows the blocks from the split on.
  localparam int FIRST  = 0;
  localparam int WAIT   = 1;
  localparam int SECOND = 2;

  typedef logic [LANES-1:0][65:0] lanes_t;

  logic clear;

  assign clear = !tx_rst_n || rd_flush;

  // Inputs

  logic       fault;
  logic       fault_next;
  logic       low;

  // Lost lock stops the reads in the cycle that rd_lock falls. Words written just before
  // the loss reach rd_fill through a synchronizer as the lock does, so they wait unread.
  assign fault_next = !rd_lock || rd_flush;

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n)
      fault <= 1'b1;
    else
      fault <= fault_next;
  end

  assign low = (rd_fill < cfg_fill_low);

  // Marker gaps
  // The gap takes the first G cycles of every period of P cycles. The count runs from 1 to
  // P two cycles ahead of the output, so the gap of the next cycle is a register too. Its
  // upper bits step on a carry that was registered a cycle early, to keep the increment
  // short.

  logic [5:0]  marker_low;
  logic [10:0] marker_high;
  logic [16:0] marker_count;
  logic        low_at_top;
  logic        marker_wrap;
  logic        in_gap;
  logic        in_gap_next;

  assign marker_count = {marker_high, marker_low};
  assign marker_wrap  = (marker_count >= cfg_marker_period);

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n || marker_wrap) begin
      marker_low  <= 6'd1;
      marker_high <= '0;
      low_at_top  <= 1'b0;
    end else begin
      marker_low <= marker_low + 6'd1;
      low_at_top <= (marker_low == 6'd62);
      if (low_at_top)
        marker_high <= marker_high + 11'd1;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      in_gap_next <= 1'b1;
      in_gap      <= 1'b1;
    end else begin
      in_gap_next <= (marker_count <= 17'(cfg_marker_gap));
      in_gap      <= in_gap_next;
    end
  end

  // Held word

  logic [2:0]       phase;
  lanes_t           held_blocks;
  logic             held_valid;
  logic             held_fault;
  logic             held_split;
  logic [LANES-1:0] held_before_split;
  logic             held_resume;
  logic             held_before;
  logic             in_packet;
  logic             error_pending;
  logic             underrun;
  logic             held_settle;
  logic [LANES-1:0] held_lead;

  logic             active;
  logic             hold;
  logic             taking;
  logic [2:0]       phase_next;
  logic             split_next;
  logic             hold_next;
  logic             taking_next;
  logic             sram_valid;
  logic             read_valid;
  logic             check_valid;
  logic             word_valid;

  assign active  = !in_gap && !fault;
  assign hold    = phase[WAIT] || (phase[FIRST] && held_split);
  assign taking  = active && !hold;

  // Settle after a restart

  logic       settle;
  logic       settle_started;
  logic [8:0] settle_count;
  logic       settle_done;
  logic       word_outside;
  logic       release_word;
  logic       counted;

  // A stream whose packets span whole words can keep every word boundary inside a packet,
  // so the release looks at every block boundary of the word.
  assign settle_done  = (settle_count == 9'(SETTLE_CYCLES));
  assign word_outside = !in_packet || !(&word_inside[LANES-2:0]);
  assign release_word = settle && settle_done && taking && word_valid && word_outside;
  assign counted      = !settle || release_word;

  always_ff @(posedge tx_clk) begin
    if (clear || fault) begin
      settle         <= 1'b1;
      settle_started <= 1'b0;
      settle_count   <= '0;
    end else begin
      if (rd_en)
        settle_started <= 1'b1;
      if ((settle_started || rd_en) && !settle_done)
        settle_count <= settle_count + 9'd1;
      if (release_word)
        settle <= 1'b0;
    end
  end

  // Decide on the next word

  logic [LANES-1:0] before_split;
  logic             any_outside;
  logic             take_split;
  logic             take_fault;

  // A block is inside a packet when the block before it is a start or data block. The
  // first boundary outside one is the start of the word if it begins outside, else the one
  // after the first block that is neither, and the blocks before it are inside.
  for (genvar k = 0; k < LANES; k++) begin : split
    if (k == 0) begin : first
      assign before_split[k] = in_packet && counted;
    end else begin : later
      assign before_split[k] = in_packet && counted && (&word_inside[k-1:0]);
    end
  end

  assign any_outside = settle || word_outside;
  assign take_split  = word_valid && low && any_outside;
  assign take_fault  = !word_valid && in_packet && !settle;

  always_comb begin
    phase_next = phase;
    split_next = held_split;
    if (active) begin
      if (taking) begin
        phase_next = 3'b001 << FIRST;
        split_next = take_split;
      end else if (low) begin
        phase_next = 3'b001 << WAIT;
      end else begin
        phase_next = 3'b001 << SECOND;
      end
    end
    if (clear) begin
      phase_next = 3'b001 << FIRST;
      split_next = 1'b0;
    end
  end

  assign hold_next   = phase_next[WAIT] || (phase_next[FIRST] && split_next);
  assign taking_next = !in_gap_next && !fault_next && !hold_next;

  logic held_clock;

  dmp_icg u_held_gate (
    .clk         (tx_clk),
    .enable      (taking && word_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_blocks <= word_blocks;
  end

  always_ff @(posedge tx_clk) begin
    if (clear) begin
      phase       <= 3'b001 << FIRST;
      held_valid  <= 1'b0;
      held_fault  <= 1'b0;
      held_settle <= 1'b1;
      held_split  <= 1'b0;
      held_before <= 1'b0;
      in_packet   <= 1'b0;
    end else begin
      phase      <= phase_next;
      held_split <= split_next;
      if (taking) begin
        held_valid  <= word_valid;
        held_fault  <= take_fault;
        held_settle <= settle && !release_word;
        held_before <= in_packet;
        if (word_valid)
          in_packet <= word_inside[LANES-1];
      end
    end
  end

  always_ff @(posedge tx_clk) begin
    if (taking) begin
      held_before_split <= before_split;
      held_lead         <= before_split & {LANES{settle}};
      held_resume       <= word_first_resume;
    end
  end

  // Read pipeline
  // A stage takes the word before it when it is empty or its own word moves on. The SRAM
  // output register holds while rd_en is low, so a read is made only when that register
  // will be free in the next cycle: when one of the four stages will be empty, or the held
  // word will move on. A count of the words in the stages saves looking at each.

  logic       decode_take;
  logic       check_take;
  logic       read_take;
  logic       took;
  logic [2:0] stored;
  logic [2:0] stored_next;
  logic       available;
  logic       read_next;
  logic [6:0] pointer_after;

  assign decode_take = !word_valid || taking;
  assign check_take  = !check_valid || decode_take;
  assign read_take   = !read_valid || check_take;
  assign read_load   = read_take && sram_valid;
  assign check_load  = check_take && read_valid;
  assign decode_load = decode_take && check_valid;
  assign took        = taking && word_valid;

  assign stored_next = stored + 3'(rd_en) - 3'(took);

  assign available = (rd_fill != '0);
  assign read_next = !fault_next && available && (stored_next != 3'd4 || taking_next);

  always_ff @(posedge tx_clk) begin
    if (clear) begin
      sram_valid  <= 1'b0;
      read_valid  <= 1'b0;
      check_valid <= 1'b0;
      word_valid  <= 1'b0;
      stored      <= '0;
    end else begin
      sram_valid  <= rd_en || (sram_valid && !read_take);
      read_valid  <= read_take ? sram_valid : read_valid;
      check_valid <= check_take ? read_valid : check_valid;
      word_valid  <= decode_take ? check_valid : word_valid;
      stored      <= stored_next;
    end
  end

  // the pointer after the next read is kept ready, so that a read only selects it
  always_ff @(posedge tx_clk) begin
    if (clear) begin
      rd_en         <= 1'b0;
      rd_addr       <= '0;
      rd_ptr        <= '0;
      pointer_after <= 7'd1;
    end else begin
      rd_en <= read_next;
      if (read_next) begin
        rd_addr       <= rd_ptr[5:0];
        rd_ptr        <= pointer_after;
        pointer_after <= pointer_after + 7'd1;
      end
    end
  end

  // Inserted block
  // IEEE 802.3 clause 82 lets rate matching repeat a sequence ordered set, which keeps a
  // fault signal unbroken. A split inside a packet inserts behind the block that ends the
  // packet in the held word. Otherwise the last block sent decides, and one sent under
  // Local Fault counts as none, so that idles follow a fault.

  logic [LANES-1:0] split_last;
  logic [LANES-1:0] held_ordered_set;
  logic             split_ordered_set;
  logic [55:0]      split_body;
  logic             sent_ordered_set;
  logic [55:0]      sent_body;
  logic             insert_ordered_set;
  logic [55:0]      insert_body;
  logic [65:0]      insert_block;

  for (genvar k = 0; k < LANES; k++) begin : split_lane
    if (k == LANES - 1) begin : top
      assign split_last[k] = held_before_split[k];
    end else begin : below
      assign split_last[k] = held_before_split[k] && !held_before_split[k+1];
    end

    assign held_ordered_set[k] = (held_blocks[k][9:0] == {8'h4B, 2'b01});
  end

  always_comb begin
    split_ordered_set = 1'b0;
    split_body        = '0;
    for (int k = 0; k < LANES; k++) begin
      split_ordered_set = split_ordered_set | (split_last[k] && held_ordered_set[k]);
      split_body        = split_body | ({56{split_last[k]}} & held_blocks[k][65:10]);
    end
  end

  always_comb begin
    if (phase[FIRST] && held_split && held_before_split[0]) begin
      insert_ordered_set = split_ordered_set;
      insert_body        = split_body;
    end else begin
      insert_ordered_set = sent_ordered_set;
      insert_body        = sent_body;
    end
  end

  assign insert_block = insert_ordered_set ? {insert_body, 8'h4B, 2'b01} : IDLE_BLOCK;

  // Client output

  logic [LANES-1:0] from_stream;
  logic             close;
  logic             all_fault;
  logic             starving;
  logic             inserting;
  lanes_t           out_blocks;

  for (genvar k = 0; k < LANES; k++) begin : out_lane
    assign from_stream[k] = (phase[FIRST] && held_valid && (!held_split || held_before_split[k]))
                         || (phase[SECOND] && !held_before_split[k]);

    always_comb begin
      if (all_fault)
        out_blocks[k] = FAULT_BLOCK;
      else if (k == 0 && close)
        out_blocks[k] = ERROR_BLOCK;
      else if (from_stream[k] && held_lead[k])
        out_blocks[k] = FAULT_BLOCK;
      else if (from_stream[k])
        out_blocks[k] = held_blocks[k];
      else
        out_blocks[k] = insert_block;
    end
  end

  // The packet cut by Local Fault goes on with block 0 of a held word, because a split
  // inside a packet comes later in the word. A word missing inside a packet is only ever
  // held in FIRST, since it never splits.
  assign close     = error_pending && phase[FIRST] && held_valid && !held_resume;
  assign starving  = held_fault;
  assign all_fault = fault || starving || held_settle;
  assign inserting = (phase[FIRST] && (held_valid ? held_split : !held_fault))
                  || phase[WAIT]
                  || (phase[SECOND] && held_before_split[0]);

  // The error block is owed when Local Fault cuts in while the stream is inside a packet.
  // A settle owes none, because the stream comes back between packets.
  always_ff @(posedge tx_clk) begin
    if (clear || held_settle) begin
      error_pending <= 1'b0;
      underrun      <= 1'b0;
    end else if (!in_gap) begin
      if (all_fault && phase[FIRST] && held_before)
        error_pending <= 1'b1;
      else if (!fault && phase[FIRST] && held_valid)
        error_pending <= 1'b0;
      if (!fault && starving)
        underrun <= 1'b1;
      else if (!fault && phase[FIRST] && held_valid)
        underrun <= 1'b0;
    end
  end

  logic output_clock;

  dmp_icg u_output_gate (
    .clk         (tx_clk),
    .enable      (!in_gap),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    cli_data  <= out_blocks;
    sent_body <= out_blocks[LANES-1][65:10];
  end

  always_ff @(posedge tx_clk) begin
    if (clear)
      sent_ordered_set <= 1'b0;
    else if (!in_gap)
      sent_ordered_set <= !all_fault && (out_blocks[LANES-1][9:0] == {8'h4B, 2'b01});
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      cli_valid        <= 1'b0;
      ev_underrun      <= 1'b0;
      ev_idle_inserted <= 1'b0;
    end else begin
      cli_valid        <= !in_gap;
      ev_underrun      <= !in_gap && !fault && starving && !underrun;
      ev_idle_inserted <= !in_gap && !fault && !held_settle && inserting;
    end
  end

endmodule
