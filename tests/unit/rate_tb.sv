// Unit bench of the read side (dmp_ecc_dec and dmp_rate_adapt) with a two-clock SRAM and a
// model of the top's pointers. A writer on core_clk fills the buffer with encoded words of
// a random block stream, and the client stream is compared with it, allowing only inserted
// idles (or copies of an ordered set just passed) between packets, Local Fault where the
// rules give it, and error blocks where they close a packet or stand for a double error.
`timescale 1ps/1ps

module rate_tb;
  import dmp_pkg::*;
  import port_bench_pkg::*;

  localparam int CORE_HALF = 339;
  localparam int TX_HALF   = 640;

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic tx_rst_n = 1'b0;

  always #CORE_HALF core_clk = !core_clk;
  always #TX_HALF tx_clk = !tx_clk;

  logic                  rd_flush = 1'b1;
  logic                  rd_lock = 1'b0;
  logic [6:0]            rd_fill;
  logic [6:0]            fill_low = 7'd8;
  logic [16:0]           marker_period = 17'd300;
  logic [3:0]            marker_gap = 4'd4;
  logic                  rd_en;
  logic [5:0]            rd_addr;
  logic [6:0]            rd_ptr;
  logic                  read_load;
  logic                  check_load;
  logic                  decode_load;
  logic [CLI_BITS-1:0]   decoded_blocks;
  logic [CLI_BLOCKS-1:0] decoded_inside;
  logic                  decoded_first_resume;
  logic [WORD_BITS-1:0]  rd_data;
  logic [CLI_BITS-1:0]   cli_data;
  logic                  cli_valid;
  logic [CODEWORDS-1:0]  ev_sec;
  logic [CODEWORDS-1:0]  ev_ded;
  logic                  ev_underrun;
  logic                  ev_idle_inserted;

  dmp_ecc_dec u_dec (
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .scan_en          (1'b0),
    .read_load        (read_load),
    .check_load       (check_load),
    .decode_load      (decode_load),
    .rd_data          (rd_data),
    .out_blocks       (decoded_blocks),
    .out_inside       (decoded_inside),
    .out_first_resume (decoded_first_resume),
    .ev_sec           (ev_sec),
    .ev_ded           (ev_ded)
  );

  dmp_rate_adapt u_rate (
    .tx_clk            (tx_clk),
    .tx_rst_n          (tx_rst_n),
    .scan_en           (1'b0),
    .rd_flush          (rd_flush),
    .rd_lock           (rd_lock),
    .rd_fill           (rd_fill),
    .cfg_fill_low      (fill_low),
    .cfg_marker_period (marker_period),
    .cfg_marker_gap    (marker_gap),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_ptr            (rd_ptr),
    .read_load         (read_load),
    .check_load        (check_load),
    .decode_load       (decode_load),
    .word_blocks       (decoded_blocks),
    .word_inside       (decoded_inside),
    .word_first_resume (decoded_first_resume),
    .cli_data          (cli_data),
    .cli_valid         (cli_valid),
    .ev_underrun       (ev_underrun),
    .ev_idle_inserted  (ev_idle_inserted)
  );

  // Buffer and pointers, as the top has them

  logic [WORD_BITS-1:0] memory [BUFFER_WORDS];
  logic [6:0]           wr_ptr = '0;
  logic [6:0]           wr_ptr_reg = '0;
  logic [6:0]           wr_sync [2];
  logic [6:0]           rd_seen [3];
  bit                   flushing = 1'b1;

  always_ff @(posedge tx_clk) begin
    if (rd_en)
      rd_data <= memory[rd_addr];
  end

  always_ff @(posedge core_clk) begin
    wr_ptr_reg <= flushing ? '0 : wr_ptr;
    rd_seen[0] <= flushing ? '0 : rd_ptr;
    rd_seen[1] <= rd_seen[0];
    rd_seen[2] <= rd_seen[1];
  end

  always_ff @(posedge tx_clk) begin
    wr_sync[0] <= wr_ptr_reg;
    wr_sync[1] <= wr_sync[0];
  end

  assign rd_fill = rd_flush ? '0 : wr_sync[1] - rd_ptr;

  // Writer

  typedef struct {
    block_t block;
    bit     corrupt;
  } written_t;

  written_t    expected [$];
  stream_source source;
  real         write_rate = 0.0;
  real         write_credit = 0.0;
  int          write_limit = BUFFER_WORDS - 2;
  bit          writer_in_packet = 1'b0;
  bit          pause_in_packet = 1'b0;
  int          packet_words = 0;
  int          corrupt_every = 0;
  int          corrupt_bits = 2;
  int          words_written = 0;
  int          double_errors = 0;
  int          single_errors = 0;
  int          read_cycle [block_t];
  int          read_stalls [block_t];

  always @(posedge core_clk) begin
    write_credit = write_credit + write_rate;
    if (write_credit > 4.0)
      write_credit = 4.0;
    if (!flushing && write_credit >= 1.0 && 7'(wr_ptr - rd_seen[2]) < 7'(write_limit)
        && !(pause_in_packet && writer_in_packet && packet_words >= 20)) begin
      logic [CLI_BITS-1:0]  blocks;
      logic [WORD_BITS-1:0] word;
      bit                   corrupt;
      int                   codeword;
      write_credit = write_credit - 1.0;
      for (int i = 0; i < CLI_BLOCKS; i++) begin
        blocks[66 * i +: 66] = source.next();
        writer_in_packet = inside_after(blocks[66 * i +: 66]);
        if (kind(blocks[66 * i +: 66]) == START)
          packet_words = 0;
      end
      packet_words++;
      for (int k = 0; k < CODEWORDS; k++)
        word[141 * k +: 141] = ecc_encode(blocks[132 * k +: 132]);
      corrupt  = (corrupt_every != 0) && (words_written % corrupt_every == corrupt_every - 1);
      codeword = words_written % CODEWORDS;
      if (corrupt) begin
        int first;
        int second;
        first  = $urandom_range(140);
        second = (first + 1 + $urandom_range(139)) % 141;
        word[141 * codeword + first] ^= 1'b1;
        if (corrupt_bits == 2) begin
          word[141 * codeword + second] ^= 1'b1;
          double_errors++;
        end else begin
          single_errors++;
        end
      end
      for (int i = 0; i < CLI_BLOCKS; i++) begin
        written_t entry;
        entry.block   = blocks[66 * i +: 66];
        entry.corrupt = corrupt && corrupt_bits == 2 && (i / 2 == codeword);
        expected.push_back(entry);
      end
      memory[wr_ptr[5:0]] <= word;
      wr_ptr <= wr_ptr + 7'd1;
      words_written++;
    end
  end

  // Client stream checker

  int  failures = 0;
  int  cycle = 0;
  int  stalls = 0;
  int  blocks_out = 0;
  int  idles_inserted = 0;
  int  faults_out = 0;
  int  closes = 0;
  int  replaced = 0;
  int  underruns = 0;
  int  inserted_events = 0;
  int  sec_events = 0;
  int  ded_events = 0;
  int  latency_max = 0;
  int  latency_min = 1000;
  int  fault_window = 0;
  int  copies_inserted = 0;
  bit  underrun_allowed = 1'b0;
  bit  stream_in_packet = 1'b0;
  bit  last_ordered_set = 1'b0;
  block_t last_block;
  bit  close_pending = 1'b0;
  bit  checking = 1'b0;
  int  settle_tail = 0;
  int  settle_words = 0;
  bit  settle_release = 1'b0;
  int  lead_allowed = 0;
  int  settles = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("rate_tb: FAIL at %0t (cycle %0d): %s", $time, cycle, text);
  endfunction

  // The read side follows packets on the blocks after error replacement.
  function automatic block_t decoded(written_t entry);
    return entry.corrupt ? error_block() : entry.block;
  endfunction

  function automatic void take_output(block_t b);
    blocks_out++;

    if (b == local_fault()) begin
      faults_out++;
      last_ordered_set = 1'b0;
      if (settle_tail == 0 && lead_allowed > 0)
        lead_allowed--;
      else if (fault_window == 0 && settle_tail == 0 && !(underrun_allowed && stream_in_packet))
        fail("Local Fault where none was allowed");
      if (stream_in_packet)
        close_pending = 1'b1;
      return;
    end

    // The words read in a settle go out as Local Fault, and the stream comes back at the
    // first block boundary between packets of the next word, which needs no error block.
    // That word's blocks before the boundary go out as Local Fault too.
    if (settle_release) begin
      int lead;
      settle_release = 1'b0;
      settles++;
      repeat (settle_words * CLI_BLOCKS) begin
        if (expected.size() == 0) begin
          fail("more words taken in a settle than written");
          break;
        end
        stream_in_packet = inside_after(decoded(expected[0]));
        void'(expected.pop_front());
      end
      settle_words = 0;
      lead_allowed = 0;
      lead = 0;
      while (stream_in_packet && expected.size() > 0 && lead < CLI_BLOCKS - 1) begin
        stream_in_packet = inside_after(decoded(expected[0]));
        void'(expected.pop_front());
        lead++;
      end
      if (stream_in_packet)
        fail("the stream came back from a settle inside a packet");
      close_pending = 1'b0;
    end

    // the first stream block after Local Fault inside a packet becomes an error block
    if (close_pending && expected.size() > 0 && !resumes(expected[0].block)) begin
      close_pending = 1'b0;
      if (kind(b) != ERROR) begin
        fail($sformatf("packet cut by Local Fault not closed, got %s", kind(b).name()));
      end else begin
        closes++;
        last_ordered_set = 1'b0;
        stream_in_packet = inside_after(decoded(expected[0]));
        void'(expected.pop_front());
        return;
      end
    end
    if (close_pending && expected.size() > 0)
      close_pending = 1'b0;

    if (expected.size() > 0 && (expected[0].block == b || (kind(b) == ERROR && expected[0].corrupt))) begin
      if (kind(b) == DATA && read_cycle.exists(b)) begin
        int latency;
        latency = cycle - read_cycle[b] - (stalls - read_stalls[b] - int'(!u_rate.taking));
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
        read_cycle.delete(b);
        read_stalls.delete(b);
      end
      if (expected[0].corrupt)
        replaced++;
      stream_in_packet = inside_after(decoded(expected[0]));
      last_ordered_set = kind(b) == ORDERED_SET;
      last_block       = b;
      void'(expected.pop_front());
      return;
    end

    // Between packets the adapter inserts copies of an ordered set that it has just
    // passed on, and idles otherwise.
    if (!stream_in_packet && last_ordered_set && b == last_block) begin
      copies_inserted++;
      return;
    end

    if (kind(b) == IDLE && !stream_in_packet) begin
      if (last_ordered_set)
        fail("idle inserted behind an ordered set");
      idles_inserted++;
      return;
    end

    fail($sformatf("client got %s block %h, expected %s", kind(b).name(), b,
                   expected.size() > 0 ? kind(expected[0].block).name() : "nothing"));
  endfunction

  // rd_en and cli_valid are checked against the gap pattern, the data against the stream
  int gap_skip = 1;
  int gap_run = 0;
  int gap_start = 0;
  int last_gap_start = -1;
  int gaps = 0;
  int flush_cycles = 0;
  int unlocked_cycles = 0;

  always @(negedge tx_clk) begin
    cycle++;
    // Local Fault goes out up to two cycles after the settle ends
    settle_tail = u_rate.settle ? 2 : (settle_tail > 0 ? settle_tail - 1 : 0);
    if (u_rate.took && u_rate.settle && !u_rate.release_word)
      settle_words++;
    if (u_rate.release_word) begin
      settle_release = 1'b1;
      lead_allowed   = CLI_BLOCKS - 1;
    end
    if (!u_rate.taking)
      stalls++;
    if (fault_window > 0 && rd_lock && !rd_flush)
      fault_window--;
    // latency is measured on clean data blocks, which are unique
    if (rd_en) begin
      for (int i = 0; i < CLI_BLOCKS; i++) begin
        block_t b;
        b = memory[rd_addr][141 * (i / 2) + 66 * (i % 2) +: 66];
        if (kind(b) == DATA && memory[rd_addr][141 * (i / 2) +: 141] == ecc_encode(memory[rd_addr][141 * (i / 2) +: 132])) begin
          read_cycle[b]  = cycle;
          read_stalls[b] = stalls;
        end
      end
    end
    if (tx_rst_n && checking) begin
      if (!cli_valid) begin
        if (gap_run == 0)
          gap_start = cycle;
        gap_run++;
      end else if (gap_run > 0) begin
        if (gap_skip > 0) begin
          gap_skip--;
          last_gap_start = -1;
        end else begin
          if (gap_run != marker_gap)
            fail($sformatf("marker gap of %0d cycles", gap_run));
          if (last_gap_start >= 0 && gap_start - last_gap_start != marker_period)
            fail($sformatf("marker gaps %0d cycles apart", gap_start - last_gap_start));
          last_gap_start = gap_start;
        end
        gap_run = 0;
        gaps++;
      end
      if (cli_valid)
        for (int i = 0; i < CLI_BLOCKS; i++)
          take_output(cli_data[66 * i +: 66]);
      if (settle_tail > 0 && (ev_underrun || ev_idle_inserted))
        fail("underrun or insertion event in a settle");
      if (ev_underrun)
        underruns++;
      if (ev_idle_inserted)
        inserted_events++;
      sec_events += $countones(ev_sec);
      ded_events += $countones(ev_ded);
      if (flush_cycles >= 2 && (rd_ptr != '0 || rd_en))
        fail("read pointer not zero or a read in flush");
      if (unlocked_cycles >= 2 && rd_en)
        fail("read while the write side is out of lock");
    end
    if (tx_rst_n && u_rate.stored != u_rate.sram_valid + u_rate.read_valid + u_rate.check_valid + u_rate.word_valid)
      fail("word count of the read pipeline is off");
    // reads go on in a gap only into a free stage of the read pipeline
    if (tx_rst_n && checking && rd_en && u_rate.in_gap && u_rate.stored == 3'd4)
      fail("read in a marker gap with the read pipeline full");
    flush_cycles = rd_flush ? flush_cycles + 1 : 0;
    unlocked_cycles = rd_lock ? 0 : unlocked_cycles + 1;
  end

  // Phases

  task automatic tx_cycles(int count);
    repeat (count) @(negedge tx_clk);
  endtask

  task automatic start_flush();
    @(negedge tx_clk);
    rd_flush = 1'b1;
    fault_window = 1000000;
    @(negedge core_clk);
    flushing = 1'b1;
    write_rate = 0.0;
    wr_ptr = '0;
  endtask

  task automatic end_flush(real rate);
    tx_cycles(6);
    expected.delete();
    read_cycle.delete();
    read_stalls.delete();
    source.pending.delete();
    stream_in_packet = 1'b0;
    last_ordered_set = 1'b0;
    close_pending    = 1'b0;
    writer_in_packet = 1'b0;
    @(negedge core_clk);
    flushing = 1'b0;
    @(negedge tx_clk);
    rd_flush = 1'b0;
    fault_window = 10;
    write_rate = rate;
    settle_words = 0;
    settle_release = 1'b0;
  endtask

  int underruns_before;
  int gaps_before;
  int inserted_before;
  int faults_before;
  int idles_before;
  int copies_before;

  // tx_clk 781.25 MHz against core_clk 1475 MHz, in words per core cycle
  localparam real CLIENT_RATE = 1280.0 / 678.0;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    source = new(seed);

    tx_cycles(5);
    tx_rst_n = 1'b1;
    checking = 1'b1;
    fault_window = 1000000;
    tx_cycles(3);

    // 1. Start from flush, lock after the first words: idles until the buffer holds the
    //    low mark, then every word, with idles inserted as the writer runs 2% slow.
    $display("rate_tb: start and steady run, writer slower than the client");
    end_flush(0.98 / CLIENT_RATE);
    rd_lock = 1'b0;
    fault_window = 1000000;
    tx_cycles(10);
    rd_lock = 1'b1;
    fault_window = 10;
    wait (!u_rate.settle);
    tx_cycles(20);
    if (settle_words != 0 || settles == 0)
      fail("the stream did not come back after the settle");
    faults_before = faults_out;
    tx_cycles(3000);
    if (faults_out != faults_before)
      fail($sformatf("%0d Local Fault blocks in a steady run", faults_out - faults_before));
    if (underruns != 0)
      fail("underrun in a steady run");
    if (idles_inserted == 0 || inserted_events == 0)
      fail("no idles inserted with a slow writer");
    if (gaps < 8)
      fail("marker gaps missing");

    // 2. Writer faster than the client: the buffer stays near the writer's limit of 30
    //    words, standing in for deletion on the write side, and nothing is inserted.
    $display("rate_tb: writer faster than the client");
    write_limit = 30;
    write_rate  = 1.02 / CLIENT_RATE;
    tx_cycles(500);
    inserted_before = inserted_events;
    faults_before   = faults_out;
    tx_cycles(2000);
    if (inserted_events != inserted_before)
      fail("idles inserted with the buffer above the low mark");
    if (faults_out != faults_before)
      fail("Local Fault with a full buffer");
    write_limit = BUFFER_WORDS - 2;

    // 3. Writer pauses inside a packet until the buffer runs dry: Local Fault, one
    //    underrun event, then an error block when data resumes.
    $display("rate_tb: underrun inside a packet");
    write_rate = 0.98 / CLIENT_RATE;
    source.min_packet = 300;
    source.max_packet = 400;
    repeat (3) begin
      tx_cycles(200);
      underruns_before = underruns;
      underrun_allowed = 1'b1;
      pause_in_packet  = 1'b1;
      tx_cycles(120);
      pause_in_packet  = 1'b0;
      tx_cycles(100);
      underrun_allowed = 1'b0;
      if (underruns != underruns_before + 1)
        fail($sformatf("%0d underrun events for one empty buffer", underruns - underruns_before));
    end
    if (closes == 0)
      fail("no packet closed after an underrun");
    source.min_packet = 8;
    source.max_packet = 60;

    // 4. Lock lost on the write side: Local Fault, the read side holds, then goes on.
    $display("rate_tb: lock loss");
    repeat (4) begin
      tx_cycles(source.range(50, 150));
      rd_lock = 1'b0;
      fault_window = 1000000;
      tx_cycles(source.range(3, 40));
      rd_lock = 1'b1;
      fault_window = 10;
    end
    tx_cycles(300);

    // 5. Single and double errors in the buffer
    $display("rate_tb: ECC errors");
    corrupt_every = 7;
    corrupt_bits  = 1;
    tx_cycles(400);
    corrupt_bits  = 2;
    tx_cycles(400);
    corrupt_every = 0;
    tx_cycles(100);
    if (sec_events != single_errors || ded_events != double_errors)
      fail($sformatf("%0d SEC and %0d DED events for %0d single and %0d double errors", sec_events, ded_events, single_errors, double_errors));
    if (replaced != 2 * double_errors)
      fail($sformatf("%0d blocks replaced for %0d double errors", replaced, double_errors));

    // 6. A writer at a tenth of the rate leaves holes in the read pipeline, which fill
    //    while a word waits for the low mark and in the gaps. A packet longer than the low
    //    mark can run dry here.
    $display("rate_tb: slow writer");
    marker_period    = 17'd40;
    gap_skip         = 1;
    write_rate       = 0.1 / CLIENT_RATE;
    gaps_before      = gaps;
    underrun_allowed = 1'b1;
    tx_cycles(1500);
    // a packet that runs dry as the writer speeds up shows it a pipeline later
    write_rate = 0.98 / CLIENT_RATE;
    tx_cycles(20);
    underrun_allowed = 1'b0;
    if (gaps - gaps_before < 1500 / 40 - 2)
      fail($sformatf("%0d marker gaps in 1500 cycles of a period of 40", gaps - gaps_before));
    marker_period = 17'd300;
    gap_skip      = 1;
    tx_cycles(300);

    // 7. Ordered sets only, as under Remote Fault, from a slow writer: the adapter inserts
    //    copies of them and never an idle.
    $display("rate_tb: ordered sets inserted in a fault stream");
    source.pending.delete();
    source.idle_percent = 0;
    source.os_percent   = 100;
    tx_cycles(300);
    idles_before  = idles_inserted;
    copies_before = copies_inserted;
    tx_cycles(2000);
    if (copies_inserted == copies_before)
      fail("no ordered set inserted in a fault stream");
    if (idles_inserted != idles_before)
      fail($sformatf("%0d idles inserted in a fault stream", idles_inserted - idles_before));

    // Packets cut by an ordered set: the adapter splits behind it inside the word and
    // fills the rest of the word with its copies.
    source.pending.delete();
    source.idle_percent = 20;
    source.os_percent   = 5;
    source.cut_percent  = 60;
    copies_before = copies_inserted;
    tx_cycles(3000);
    if (copies_inserted == copies_before)
      fail("no ordered set inserted behind a packet cut by one");
    source.cut_percent = 0;
    tx_cycles(300);

    // 8. Longer gaps, then flush in mid-traffic
    $display("rate_tb: gap change and flush");
    start_flush();
    marker_period = 17'd150;
    marker_gap    = 4'd7;
    gap_skip      = 1;
    end_flush(0.98 / CLIENT_RATE);
    tx_cycles(1500);
    start_flush();
    end_flush(0.98 / CLIENT_RATE);
    tx_cycles(1500);

    // 9. tx side reset in mid-traffic, with the flush that the top gives it
    $display("rate_tb: tx reset");
    start_flush();
    tx_rst_n = 1'b0;
    tx_cycles(4);
    if (cli_valid)
      fail("cli_valid high in reset");
    tx_rst_n = 1'b1;
    last_gap_start = -1;
    gap_run  = 0;
    gap_skip = 1;
    end_flush(0.98 / CLIENT_RATE);
    tx_cycles(1500);

    // 10. Restarts with the writer ahead of its line: a flush ends into a burst at the
    //     full rate, then the writer pauses until it is back on its line. Long packets
    //     start on the lead, and the settle must keep them from running dry.
    $display("rate_tb: restarts with the writer ahead");
    source.min_packet = 100;
    source.max_packet = 190;
    underruns_before = underruns;
    for (int restart = 0; restart < 10; restart++) begin
      int burst;
      burst = source.range(20, 45);
      start_flush();
      end_flush(1.9 / CLIENT_RATE);
      tx_cycles(burst);
      write_rate = 0.0;
      tx_cycles(burst);
      write_rate = 0.99 / CLIENT_RATE;
      tx_cycles(source.range(600, 900));
    end
    if (underruns != underruns_before)
      fail($sformatf("%0d underruns after restarts with the writer ahead", underruns - underruns_before));
    source.min_packet = 8;
    source.max_packet = 60;

    $display("rate_tb: %0d words written, %0d blocks out, %0d idles and %0d ordered sets inserted (%0d events), %0d Local Fault, %0d underruns, %0d closed, %0d replaced, %0d gaps, latency %0d..%0d",
             words_written, blocks_out, idles_inserted, copies_inserted, inserted_events, faults_out, underruns, closes, replaced, gaps, latency_min, latency_max);
    if (latency_max > 6)
      fail($sformatf("read to client took %0d cycles", latency_max));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL");
    $finish;
  end

  initial begin
    #(100 * 1000 * 1000);
    $error("rate_tb: watchdog");
    $finish;
  end

endmodule
