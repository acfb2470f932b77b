// Directed bench of cfg_clk, cfg_phase and the reset release order, with rst_n moved across the core_clk period
`timescale 1ps/1ps

module cfg_phase_tb;
  import dmp_pkg::*;

  localparam int CORE_HALF   = 339;
  localparam int PERIOD      = 2 * CORE_HALF;
  localparam int DRIVE_DELAY = 50;
  localparam int TIMEOUT     = 80;

  // register offsets
  localparam logic [11:0] ID       = 12'h000;
  localparam logic [11:0] SCRATCH  = 12'h008;
  localparam logic [11:0] PORT_REG = 12'h10C;
  localparam logic [31:0] ID_VALUE = 32'h444D_5001;

  // check groups
  localparam int PULSE    = 0;
  localparam int RELATION = 1;
  localparam int ORDER    = 2;
  localparam int LOCK     = 3;
  localparam int ACCESS   = 4;
  localparam int GROUPS   = 5;

  string group_names [GROUPS] = '{"PULSE", "RELATION", "ORDER", "LOCK", "ACCESS"};
  int    failures [GROUPS];
  bit    failed_in_operation [GROUPS];
  int    resets;

  // The first failures of a group are printed, and its first one after a later reset
  function automatic void fail(int group, string message);
    if (failures[group] < 5 || (resets > 1 && !failed_in_operation[group]))
      $error("%s at %0d ps: %s", group_names[group], $time, message);
    if (resets > 1)
      failed_in_operation[group] = 1;
    failures[group]++;
  endfunction

  logic             core_clk_in;
  logic [PORTS-1:0] tx_clk_in;
  logic             scan_clk;
  logic             test_mode;
  logic             rst_n;
  logic             core_clk;
  logic             cfg_clk;
  logic [PORTS-1:0] tx_clk;
  logic             cfg_rst_n;
  logic             core_rst_n;
  logic [PORTS-1:0] tx_rst_n;
  logic             cfg_phase;

  logic [11:0] awaddr;
  logic        awvalid;
  logic        awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [11:0] araddr;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;
  logic        irq;

  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_data;
  logic [3:0]  req_strobe;
  logic        resp_valid;

  dmp_clkrst u_clkrst (
    .core_clk_in (core_clk_in),
    .tx_clk_in   (tx_clk_in),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .rst_n       (rst_n),
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .tx_clk      (tx_clk),
    .cfg_rst_n   (cfg_rst_n),
    .core_rst_n  (core_rst_n),
    .tx_rst_n    (tx_rst_n),
    .cfg_phase   (cfg_phase)
  );

  // The register bus ends at once in the turn, so a port page reads as 0.
  dmp_regs u_regs (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .irq           (irq),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .req_strobe    (req_strobe),
    .resp_valid    (resp_valid),
    .resp_data     (32'd0),
    .irq_ports     ('0)
  );

  dmp_regbus_turn u_turn (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .req_valid  (req_valid),
    .resp_valid (resp_valid)
  );

  // clocks
  initial begin
    core_clk_in = 1'b0;
    tx_clk_in   = '0;
    scan_clk    = 1'b0;
    test_mode   = 1'b0;
  end

  always #CORE_HALF core_clk_in = ~core_clk_in;

  // core_clk rises at CORE_HALF + n * PERIOD, which numbers the edges without
  // depending on the order of events inside a time step
  function automatic longint edge_at(longint at);
    if (at < CORE_HALF || (at - CORE_HALF) % PERIOD != 0)
      return 0;
    return (at - CORE_HALF) / PERIOD + 1;
  endfunction

  function automatic longint edges_upto(longint at);
    if (at < CORE_HALF)
      return 0;
    return (at - CORE_HALF) / PERIOD + 1;
  endfunction

  function automatic bit slave_busy();
    return awready === 1'b1 || wready === 1'b1 || arready === 1'b1 || bvalid === 1'b1 || rvalid === 1'b1 ||
           irq === 1'b1;
  endfunction

  // reset bookkeeping, with the start taken as a fall of rst_n
  longint fall_time = 0;
  longint rise_time = -1;
  longint rise_upto;
  bit     releasing;
  longint capture_edge;
  int     released_rises;
  bit     cfg_released;
  bit     core_released;
  bit     phase_started;

  // figures
  int     runts;
  int     runt_min = PERIOD;
  int     runt_max;
  int     runt_zero;
  int     phase_glitches;
  int     release_glitches;
  int     capture_counts [2];
  int     flipped;
  int     last_parity = -1;
  int     drop_wrong;
  int     drop_right;
  int     accepted_min = 1000;
  int     accepted_max;
  int     accesses;
  int     falls_in_release;
  int     falls_in_access;

  // model master state
  string  master_fault;
  logic   phase_sample;
  bit     master_locked;
  bit     master_ever_locked;
  longint master_parity;
  bit     master_synced;
  bit     master_first;
  longint belief_edge;
  bit     belief;
  bit     lock_required;

  int          operation;
  bit          active;
  bit          operation_write;
  logic [31:0] expected;
  logic [31:0] token;
  longint      issued_edge;

  // cfg_clk edges
  longint cfg_rise_time = -1;
  longint cfg_rise_edge;
  longint cfg_change_time;
  logic   cfg_previous;
  logic   phase_before;
  bit     expect_toggle;

  always @(negedge rst_n) begin
    if (releasing && !core_released)
      falls_in_release++;
    if (active)
      falls_in_access++;
    fall_time = $time;
    releasing = 0;
    resets++;
    #1;
    if (cfg_rst_n !== 1'b0 || core_rst_n !== 1'b0 || u_clkrst.divider_rst_n !== 1'b0)
      fail(ORDER, $sformatf("a synchronizer did not assert at once (cfg %b core %b divider %b)",
                            cfg_rst_n, core_rst_n, u_clkrst.divider_rst_n));
    if (cfg_phase !== 1'b0)
      fail(RELATION, "cfg_phase is not 0 at once when rst_n falls");
    if (slave_busy())
      fail(ACCESS, "AXI ready, valid or irq high once rst_n has fallen");
    @(posedge core_clk);
    #1;
    if (rst_n === 1'b0 && cfg_clk !== 1'b0)
      fail(ORDER, "cfg_clk still high one core_clk edge after rst_n fell");
  end

  always @(posedge rst_n) begin
    rise_time      = $time;
    rise_upto      = edges_upto($time);
    releasing      = 1;
    capture_edge   = 0;
    released_rises = 0;
    cfg_released   = 0;
    core_released  = 0;
    phase_started  = 0;
  end

  // phase widths
  always @(cfg_clk) begin
    longint width;
    width = $time - cfg_change_time;
    if ($time == 0 || cfg_previous !== 1'b1 && cfg_previous !== 1'b0)
      width = PERIOD;
    if (cfg_clk === 1'b0 && width < PERIOD) begin
      if ($time == fall_time) begin
        runts++;
        if (width < runt_min)
          runt_min = int'(width);
        if (width > runt_max)
          runt_max = int'(width);
        if (width == 0)
          runt_zero++;
      end else begin
        fail(PULSE, $sformatf("cfg_clk high for %0d ps", width));
      end
    end
    if (cfg_clk === 1'b1 && width < PERIOD)
      fail(PULSE, $sformatf("cfg_clk low for %0d ps", width));
    cfg_change_time = $time;
    cfg_previous = cfg_clk;
  end

  // release order
  // A synchronizer can pass a release for zero time when rst_n falls on the clock edge
  // that releases it, so such edges are counted and not judged.
  always @(posedge u_clkrst.u_divider_rst.stages[0]) begin
    longint after;
    if ($time == fall_time) begin
      release_glitches++;
    end else if (!releasing || capture_edge != 0) begin
      fail(ORDER, "divider synchronizer took a release that rst_n did not give");
    end else begin
      capture_edge = edge_at($time);
      after = capture_edge - rise_upto;
      if (after == 1 || (after == 0 && rise_time == $time)) begin
        capture_counts[after]++;
      end else begin
        fail(ORDER, $sformatf("divider synchronizer took the release %0d edges after rst_n rose", after));
      end
    end
  end

  always @(posedge u_clkrst.divider_rst_n) begin
    if ($time == fall_time)
      release_glitches++;
    else if (!releasing || edge_at($time) != capture_edge + 1)
      fail(ORDER, $sformatf("divider released at edge %0d, expected %0d", edge_at($time), capture_edge + 1));
  end

  always @(posedge cfg_clk) begin
    cfg_rise_time = $time;
    cfg_rise_edge = edge_at($time);
    phase_before  = cfg_phase;
    expect_toggle = cfg_rst_n === 1'b1 && rst_n === 1'b1;

    if (cfg_rise_edge == 0)
      fail(PULSE, "cfg_clk rose away from a core_clk rising edge");
    if (rst_n !== 1'b1 && $time != fall_time)
      fail(ORDER, "cfg_clk rose while rst_n was low");

    if (releasing && !cfg_released) begin
      released_rises++;
      if (released_rises == 1) begin
        if (cfg_rise_edge != capture_edge + 2)
          fail(ORDER, $sformatf("first cfg_clk edge %0d core edges after the capture, expected 2",
                                cfg_rise_edge - capture_edge));
        if (last_parity >= 0 && last_parity != cfg_rise_edge % 2)
          flipped++;
      end
    end
    if (rst_n === 1'b1)
      last_parity = int'(cfg_rise_edge % 2);
  end

  always @(posedge cfg_rst_n) begin
    if ($time == fall_time) begin
      release_glitches++;
    end else if (!releasing || cfg_released) begin
      fail(ORDER, "cfg_clk domain released outside a release");
    end else begin
      cfg_released = 1;
      if (released_rises != 4 || edge_at($time) != capture_edge + 8)
        fail(ORDER, $sformatf("cfg_clk domain released after %0d cfg_clk edges at core edge %0d, expected 4 and %0d",
                              released_rises, edge_at($time) - capture_edge, 8));
    end
  end

  always @(posedge core_rst_n) begin
    if ($time == fall_time) begin
      release_glitches++;
    end else if (!releasing || !cfg_released || core_released) begin
      fail(ORDER, "core_clk domain released before the cfg_clk domain");
    end else begin
      core_released = 1;
      if (edge_at($time) != capture_edge + 10)
        fail(ORDER, $sformatf("core_clk domain released %0d edges after the capture, expected 10",
                              edge_at($time) - capture_edge));
    end
  end

  // cfg_phase against cfg_clk
  always @(cfg_phase) begin
    if ($time == fall_time) begin
      if (cfg_phase === 1'b1)
        phase_glitches++;
    end else if ($time != cfg_rise_time || cfg_rst_n !== 1'b1) begin
      fail(RELATION, $sformatf("cfg_phase changed to %b away from a cfg_clk edge of the running domain", cfg_phase));
    end else if (releasing && !phase_started) begin
      phase_started = 1;
      if (cfg_phase !== 1'b1 || edge_at($time) != capture_edge + 10)
        fail(RELATION, $sformatf("first cfg_phase change to %b at %0d edges after the capture, expected 1 and 10",
                                 cfg_phase, edge_at($time) - capture_edge));
    end
  end

  always @(negedge core_clk) begin
    if (expect_toggle && cfg_rise_time == $time - CORE_HALF && fall_time < cfg_rise_time && cfg_phase === phase_before)
      fail(RELATION, "cfg_phase did not toggle on a cfg_clk edge");
    if ($time > 0 && cfg_rst_n !== 1'b1 && cfg_phase !== 1'b0)
      fail(RELATION, "cfg_phase is not 0 while the cfg_clk domain is in reset");
  end

  // model master
  // It keeps the register master's rule: a change of cfg_phase seen at a core edge marks
  // the edge before as a cfg_clk edge, and no access starts before such a change.
  // +master_fault=late takes the edge of the change itself, and +master_fault=once keeps
  // the first phase it found for the whole run.
  initial begin
    if (!$value$plusargs("master_fault=%s", master_fault))
      master_fault = "";
    awaddr  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    araddr  = '0;
    arvalid = 1'b0;
    rready  = 1'b0;
  end

  always @(posedge core_clk) begin
    longint edge_now;
    logic   sample;
    bit     drive;
    bit     done;
    logic [11:0] next_awaddr;
    logic        next_awvalid;
    logic [31:0] next_wdata;
    logic [3:0]  next_wstrb;
    logic        next_wvalid;
    logic        next_bready;
    logic [11:0] next_araddr;
    logic        next_arvalid;
    logic        next_rready;

    edge_now = edge_at($time);
    sample   = cfg_phase;

    // phase tracking, on every edge
    if (sample !== phase_sample && phase_sample !== 1'bx) begin
      if (master_fault != "once" || !master_ever_locked) begin
        master_parity = (master_fault == "late") ? edge_now % 2 : (edge_now - 1) % 2;
        master_locked = 1;
        master_ever_locked = 1;
      end
      if (rst_n !== 1'b1 && sample === 1'b0) begin
        if (master_parity == last_parity)
          drop_right++;
        else
          drop_wrong++;
      end
      if (rst_n === 1'b1 && !master_synced) begin
        master_synced = 1;
        lock_required = 1;
      end
    end
    phase_sample = sample;
    drive = master_locked && edge_now % 2 == master_parity;
    belief_edge = edge_now;
    belief = drive;
    if (slave_busy())
      lock_required = 1;

    // slave outputs held in reset
    if ((cfg_rst_n !== 1'b1 || core_rst_n !== 1'b1) && slave_busy())
      fail(ACCESS, "AXI ready, valid or irq high while a domain behind the port is in reset");

    next_awaddr  = awaddr;
    next_awvalid = awvalid;
    next_wdata   = wdata;
    next_wstrb   = wstrb;
    next_wvalid  = wvalid;
    next_bready  = bready;
    next_araddr  = araddr;
    next_arvalid = arvalid;
    next_rready  = rready;

    if (rst_n !== 1'b1) begin
      master_synced = 0;
      master_first  = 1;
      active        = 0;
      operation     = 0;
      next_awvalid  = 1'b0;
      next_wvalid   = 1'b0;
      next_arvalid  = 1'b0;
      next_bready   = 1'b0;
      next_rready   = 1'b0;
    end else if (master_synced && drive) begin
      done = 0;
      if (active) begin
        if (awvalid && awready)
          next_awvalid = 1'b0;
        if (wvalid && wready)
          next_wvalid = 1'b0;
        if (arvalid && arready) begin
          next_arvalid = 1'b0;
          if (master_first) begin
            master_first = 0;
            if (edge_now - capture_edge < accepted_min)
              accepted_min = int'(edge_now - capture_edge);
            if (edge_now - capture_edge > accepted_max)
              accepted_max = int'(edge_now - capture_edge);
          end
        end
        if (operation_write && bvalid) begin
          done = 1;
          if (awvalid && !awready || wvalid && !wready)
            fail(ACCESS, "write response before the write was taken");
          if (bresp !== 2'b00)
            fail(ACCESS, $sformatf("write response %b", bresp));
        end
        if (!operation_write && rvalid) begin
          done = 1;
          if (arvalid && !arready)
            fail(ACCESS, "read data before the read was taken");
          if (rresp !== 2'b00 || rdata !== expected)
            fail(ACCESS, $sformatf("read of %h gave %h (response %b), expected %h", araddr, rdata, rresp, expected));
        end
        if (done) begin
          active = 0;
          accesses++;
          operation = (operation == 4) ? 1 : operation + 1;
        end else if (edge_now - issued_edge > TIMEOUT) begin
          fail(ACCESS, $sformatf("access %0d not answered within %0d core cycles", operation, TIMEOUT));
          active = 0;
          next_awvalid = 1'b0;
          next_wvalid  = 1'b0;
          next_arvalid = 1'b0;
        end
      end

      // issue the next access on the same edge
      if (!active) begin
        active = 1;
        issued_edge = edge_now;
        operation_write = operation == 1;
        next_bready = 1'b1;
        next_rready = 1'b1;
        case (operation)
          0: begin
            next_araddr = SCRATCH;
            expected = '0;
          end
          1: begin
            token = $urandom;
            next_awaddr = SCRATCH;
            next_wdata = token;
            next_wstrb = 4'hF;
          end
          2: begin
            next_araddr = SCRATCH;
            expected = token;
          end
          3: begin
            next_araddr = PORT_REG;
            expected = '0;
          end
          default: begin
            next_araddr = ID;
            expected = ID_VALUE;
          end
        endcase
        next_awvalid = operation_write;
        next_wvalid  = operation_write;
        next_arvalid = !operation_write;
      end
    end

    #DRIVE_DELAY;
    awaddr  = next_awaddr;
    awvalid = next_awvalid;
    wdata   = next_wdata;
    wstrb   = next_wstrb;
    wvalid  = next_wvalid;
    bready  = next_bready;
    araddr  = next_araddr;
    arvalid = next_arvalid;
    rready  = next_rready;
  end

  // master on the right edge
  always @(negedge core_clk) begin
    bit truth;
    truth = cfg_rise_time == $time - CORE_HALF;
    if (rst_n !== 1'b1)
      lock_required = 0;
    if (lock_required && belief_edge == edge_at($time - CORE_HALF) && belief != truth)
      fail(LOCK, $sformatf("master takes core edge %0d as %s cfg_clk edge", belief_edge, belief ? "a" : "no"));
  end

  always @(awaddr or awvalid or wdata or wstrb or wvalid or bready or araddr or arvalid or rready) begin
    if (rst_n === 1'b1 && cfg_rise_time >= 0 && $time - cfg_rise_time >= PERIOD)
      fail(LOCK, $sformatf("master output changed %0d ps after cfg_clk rose", $time - cfg_rise_time));
  end

  // sweep
  // Every fall offset meets every rise offset. A fall offset is counted once from the core
  // edge where cfg_clk rises, so rst_n falls in its high phase, and once from the edge where
  // it falls. The time from a release to the next fall is random, so some falls come during
  // the release sequence and most in the middle of an access.
  int offsets [$];

  task automatic fall_at(bit in_high, int offset);
    if (in_high) begin
      @(negedge cfg_clk);
    end else begin
      @(posedge cfg_clk);
    end
    @(posedge core_clk_in);
    if (offset > 0)
      #(offset);
    rst_n = 1'b0;
  endtask

  task automatic rise_at(int offset);
    repeat (9 + $urandom_range(3))
      @(posedge core_clk_in);
    if (offset > 0)
      #(offset);
    rst_n = 1'b1;
  endtask

  initial begin
    int step;
    int gap;
    int failed;

    // every ps at the edges, and every step ps between them
    if (!$value$plusargs("step=%d", step))
      step = 13;
    for (int offset = 0; offset < PERIOD; offset++) begin
      if (offset < 4 || offset > PERIOD - 5 || (offset > CORE_HALF - 5 && offset < CORE_HALF + 5) ||
          offset % step == 0)
        offsets.push_back(offset);
    end

    rst_n = 1'b0;
    rise_at(100);

    foreach (offsets[fall]) begin
      foreach (offsets[rise]) begin
        for (int in_high = 0; in_high < 2; in_high++) begin
          gap = ($urandom_range(5) == 0) ? $urandom_range(12) : 20 + $urandom_range(100);
          repeat (gap)
            @(posedge core_clk_in);
          fall_at(in_high[0], offsets[fall]);
          rise_at(offsets[rise]);
        end
      end
    end
    repeat (60)
      @(posedge core_clk_in);

    $display("offsets %0d, resets %0d, accesses %0d", offsets.size(), resets, accesses);
    $display("falls during a release %0d, during an access %0d", falls_in_release, falls_in_access);
    if (runts == 0)
      $display("runt high phase at the fall: none");
    else
      $display("runt high phase at the fall: %0d falls, %0d to %0d ps, %0d of zero width", runts, runt_min, runt_max,
               runt_zero);
    $display("cfg_phase high for zero time at the fall: %0d", phase_glitches);
    $display("synchronizer outputs high for zero time at the fall: %0d", release_glitches);
    $display("divider synchronizer took the release at the edge of the rise %0d times, at the next %0d times",
             capture_counts[0], capture_counts[1]);
    $display("cfg_clk came back on the other core edge after %0d of %0d resets", flipped, resets);
    $display("cfg_phase falling at rst_n: master kept its phase %0d times, took the wrong one %0d times", drop_right,
             drop_wrong);
    $display("first access taken %0d to %0d core edges after the capture", accepted_min, accepted_max);
    failed = 0;
    for (int group = 0; group < GROUPS; group++) begin
      $display("%s %s (%0d)", group_names[group], failures[group] == 0 ? "PASS" : "FAIL", failures[group]);
      if (failures[group] != 0)
        failed++;
    end
    $display("%0d passed, %0d failed", GROUPS - failed, failed);
    $finish;
  end

endmodule
