// Top-level testbench of dmp_top, scored by the reference model
module dmp_tb;

  import dmp_pkg::*;
  import dmp_model_pkg::*;

  localparam int MAX_BYTES = PLD_BITS / 8;
  localparam real TX_NOMINAL_PS = 1280.0;
  localparam real CORE_DEFAULT_NS = 0.67797;
  localparam real CLIENT_MARKER_SHARE = 4.0 / 81920.0;

  // Register map
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_PARAMS    = 12'h004;
  localparam logic [11:0] REG_SCRATCH   = 12'h008;
  localparam logic [11:0] REG_IRQ_PORTS = 12'h010;

  localparam logic [7:0] CTRL       = 8'h00;
  localparam logic [7:0] MARKER     = 8'h04;
  localparam logic [7:0] THRESH     = 8'h08;
  localparam logic [7:0] STATUS     = 8'h0C;
  localparam logic [7:0] EVENTS     = 8'h10;
  localparam logic [7:0] IRQ_EN     = 8'h14;
  localparam logic [7:0] CNT_LOCK   = 8'h18;
  localparam logic [7:0] CNT_FLOW   = 8'h1C;
  localparam logic [7:0] ECC_COUNT  = 8'h20;
  localparam logic [7:0] ECC_INJECT = 8'h24;
  localparam logic [7:0] CNT_IDLE   = 8'h28;

  localparam int EV_ECC_SEC = 3;

  localparam logic [31:0] ID_VALUE      = 32'h444D_5001;
  localparam logic [31:0] PARAMS_VALUE  = {8'h00, 8'd64, 4'h0, 4'd8, 4'h0, 4'(BLOCK_LANES)};
  localparam logic [31:0] MARKER_RESET  = {4'h0, 4'd4, 7'h0, 17'd81920};
  localparam int FILL_LOW_RESET  = 3;
  localparam int FILL_HIGH_RESET = 8;
  localparam logic [31:0] THRESH_RESET  = {17'h0, 7'(FILL_HIGH_RESET), 1'b0, 7'(FILL_LOW_RESET)};

  // Worst-case lock times of the specification for L = 4, in core cycles at one candidate per
  // cycle or more. The client sees lock later by the write side's restart, the read side's
  // settle and the rest of a frame in progress at its end.
  localparam int LOCK_BOUND_TRAFFIC  = 257 * 4 + 4858;
  localparam int LOCK_BOUND_ALL_IDLE = 257 * 4 + 6320;
  localparam int LOCK_SEEN_LATENCY   = 650;

  // Access latency from issue to response, in cfg_clk cycles
  localparam int GLOBAL_ANSWER_CYCLES = 3;
  localparam int PORT_ANSWER_CYCLES   = 16;
  localparam int IRQ_CYCLES           = 16;

  // Ports of the design

  logic                     core_clk;
  logic                     scan_clk;
  logic                     rst_n;
  logic                     test_mode;
  logic                     scan_en;
  logic [15:0]              scan_in;
  logic [15:0]              scan_out;
  logic                     tx_clk [PORTS];
  logic [PLD_BITS-1:0]      pld_data [PORTS];
  logic [PLD_BYTE_BITS-1:0] pld_bytes [PORTS];
  logic [CLI_BITS-1:0]      cli_data [PORTS];
  logic                     cli_valid [PORTS];

  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;
  logic        cfg_phase;

  dmp_top dut (
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pld0_data     (pld_data[0]),
    .pld0_bytes    (pld_bytes[0]),
    .pld1_data     (pld_data[1]),
    .pld1_bytes    (pld_bytes[1]),
    .pld2_data     (pld_data[2]),
    .pld2_bytes    (pld_bytes[2]),
    .pld3_data     (pld_data[3]),
    .pld3_bytes    (pld_bytes[3]),
    .pld4_data     (pld_data[4]),
    .pld4_bytes    (pld_bytes[4]),
    .pld5_data     (pld_data[5]),
    .pld5_bytes    (pld_bytes[5]),
    .pld6_data     (pld_data[6]),
    .pld6_bytes    (pld_bytes[6]),
    .pld7_data     (pld_data[7]),
    .pld7_bytes    (pld_bytes[7]),
    .cli0_data     (cli_data[0]),
    .cli0_valid    (cli_valid[0]),
    .cli1_data     (cli_data[1]),
    .cli1_valid    (cli_valid[1]),
    .cli2_data     (cli_data[2]),
    .cli2_valid    (cli_valid[2]),
    .cli3_data     (cli_data[3]),
    .cli3_valid    (cli_valid[3]),
    .cli4_data     (cli_data[4]),
    .cli4_valid    (cli_valid[4]),
    .cli5_data     (cli_data[5]),
    .cli5_valid    (cli_valid[5]),
    .cli6_data     (cli_data[6]),
    .cli6_valid    (cli_valid[6]),
    .cli7_data     (cli_data[7]),
    .cli7_valid    (cli_valid[7]),
    .tx_clk_0      (tx_clk[0]),
    .tx_clk_1      (tx_clk[1]),
    .tx_clk_2      (tx_clk[2]),
    .tx_clk_3      (tx_clk[3]),
    .tx_clk_4      (tx_clk[4]),
    .tx_clk_5      (tx_clk[5]),
    .tx_clk_6      (tx_clk[6]),
    .tx_clk_7      (tx_clk[7]),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .cfg_phase     (cfg_phase)
  );

  // Run settings

  string       test_name;
  // A run may chain several tests ("+test=A:B"). Each part ends with finish_run, which
  // ends the simulation only after the last part.
  string       part_name;
  string       parts [$];
  int          parts_left;
  int          part_errors;
  int unsigned seed;
  real         core_period_ps;
  real         tx_period_ps [PORTS];
  bit          tx_running [PORTS];
  int          tx_ppm [PORTS];
  int          payload_ppm [PORTS];
  real         payload_marker_share [PORTS];
  int          marker_period [PORTS];
  int          marker_gap [PORTS];

  int          failures;
  longint      core_cycles;
  dmp_random   bench_random;

  function automatic real now_ps();
    return $realtime / 1ps;
  endfunction

  // A clock's first assignment at time 0 can be an edge when registers start random, so the
  // code on clock edges waits until the main block has set the bench up
  bit bench_ready;

  function automatic bit bench_started();
    return bench_ready && now_ps() >= 1.0;
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= 40)
      $display("ERROR %0t core cycle %0d: %s", $realtime, core_cycles, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE core cycle %0d: %s", core_cycles, text);
  endfunction

  function automatic logic [11:0] port_reg(int n, logic [7:0] offset);
    return 12'(12'h100 * (n + 1) + offset);
  endfunction

  function automatic void read_plusargs();
    real period_ns;
    int value;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace_port=%d", trace_port))
      trace_port = -1;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = 0;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = 1 << 40;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = CORE_DEFAULT_NS;
    core_period_ps = period_ns * 1000.0;
    default_rates();
  endfunction

  // +100 ppm on every tx_clk gives the 1279.87 ps of the constraints
  function automatic void default_rates();
    int value;
    for (int n = 0; n < PORTS; n++) begin
      tx_ppm[n] = 100;
      payload_ppm[n] = 0;
    end
    if ($value$plusargs("tx_ppm=%d", value))
      foreach (tx_ppm[n])
        tx_ppm[n] = value;
    if ($value$plusargs("payload_ppm=%d", value))
      foreach (payload_ppm[n])
        payload_ppm[n] = value;
  endfunction

  // Plusargs per port win over the settings of a test
  function automatic void read_port_plusargs();
    int value;
    for (int n = 0; n < PORTS; n++) begin
      if ($value$plusargs($sformatf("tx_ppm%0d=%%d", n), value))
        tx_ppm[n] = value;
      if ($value$plusargs($sformatf("payload_ppm%0d=%%d", n), value))
        payload_ppm[n] = value;
    end
  endfunction

  function automatic void set_tx_ppm(int n, int ppm);
    tx_ppm[n] = ppm;
    tx_period_ps[n] = TX_NOMINAL_PS / (1.0 + real'(ppm) * 1.0e-6);
  endfunction

  // Clocks

  initial begin : core_clock
    real edge_ps;
    read_plusargs();
    core_clk = 1'b0;
    edge_ps = 0.0;
    forever begin
      edge_ps += core_period_ps / 2.0;
      #((edge_ps - now_ps()) * 1ps);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    core_cycles++;

  // Edges are placed on an ideal time line and rounded, so the ppm offset holds on average
  for (genvar g = 0; g < PORTS; g++) begin : tx_clocks
    initial begin
      real edge_ps;
      tx_clk[g] = 1'b0;
      #(1ps);
      #((117.0 * g + 31.0) * 1ps);
      edge_ps = now_ps();
      forever begin
        if (!tx_running[g] && !tx_clk[g]) begin
          wait (tx_running[g]);
          edge_ps = now_ps();
        end
        edge_ps += tx_period_ps[g] / 2.0;
        #((edge_ps - now_ps()) * 1ps);
        tx_clk[g] = ~tx_clk[g];
      end
    end
  end

  // Payload drivers

  typedef enum {DRIVE_OFF, DRIVE_RATE, DRIVE_FULL} drive_mode_t;

  dmp_traffic        traffic [PORTS];
  dmp_payload        payload [PORTS];
  dmp_stream_checker scoreboard [PORTS];

  drive_mode_t drive_mode [PORTS];
  real         drive_rate [PORTS];
  real         drive_credit [PORTS];
  bit          drive_nonzero [PORTS];
  longint      drive_start_cycle [PORTS];
  bit          drive_over_count [PORTS];
  int          full_words [PORTS];
  dmp_random   drive_random [PORTS];

  // Bytes per core cycle that match the client rate less the marker share
  function automatic real client_bytes_per_core_cycle(int n);
    real blocks_257_per_tx_cycle;
    blocks_257_per_tx_cycle = real'(CLI_BLOCKS) / 4.0;
    return blocks_257_per_tx_cycle * 257.0 / 8.0 * core_period_ps / TX_NOMINAL_PS
           * (1.0 - payload_marker_share[n]) * (1.0 + real'(payload_ppm[n]) * 1.0e-6);
  endfunction

  function automatic void update_rate(int n);
    drive_rate[n] = client_bytes_per_core_cycle(n);
  endfunction

  // The random part keeps the payload within 64 bytes behind the line of its mean rate
  function automatic void drive_port(int n);
    int bytes;
    int count;
    logic [511:0] data;
    logic [511:0] junk;
    logic [511:0] mask;

    if (!bench_started()) begin
      pld_bytes[n] = '0;
      return;
    end

    case (drive_mode[n])
      DRIVE_OFF: begin
        bytes = 0;
      end
      DRIVE_FULL: begin
        bytes = MAX_BYTES;
        drive_credit[n] += drive_rate[n];
        full_words[n]++;
      end
      default: begin
        drive_credit[n] += drive_rate[n];
        bytes = int'($floor(drive_credit[n] + real'(drive_random[n].range(-30, 30))));
        if (bytes < 0)
          bytes = 0;
        if (bytes > MAX_BYTES)
          bytes = MAX_BYTES;
        if (drive_nonzero[n] && bytes == 0)
          bytes = 1;
      end
    endcase
    drive_credit[n] -= real'(bytes);

    if (payload[n] == null)
      bytes = 0;
    data = '0;
    if (bytes > 0)
      payload[n].next_word(bytes, data);

    // A count above 64 is taken as 64
    count = bytes;
    if (bytes == MAX_BYTES && drive_over_count[n] && drive_random[n].chance(50))
      count = drive_random[n].range(MAX_BYTES, (1 << PLD_BYTE_BITS) - 1);

    // Bytes past the count carry junk, which the design must ignore
    for (int i = 0; i < 16; i++)
      junk[32 * i +: 32] = drive_random[n].next();
    mask = (bytes == 0) ? '0 : ({512{1'b1}} >> (512 - 8 * bytes));
    data = (data & mask) | (junk & ~mask);
    pld_data[n] = data[PLD_BITS-1:0];
    pld_bytes[n] = PLD_BYTE_BITS'(count);
  endfunction

  // Inputs change on the falling core_clk edge, half a cycle away from every edge that samples them
  for (genvar g = 0; g < PORTS; g++) begin : drivers
    always @(negedge core_clk)
      drive_port(g);
  end

  // Starts a new stream on port n; junk bits put the first candidate that far ahead of a block
  function automatic void start_stream(int n, traffic_mode_t mode, int junk_bits);
    traffic[n] = new(seed * 1000 + 17 * n + 3, mode);
    traffic[n].max_length = packet_max;
    payload[n] = new(traffic[n], junk_bits, seed * 1000 + 29 * n + 5);
    scoreboard[n] = new($sformatf("port%0d", n));
    scoreboard[n].allow_fault(1);
    payload[n].attach(scoreboard[n]);
    drive_credit[n] = 0.0;
    drive_start_cycle[n] = core_cycles;
    update_rate(n);
    drive_mode[n] = DRIVE_RATE;
    feed[n] = 1;
    order_state[n] = ORDER_ANY;
    strict[n] = 0;
    lf_blocks[n] = 0;
    first_data_core[n] = -1;
  endfunction

  // A fresh scoreboard after a disturbance that the model can't follow block by block
  function automatic void restart_scoreboard(int n);
    scoreboard[n] = new($sformatf("port%0d", n));
    scoreboard[n].allow_fault(1);
    scoreboard[n].allow_cut(1);
    payload[n].attach(scoreboard[n]);
    strict[n] = 0;
  endfunction

  // Client monitors

  bit     feed [PORTS];
  bit     strict [PORTS];
  bit     valid_low_expected [PORTS];
  bit     only_idle [PORTS];
  bit     only_remote_fault [PORTS];
  bit     remote_fault_seen [PORTS];
  longint remote_fault_blocks [PORTS];
  longint tx_cycles [PORTS];
  longint words_received [PORTS];
  longint lf_blocks [PORTS];
  longint error_blocks [PORTS];
  longint idle_blocks [PORTS];
  longint first_data_core [PORTS];
  int     low_run [PORTS];
  int     stream_faults [PORTS];
  logic [10:0] types_seen [PORTS];

  bit     gap_check [PORTS];
  bit     gap_phase_known [PORTS];
  longint gap_last_start [PORTS];
  int     gaps_seen [PORTS];
  bit     reset_in_run [PORTS];

  // Where the client stream stands for the block order check. A Local Fault or error block
  // that may have cut a packet leaves it open whether data can follow.
  typedef enum {ORDER_ANY, ORDER_OUTSIDE, ORDER_INSIDE, ORDER_FAULT_OUTSIDE, ORDER_FAULT_INSIDE, ORDER_ERROR} order_t;

  order_t order_state [PORTS];
  bit     errors_expected [PORTS];
  bit     cut_frames [PORTS];

  // most ordered sets that the traffic puts behind a terminate
  localparam int TERMINATE_OS_RUN = 2;

  bit     figure_request [PORTS];
  bit     figure_open [PORTS];
  longint figure_cycles [PORTS];
  longint figure_gap_cycles [PORTS];
  longint figure_blocks [PORTS];

  function automatic void stream_fault(int n, string text);
    stream_faults[n]++;
    if (stream_faults[n] <= 4)
      fail($sformatf("port %0d tx cycle %0d: %s", n, tx_cycles[n], text));
  endfunction

  function automatic void end_low_run(int n, longint start, int length);
    bit after_reset;
    after_reset = reset_in_run[n];
    reset_in_run[n] = 0;
    if (!gap_check[n])
      return;

    // A period starts with its gap when the tx side leaves reset, so the low run of a reset
    // ends with a whole gap, and the next one comes a period after that gap began
    if (after_reset) begin
      if (length < marker_gap[n])
        stream_fault(n, $sformatf("cli_valid low for %0d cycles over a tx reset, the gap is %0d", length, marker_gap[n]));
      gap_last_start[n] = start + length - marker_gap[n];
      gap_phase_known[n] = 1;
      return;
    end

    if (length != marker_gap[n])
      stream_fault(n, $sformatf("cli_valid low for %0d cycles, the gap is %0d", length, marker_gap[n]));
    else if (gap_phase_known[n] && start - gap_last_start[n] != marker_period[n])
      stream_fault(n, $sformatf("gap %0d cycles after the last one, the period is %0d", start - gap_last_start[n], marker_period[n]));
    gap_last_start[n] = start;
    gap_phase_known[n] = 1;
    gaps_seen[n]++;
  endfunction

  // Data may only continue a packet and a start may not cut into one, whatever the port
  // drops, inserts or replaces. After Local Fault inside a packet an error block must come
  // before any data. An error block inside a packet ends it, unless errors may stand for
  // blocks (double errors, bad candidates), so a port that drops input resumes at a start,
  // idle or ordered set. Where errors stand for blocks, the rest of the packet may follow
  // behind inserted idles, since the read side takes an error block as a packet's end.
  function automatic void check_order(int n, block66_t b);
    block_kind_t kind;
    order_t state;

    kind = block_kind(b);
    state = order_state[n];
    if (is_local_fault(b)) begin
      order_state[n] = (state inside {ORDER_INSIDE, ORDER_FAULT_INSIDE}) ? ORDER_FAULT_INSIDE : ORDER_FAULT_OUTSIDE;
      return;
    end

    case (kind)
      KIND_START: begin
        if (state == ORDER_INSIDE)
          stream_fault(n, $sformatf("%s inside a packet", block_text(b)));
        order_state[n] = ORDER_INSIDE;
      end
      KIND_DATA, KIND_TERM: begin
        if (state inside {ORDER_OUTSIDE, ORDER_FAULT_OUTSIDE})
          stream_fault(n, $sformatf("%s outside a packet", block_text(b)));
        else if (state == ORDER_FAULT_INSIDE)
          stream_fault(n, $sformatf("%s after Local Fault with no error block", block_text(b)));
        order_state[n] = (kind == KIND_DATA) ? ORDER_INSIDE : ORDER_OUTSIDE;
      end
      KIND_IDLE, KIND_OS: begin
        // an idle may end a frame that the stimulus cut short
        if (state == ORDER_INSIDE && !(cut_frames[n] && kind == KIND_IDLE))
          stream_fault(n, $sformatf("%s inside a packet", block_text(b)));
        order_state[n] = (state == ORDER_ERROR) ? ORDER_ERROR : ORDER_OUTSIDE;
      end
      KIND_ERROR: begin
        if (errors_expected[n])
          order_state[n] = ORDER_ERROR;
        else
          order_state[n] = (state == ORDER_INSIDE) ? ORDER_OUTSIDE : ORDER_ANY;
      end
      default: begin
        stream_fault(n, $sformatf("illegal block %017h", b));
        order_state[n] = ORDER_ANY;
      end
    endcase
  endfunction

  // Insertion goes in at the first block boundary between packets, which follows the
  // terminate, and repeats an ordered set only where one was the last block before it. So
  // inside one word a terminate is followed by no more ordered sets than the traffic puts
  // behind it.
  function automatic void check_word(int n, logic [CLI_BITS-1:0] data);
    int run;
    bit after_terminate;

    run = 0;
    after_terminate = 0;
    for (int k = 0; k < CLI_BLOCKS; k++) begin
      case (block_kind(data[66 * k +: 66]))
        KIND_TERM: begin
          after_terminate = 1;
          run = 0;
        end
        KIND_OS: begin
          if (after_terminate)
            run++;
          if (run == TERMINATE_OS_RUN + 1)
            stream_fault(n, $sformatf("ordered sets repeated behind a terminate at block %0d of a word", k));
        end
        default: begin
          after_terminate = 0;
        end
      endcase
    end
  endfunction

  // The eleven 400GE type bytes in the order of their low nibbles E, 8, B, 7, 9, A, 4, C, 2, 1, F
  function automatic int type_index(block66_t b);
    if (b[1:0] != HEADER_CONTROL)
      return -1;
    case (b[9:2])
      TYPE_IDLE:  return 0;
      TYPE_START: return 1;
      TYPE_OS:    return 2;
      default:    return (term_bytes(b[9:2]) < 0) ? -1 : 3 + term_bytes(b[9:2]);
    endcase
  endfunction

  function automatic void receive_block(int n, block66_t b);
    bit local_fault;
    bit was_in_step;
    int cuts;
    int faults;
    int errors;

    local_fault = is_local_fault(b);
    if (figure_open[n] && !local_fault)
      figure_blocks[n]++;
    if (block_kind(b) == KIND_ERROR)
      error_blocks[n]++;
    if (block_kind(b) == KIND_IDLE)
      idle_blocks[n]++;
    if (local_fault) begin
      lf_blocks[n]++;
    end else if (first_data_core[n] < 0) begin
      first_data_core[n] = core_cycles;
    end

    if (only_idle[n] && !local_fault && block_kind(b) != KIND_IDLE)
      stream_fault(n, $sformatf("%s on an all-idle stream", block_text(b)));
    // Rate matching repeats the ordered set, so once the Remote Fault stream has reached the
    // client every block is Remote Fault. An idle would start the count of the client's
    // reconciliation sublayer towards a healthy link (IEEE 802.3, clause 81.3.4).
    if (only_remote_fault[n]) begin
      if (b == make_remote_fault()) begin
        remote_fault_seen[n] = 1;
        remote_fault_blocks[n]++;
      end else if (remote_fault_seen[n]) begin
        stream_fault(n, $sformatf("%s in a Remote Fault stream", block_text(b)));
      end
    end

    if (!feed[n] || scoreboard[n] == null)
      return;
    if (strict[n] && type_index(b) >= 0)
      types_seen[n][type_index(b)] = 1'b1;
    check_order(n, b);
    was_in_step = scoreboard[n].in_step();
    cuts = scoreboard[n].cuts;
    faults = scoreboard[n].faults_received;
    errors = scoreboard[n].errors();
    scoreboard[n].received(b);
    if (scoreboard[n].errors() != errors)
      fail($sformatf("port %0d: the client stream differs from the stimulus", n));
    else if (was_in_step && !scoreboard[n].in_step() && scoreboard[n].cuts == cuts && scoreboard[n].faults_received == faults)
      stream_fault(n, $sformatf("blocks lost with no error block or Local Fault, received %s", block_text(b)));
  endfunction

  function automatic void monitor_cycle(int n);
    logic [CLI_BITS-1:0] data;
    bit valid;

    if (!bench_started())
      return;
    valid = cli_valid[n];
    data = cli_data[n];
    tx_cycles[n]++;

    if (late_watch[n])
      watch_late_start(n);

    if (valid_low_expected[n] && valid)
      stream_fault(n, "cli_valid high while the tx side is in reset");
    if (valid_low_expected[n])
      reset_in_run[n] = 1;

    // The figure window opens and closes on a valid cycle, so every low run inside it is whole.
    // A gap that ends here is counted before the window opens or closes, so the gap before
    // the opening stays out and the one before the closing is left out of the cycles.
    if (valid && figure_open[n] && low_run[n] > 0 && low_run[n] == marker_gap[n])
      figure_gap_cycles[n] += low_run[n];
    if (valid) begin
      if (figure_request[n] && !figure_open[n]) begin
        figure_open[n] = 1;
        figure_cycles[n] = 0;
        figure_gap_cycles[n] = 0;
        figure_blocks[n] = 0;
      end else if (!figure_request[n] && figure_open[n]) begin
        figure_open[n] = 0;
      end
    end
    if (figure_open[n])
      figure_cycles[n]++;

    if (!valid) begin
      low_run[n]++;
      return;
    end

    if (low_run[n] > 0)
      end_low_run(n, tx_cycles[n] - low_run[n], low_run[n]);
    low_run[n] = 0;
    if (gap_check[n] && gap_phase_known[n] && marker_gap[n] > 0
        && tx_cycles[n] - gap_last_start[n] > marker_period[n] + marker_gap[n]) begin
      stream_fault(n, $sformatf("no gap for %0d cycles", tx_cycles[n] - gap_last_start[n]));
      gap_phase_known[n] = 0;
    end

    words_received[n]++;
    if (n == trace_port && core_cycles >= trace_from && core_cycles <= trace_to)
      trace_word(n, data);
    if (feed[n])
      check_word(n, data);
    for (int k = 0; k < CLI_BLOCKS; k++)
      receive_block(n, data[66 * k +: 66]);
  endfunction

  // From the first edge of a tx_clk that starts late. An X on cli_valid counts as high.
  bit     late_watch [PORTS];
  int     late_edges [PORTS];
  int     late_first_valid [PORTS];
  longint late_other_blocks [PORTS];

  function automatic void watch_late_start(int n);
    late_edges[n]++;
    if (cli_valid[n] === 1'b0)
      return;
    if (late_first_valid[n] < 0)
      late_first_valid[n] = late_edges[n];
    for (int k = 0; k < CLI_BLOCKS; k++)
      if (!is_local_fault(cli_data[n][66 * k +: 66]))
        late_other_blocks[n]++;
  endfunction

  // +trace_port=N +trace_from=C +trace_to=C print port N's client words between two core cycles
  int     trace_port;
  longint trace_from;
  longint trace_to;

  function automatic void trace_word(int n, logic [CLI_BITS-1:0] data);
    string text;
    block66_t b;
    text = "";
    for (int k = 0; k < CLI_BLOCKS; k++) begin
      b = data[66 * k +: 66];
      text = {text, " ", is_local_fault(b) ? "LF" : kind_name(block_kind(b))};
    end
    $display("TRACE port %0d core %0d tx %0d:%s", n, core_cycles, tx_cycles[n], text);
  endfunction

  // Outputs are sampled on the falling tx_clk edge, where they are settled
  for (genvar g = 0; g < PORTS; g++) begin : monitors
    always @(negedge tx_clk[g])
      monitor_cycle(g);
  end

  // Gap checks start from the next gap, whose phase is then held
  function automatic void expect_gaps(int n, bit on);
    gap_check[n] = on;
    gap_phase_known[n] = 0;
    gaps_seen[n] = 0;
  endfunction

  // cfg_clk timing
  //
  // cfg_clk is core_clk divided by two inside the design, and cfg_phase toggles on every
  // cfg_clk rising edge. On each falling core_clk edge we compare cfg_phase with its value
  // at the previous falling edge. A change means the rising core_clk edge just passed was a
  // cfg_clk edge, so this falling edge is the drive point of the master (its outputs change
  // half a core cycle after the cfg_clk edge). No change means the next rising core_clk edge
  // is a cfg_clk edge, so this falling edge is the sample point, where the slave's outputs
  // are settled and the handshakes of that edge are decided. While cfg_phase stands still
  // in reset, every falling edge is a sample point and no drive point comes.

  event    cfg_sample;
  event    cfg_drive;
  logic    cfg_phase_last;
  longint  cfg_drive_count;
  realtime cfg_drive_time;

  // Reset window of the AXI outputs, judged here so that it sees the same edges as the master
  bit     reset_outputs_check;
  longint reset_negedges;
  longint reset_violation_at;
  string  reset_violation;

  always @(negedge core_clk) begin
    if (bench_started()) begin
      reset_negedges++;
      if (reset_outputs_check && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || irq)) begin
        reset_violation_at = reset_negedges;
        reset_violation = $sformatf("awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                                    s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq);
        if (!rst_n)
          fail($sformatf("AXI ready, valid or irq high while rst_n is low (%s)", reset_violation));
      end

      if (cfg_phase !== cfg_phase_last) begin
        cfg_phase_last = cfg_phase;

        // The slave may leave reset up to two cfg_clk cycles before cfg_phase first toggles
        if (rst_n && reset_outputs_check) begin
          if (reset_violation_at > 0 && reset_violation_at < reset_negedges - 4)
            fail($sformatf("AXI ready, valid or irq high before the cfg_clk domain left reset (%s)", reset_violation));
          reset_outputs_check = 0;
        end
        cfg_drive_count++;
        cfg_drive_time = $realtime;
        -> cfg_drive;
      end else begin
        -> cfg_sample;
      end
    end
  end

  task automatic cfg_cycles(int count);
    repeat (count)
      @(cfg_drive);
  endtask

  task automatic core_wait(int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  // AXI4-Lite master

  bit axi_busy;
  int axi_ticket_next;
  int axi_ticket_serving;
  bit axi_abort;
  int axi_resets;
  bit axi_write_open;
  bit axi_read_open;
  bit axi_random_ready;
  bit axi_skew;
  int axi_transfers;

  task automatic axi_transfer(input bit do_write, input logic [11:0] write_address, input logic [31:0] write_data,
                              input logic [3:0] strobe, input bit do_read, input logic [11:0] read_address,
                              output logic [31:0] read_data, output bit completed);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    bit ar_handshake;
    bit r_handshake;
    logic [31:0] data_seen;
    logic [1:0] response;
    int aw_delay;
    int w_delay;
    int waited;
    longint write_accepted;
    longint read_accepted;
    longint write_answered;
    longint read_answered;
    int write_latency;
    int read_latency;
    int read_limit;
    int ticket;
    int resets;

    // Callers are served in the order they came, so no polling thread starves another
    ticket = axi_ticket_next;
    axi_ticket_next++;
    while (axi_busy || axi_ticket_serving != ticket)
      @(negedge core_clk);
    axi_busy = 1;
    axi_ticket_serving++;
    completed = 0;
    read_data = 'x;

    // cfg_clk stops while rst_n is low, so a transfer can miss axi_abort altogether. Every
    // reset that began after the transfer started ends it.
    resets = axi_resets;

    // A call made on a drive point goes out at once, so accesses can follow back to back
    if (cfg_drive_time != $realtime || axi_abort)
      @(cfg_drive);
    if (axi_abort || axi_resets != resets) begin
      axi_busy = 0;
      return;
    end

    aw_delay = (axi_skew && do_write) ? bench_random.range(0, 2) : 0;
    w_delay = (axi_skew && do_write) ? bench_random.range(0, 2) : 0;
    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    axi_write_open = do_write;
    axi_read_open = do_read;
    s_axi_awaddr = write_address;
    s_axi_wdata = write_data;
    s_axi_wstrb = strobe;
    s_axi_araddr = read_address;
    s_axi_awvalid = do_write && aw_delay == 0;
    s_axi_wvalid = do_write && w_delay == 0;
    s_axi_arvalid = do_read;
    s_axi_bready = do_write && (!axi_random_ready || bench_random.chance(60));
    s_axi_rready = do_read && (!axi_random_ready || bench_random.chance(60));
    waited = 0;
    write_accepted = -1;
    read_accepted = -1;
    write_answered = -1;
    read_answered = -1;

    while (!(aw_done && w_done && b_done && ar_done && r_done)) begin
      @(cfg_sample);
      if (axi_abort || axi_resets != resets)
        break;
      aw_handshake = s_axi_awvalid && s_axi_awready;
      w_handshake = s_axi_wvalid && s_axi_wready;
      b_handshake = s_axi_bvalid && s_axi_bready;
      ar_handshake = s_axi_arvalid && s_axi_arready;
      r_handshake = s_axi_rvalid && s_axi_rready;
      data_seen = s_axi_rdata;
      response = s_axi_rresp;
      if (s_axi_bvalid && !(aw_done && w_done))
        fail("bvalid before the write address and data were taken");
      if (s_axi_rvalid && !ar_done)
        fail("rvalid before the read address was taken");
      if (aw_done && w_done && !b_done && s_axi_bvalid && write_answered < 0)
        write_answered = cfg_drive_count;
      if (ar_done && !r_done && s_axi_rvalid && read_answered < 0)
        read_answered = cfg_drive_count;
      if (b_handshake && s_axi_bresp != 2'b00)
        fail($sformatf("write to 0x%03h answered %0d", write_address, s_axi_bresp));
      if (r_handshake && response != 2'b00)
        fail($sformatf("read of 0x%03h answered %0d", read_address, response));

      @(cfg_drive);
      if (axi_abort || axi_resets != resets)
        break;
      if (aw_handshake) begin
        aw_done = 1;
        s_axi_awvalid = 0;
      end
      if (w_handshake) begin
        w_done = 1;
        s_axi_wvalid = 0;
      end
      if (do_write && aw_done && w_done && write_accepted < 0) begin
        write_accepted = cfg_drive_count;
        last_write_accepted = cfg_drive_count;
      end
      if (ar_handshake)
        read_accepted = cfg_drive_count;
      if (b_handshake) begin
        b_done = 1;
        axi_write_open = 0;
      end
      if (ar_handshake) begin
        ar_done = 1;
        s_axi_arvalid = 0;
      end
      if (r_handshake) begin
        r_done = 1;
        read_data = data_seen;
        axi_read_open = 0;
      end
      aw_delay--;
      w_delay--;
      if (!aw_done && !s_axi_awvalid && aw_delay <= 0)
        s_axi_awvalid = 1;
      if (!w_done && !s_axi_wvalid && w_delay <= 0)
        s_axi_wvalid = 1;
      s_axi_bready = !b_done && (!axi_random_ready || bench_random.chance(60));
      s_axi_rready = !r_done && (!axi_random_ready || bench_random.chance(60));

      waited++;
      if (waited > 400) begin
        fail($sformatf("AXI access timed out (write %0d to 0x%03h, read %0d of 0x%03h)", do_write, write_address, do_read, read_address));
        break;
      end
    end

    completed = aw_done && w_done && b_done && ar_done && r_done;
    if (completed)
      axi_transfers++;

    // Latency from the edge that accepted the access to the edge that raised its response. A
    // read that came with a write is issued once the write is done on the register bus.
    if (completed && do_write) begin
      write_latency = int'(write_answered - write_accepted);
      note_latency(write_address, write_latency);
      if (write_latency > answer_cycles(write_address))
        fail($sformatf("write to 0x%03h answered after %0d cfg_clk cycles, the bound is %0d",
                       write_address, write_latency, answer_cycles(write_address)));
    end
    if (completed && do_read) begin
      read_latency = int'(read_answered - read_accepted);
      read_limit = answer_cycles(read_address);
      if (do_write)
        read_limit += int'(write_answered - read_accepted);
      else
        note_latency(read_address, read_latency);
      if (read_latency > read_limit)
        fail($sformatf("read of 0x%03h answered after %0d cfg_clk cycles, the bound is %0d",
                       read_address, read_latency, read_limit));
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    axi_write_open = 0;
    axi_read_open = 0;
    axi_busy = 0;
  endtask

  function automatic int answer_cycles(logic [11:0] address);
    return (address < 12'h100) ? GLOBAL_ANSWER_CYCLES : PORT_ANSWER_CYCLES;
  endfunction

  int     longest_global_answer;
  int     longest_port_answer;
  longint last_write_accepted;

  function automatic void note_latency(logic [11:0] address, int latency);
    if (address < 12'h100 && latency > longest_global_answer)
      longest_global_answer = latency;
    if (address >= 12'h100 && latency > longest_port_answer)
      longest_port_answer = latency;
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    bit completed;
    axi_transfer(1, address, data, strobe, 0, '0, unused, completed);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit completed;
    axi_transfer(0, '0, '0, '0, 1, address, data, completed);
  endtask

  task automatic reg_write_read(input logic [11:0] write_address, input logic [31:0] write_data,
                                input logic [11:0] read_address, output logic [31:0] read_data);
    bit completed;
    axi_transfer(1, write_address, write_data, 4'hF, 1, read_address, read_data, completed);
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h %s reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, what, value, expected, mask));
  endtask

  task automatic port_read(int n, logic [7:0] offset, output logic [31:0] value);
    reg_read(port_reg(n, offset), value);
  endtask

  task automatic port_write(int n, logic [7:0] offset, logic [31:0] value, logic [3:0] strobe = 4'hF);
    reg_write(port_reg(n, offset), value, strobe);
  endtask

  task automatic port_check(int n, logic [7:0] offset, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF, string what = "");
    reg_check(port_reg(n, offset), expected, mask, $sformatf("(port %0d %s)", n, what));
  endtask

  // No response may come while nothing is asked
  always @(cfg_sample) begin
    if (rst_n && !axi_abort) begin
      if (s_axi_bvalid && !axi_write_open)
        fail("bvalid with no write in flight");
      if (s_axi_rvalid && !axi_read_open)
        fail("rvalid with no read in flight");
    end
  end

  // Reset

  // The outputs are forced low by the asynchronous reset, so they are checked just after rst_n falls
  always @(negedge rst_n) begin
    #(1ps);
    if (reset_outputs_check && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || irq))
      fail("AXI ready, valid or irq still high just after rst_n fell");
  end

  task automatic apply_reset(int cycles);
    axi_abort = 1;
    axi_resets++;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    reset_violation_at = 0;
    reset_outputs_check = 1;
    rst_n = 0;
    core_wait(cycles);
    for (int n = 0; n < PORTS; n++) begin
      valid_low_expected[n] = 0;
      if (tx_running[n] && cli_valid[n])
        fail($sformatf("port %0d: cli_valid high after %0d core cycles of rst_n", n, cycles));
    end
    #((core_period_ps * 0.3) * 1ps);
    rst_n = 1;
    axi_abort = 0;
  endtask

  task automatic wait_cfg_running();
    longint start;
    start = cfg_drive_count;
    while (cfg_drive_count == start)
      @(negedge core_clk);
  endtask

  // Common sequences

  int packet_max;

  function automatic void set_markers(int n, int period, int gap, bit share_follows);
    marker_period[n] = period;
    marker_gap[n] = gap;
    payload_marker_share[n] = share_follows ? real'(gap) / real'(period) : CLIENT_MARKER_SHARE;
    update_rate(n);
  endfunction

  function automatic void apply_clock_settings();
    read_port_plusargs();
    foreach (tx_ppm[n])
      set_tx_ppm(n, tx_ppm[n]);
    foreach (payload_ppm[n])
      update_rate(n);
  endfunction

  function automatic int tx_periods_in_core_cycles(real tx_cycles_wanted);
    return int'(tx_cycles_wanted * TX_NOMINAL_PS / core_period_ps) + 16;
  endfunction

  function automatic logic [31:0] marker_value(int n);
    return {4'h0, 4'(marker_gap[n]), 7'h0, 17'(marker_period[n])};
  endfunction

  task automatic program_markers(int n);
    port_write(n, MARKER, marker_value(n));
  endtask

  task automatic wait_flush_done(int n, int limit);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      port_read(n, STATUS, value);
      polls++;
    end while (value[2:1] != 2'b00 && polls < limit);
    if (value[2:1] != 2'b00)
      fail($sformatf("port %0d still in flush (STATUS 0x%08h)", n, value));
  endtask

  // Waits until each port's scoreboard follows the stream, then holds it to the stimulus
  task automatic wait_in_step(bit [PORTS-1:0] ports, int limit_cycles, int packets = 2);
    int start_packets [PORTS];
    bit ready;
    longint deadline;

    foreach (start_packets[n])
      start_packets[n] = (scoreboard[n] == null) ? 0 : scoreboard[n].packets();
    deadline = core_cycles + limit_cycles;
    do begin
      core_wait(16);
      ready = 1;
      for (int n = 0; n < PORTS; n++)
        if (ports[n] && !(scoreboard[n].in_step() && scoreboard[n].packets() >= start_packets[n] + packets))
          ready = 0;
    end while (!ready && core_cycles < deadline);

    for (int n = 0; n < PORTS; n++) begin
      if (!ports[n])
        continue;
      if (scoreboard[n].in_step() && scoreboard[n].packets() >= start_packets[n] + packets)
        make_strict(n);
      else
        fail($sformatf("port %0d: no steady client stream within %0d core cycles (%0d packets, %0d Local Fault blocks)",
                       n, limit_cycles, scoreboard[n].packets(), lf_blocks[n]));
    end
  endtask

  function automatic void make_strict(int n);
    scoreboard[n].allow_fault(0);
    scoreboard[n].allow_cut(0);
    expect_errors(n, 0);
    strict[n] = 1;
  endfunction

  // Error blocks may stand for the two blocks of a codeword with a double error
  function automatic void expect_errors(int n, bit on);
    scoreboard[n].allow_replace(on);
    errors_expected[n] = on;
  endfunction

  function automatic void relax(int n);
    scoreboard[n].allow_fault(1);
    scoreboard[n].allow_cut(1);
    strict[n] = 0;
  endfunction

  // Brings the block out of reset with the given ports carrying traffic, locked and checked
  task automatic bring_up(traffic_mode_t mode, bit [PORTS-1:0] ports = '1, int lock_limit = 12000);
    wait_cfg_running();
    for (int n = 0; n < PORTS; n++)
      program_markers(n);
    for (int n = 0; n < PORTS; n++)
      if (ports[n])
        start_stream(n, mode, 0);
    wait_in_step(ports, lock_limit);

    // Events of the first lock are no concern of the runs
    for (int n = 0; n < PORTS; n++) begin
      if (!ports[n])
        continue;
      port_write(n, EVENTS, 32'h1F);
      expect_gaps(n, 1);
    end
    note("every port locked and in step");
  endtask

  task automatic expect_events(int n, logic [4:0] expected, logic [4:0] mask, string when);
    logic [31:0] value;
    port_read(n, EVENTS, value);
    if ((value[4:0] & mask) != (expected & mask))
      fail($sformatf("port %0d: EVENTS 0x%02h %s, expected 0x%02h under mask 0x%02h", n, value[4:0], when, expected, mask));
  endtask

  task automatic finish_run();
    int total_errors;
    total_errors = part_errors;
    for (int n = 0; n < PORTS; n++) begin
      if (scoreboard[n] == null)
        continue;
      scoreboard[n].report();
      total_errors += scoreboard[n].errors();
      if (strict[n] && scoreboard[n].pending() > 8 * BUFFER_WORDS + 256)
        fail($sformatf("port %0d: %0d blocks sent and never received", n, scoreboard[n].pending()));
    end
    $display("NOTE longest AXI answer %0d cfg_clk cycles for global registers and %0d for port pages, longest irq change after its write %0d",
             longest_global_answer, longest_port_answer, longest_irq);
    $display("NOTE %0d AXI transfers, %0d core cycles, %0d failures, %0d scoreboard mismatches",
             axi_transfers, core_cycles, failures, total_errors);
    if (parts_left > 0) begin
      part_errors = total_errors;
      $display("NOTE part %s ends, %0d more to run", part_name, parts_left);
      return;
    end
    if (failures == 0 && total_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog

  longint watchdog_cycles;

  always @(posedge core_clk) begin
    if (watchdog_cycles > 0 && core_cycles > watchdog_cycles) begin
      $display("ERROR watchdog: test %s still running after %0d core cycles", part_name, core_cycles);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Tests

  // Sustained traffic and both throughput figures. The payload runs at -20 ppm against tx_clk
  // at +100 ppm and leaves room for the shortened marker gaps, so insertion holds every
  // buffer at the low threshold when its burst starts.
  task automatic test_workload();
    real x_figure;
    real y_figure;
    real figure;

    watchdog_cycles = 30000;
    for (int n = 0; n < PORTS; n++) begin
      set_markers(n, 256, 4, 1);
      tx_ppm[n] = 100;
      payload_ppm[n] = -20;
    end
    apply_clock_settings();
    apply_reset(16);
    bring_up(TRAFFIC_MIXED);

    // Output figure over four marker periods
    for (int n = 0; n < PORTS; n++)
      figure_request[n] = 1;
    core_wait(tx_periods_in_core_cycles(4.0 * 256.0));
    for (int n = 0; n < PORTS; n++)
      figure_request[n] = 0;
    core_wait(16);
    y_figure = 1.0e9;
    for (int n = 0; n < PORTS; n++) begin
      if (figure_cycles[n] <= figure_gap_cycles[n]) begin
        fail($sformatf("port %0d: no client cycles in the figure window", n));
        continue;
      end
      figure = real'(figure_blocks[n]) / real'(figure_cycles[n] - figure_gap_cycles[n]);
      note($sformatf("port %0d: %0d blocks in %0d client cycles outside %0d gap cycles, %.4f per cycle",
                     n, figure_blocks[n], figure_cycles[n] - figure_gap_cycles[n], figure_gap_cycles[n], figure));
      if (figure < y_figure)
        y_figure = figure;
    end

    // Input figure over a full-bus burst on each port. Gaps stop for the bursts, and the payload
    // stays slow until the last gap's words have gone and insertion holds the low threshold.
    end_short_gaps();
    for (int n = 0; n < PORTS; n++) begin
      payload_marker_share[n] = CLIENT_MARKER_SHARE;
      update_rate(n);
    end
    bursts_done = 0;
    for (int n = 0; n < PORTS; n++)
      fork
        automatic int p = n;
        burst_full(p, 0);
      join_none
    while (bursts_done < PORTS)
      core_wait(8);
    x_figure = 1.0e9;
    for (int n = 0; n < PORTS; n++) begin
      figure = real'(burst_blocks[n]) / 4.0 / real'(BURST_CYCLES);
      note($sformatf("port %0d: burst from fill %0d, %0d of its 66b blocks reached the client in order and %0d were deleted, %.4f 257b blocks per core cycle",
                     n, burst_fill[n], burst_blocks[n], burst_deleted[n], figure));
      if (figure < x_figure)
        x_figure = figure;
      expect_events(n, 5'h0, 5'h07, "after the bursts");
    end

    $display("FIGURE blocks_per_core_cycle %.4f", x_figure);
    $display("FIGURE blocks_per_client_cycle %.4f", y_figure);
    finish_run();
  endtask

  localparam int BURST_CYCLES = 100;
  localparam int BURST_PACKET_AT = 80;
  // 45 words, which take a full buffer back near its set point. A word carries 32 payload
  // bytes per block lane, so the pause halves with BLOCK_LANES 1.
  localparam real BURST_RETURN_BYTES = 1450.0 * BLOCK_LANES;

  int burst_blocks [PORTS];
  int burst_fill [PORTS];
  int burst_deleted [PORTS];
  int bursts_done;

  function automatic int taken_blocks(int n);
    return payload[n].blocks_sent() - scoreboard[n].pending();
  endfunction

  function automatic int deleted_blocks(int n);
    return scoreboard[n].idles_deleted + scoreboard[n].os_deleted;
  endfunction

  // Back to the reset period, so no gap falls in a burst, and time for the last short gap's
  // four words to leave the buffer
  task automatic end_short_gaps();
    for (int n = 0; n < PORTS; n++) begin
      expect_gaps(n, 0);
      marker_period[n] = 81920;
      program_markers(n);
    end
    core_wait(600);
  endtask

  // A burst of 100 full-bus cycles, after which the payload stays silent for about 88 cycles
  // until it is back on its mean line. With packet_last set, the burst carries idles and the
  // start of a long packet that ends after the pause.
  task automatic burst_full(int n, bit packet_last);
    logic [31:0] value;
    int start;
    int end_count;
    int deleted;
    longint deadline;

    port_read(n, STATUS, value);
    burst_fill[n] = value[14:8];
    // Modes change on the rising edge, so the drivers see exactly BURST_CYCLES full words
    @(posedge core_clk);
    start = payload[n].blocks_sent();
    full_words[n] = 0;
    drive_over_count[n] = 1;
    drive_mode[n] = DRIVE_FULL;
    repeat (packet_last ? BURST_PACKET_AT : BURST_CYCLES)
      @(posedge core_clk);
    if (packet_last) begin
      traffic[n].fixed_length = 1518;
      traffic[n].mode = TRAFFIC_BACK_TO_BACK;
      repeat (BURST_CYCLES - BURST_PACKET_AT)
        @(posedge core_clk);
    end
    drive_mode[n] = DRIVE_RATE;
    drive_over_count[n] = 0;
    end_count = payload[n].blocks_sent();
    if (full_words[n] != BURST_CYCLES)
      fail($sformatf("port %0d: %0d full-bus words in the burst", n, full_words[n]));

    // Blocks of the burst count once the scoreboard has taken every one of them in order. Its
    // deletion count is read as it passes the burst's first block and again at its last.
    deadline = core_cycles + 2000;
    while (taken_blocks(n) < start && core_cycles < deadline)
      core_wait(1);
    deleted = deleted_blocks(n);
    while (taken_blocks(n) < end_count && core_cycles < deadline)
      core_wait(1);
    if (taken_blocks(n) < end_count)
      fail($sformatf("port %0d: the blocks of the burst did not all reach the client", n));
    deleted = deleted_blocks(n) - deleted;
    burst_deleted[n] = deleted;
    burst_blocks[n] = end_count - start - deleted;
    bursts_done++;
  endtask

  localparam int SLOW_PAYLOAD_PPM = -50000;
  localparam int LONG_PACKET_MIN_BYTES = 1000;

  // tx_clk at +100 and -100 ppm against the payload at -20 and +20 ppm, then a low
  // threshold under its reset value
  task automatic test_ppm();
    watchdog_cycles = 30000;
    for (int n = 0; n < PORTS; n++) begin
      set_markers(n, 256, 4, 1);
      tx_ppm[n] = (n % 2 == 0) ? 100 : -100;
      payload_ppm[n] = (n % 2 == 0) ? -20 : 20;
    end
    apply_clock_settings();
    apply_reset(16);
    bring_up(TRAFFIC_MIXED);

    core_wait(tx_periods_in_core_cycles(6.0 * 256.0));
    for (int n = 0; n < PORTS; n++) begin
      expect_events(n, 5'h0, 5'h07, "after six marker periods");
      if (gaps_seen[n] < 5)
        fail($sformatf("port %0d: only %0d marker gaps seen", n, gaps_seen[n]));
    end

    // The ports with the faster client then insert at low thresholds of 4 and 3, and their
    // payload runs 5% slow, far slower than the buffer is sized for, so that idles go in
    // often. The fill then stays where reads wait for words. Short packets with long gaps
    // keep underruns rare, but where one comes no block may go missing without Local Fault
    // or an error block, and the ports settle again afterwards. Every gap starts with
    // ordered sets, which insertion must repeat only where they were the last block before it.
    for (int n = 0; n < PORTS; n += 2) begin
      relax(n);
      payload_ppm[n] = SLOW_PAYLOAD_PPM;
      update_rate(n);
      traffic[n].max_length = 128;
      traffic[n].extra_gap_bytes = 160;
      traffic[n].os_percent = 100;
    end
    for (int low = 4; low >= 3; low--) begin
      for (int n = 0; n < PORTS; n += 2)
        port_write(n, THRESH, {17'h0, 7'(FILL_HIGH_RESET), 1'b0, 7'(low)});
      core_wait(tx_periods_in_core_cycles(2.0 * 256.0));
    end

    // Long packets with short gaps at the threshold of 3. Inside a packet the fill drops to 2,
    // where reads skip a cycle now and then, so the read pipeline has holes in it when the
    // gap after the packet stops the held word for insertion. Every word that enters the
    // pipeline while it waits must still reach the client.
    for (int n = 0; n < PORTS; n += 2) begin
      traffic[n].min_length = LONG_PACKET_MIN_BYTES;
      traffic[n].max_length = packet_max;
      traffic[n].extra_gap_bytes = 40;
    end
    core_wait(tx_periods_in_core_cycles(2.0 * 256.0));

    for (int n = 0; n < PORTS; n += 2) begin
      port_write(n, THRESH, THRESH_RESET);
      traffic[n].min_length = 64;
      payload_ppm[n] = -20;
      update_rate(n);
      traffic[n].max_length = packet_max;
      traffic[n].extra_gap_bytes = 40;
      traffic[n].os_percent = 3;
    end
    wait_in_step(8'b0101_0101, 4000);
    for (int n = 0; n < PORTS; n += 2) begin
      port_write(n, EVENTS, 32'h1F);
      port_write(n, CNT_FLOW, 32'h0);
    end
    core_wait(tx_periods_in_core_cycles(256.0));
    for (int n = 0; n < PORTS; n++)
      expect_events(n, 5'h0, 5'h07, "at the usual threshold again");
    finish_run();
  endtask

  // Block lock from chosen offsets, the all-idle aliases, and a loss of lock. Ports 0 to 3
  // hunt on all-idle streams and ports 4 to 7 on packet traffic. Each starts that many bits
  // after a block boundary, which is also the number of slips it needs, since a slip moves
  // the cut one bit earlier. The hunt from 128 passes the aliases 69 to 66, 64, 62 and 8 to
  // 6, and traffic from 256 is the longest hunt. Locked ports then keep their lock
  // through a few bad candidates, the longest data runs and frames cut short.
  task automatic test_lock();
    int starts [PORTS] = '{128, 66, 62, 0, 256, 193, 100, 1};
    logic [31:0] value;
    bit [PORTS-1:0] idle_ports;

    // Candidates come one a core cycle at BLOCK_LANES = 1 and two at 2, so the hunts and
    // relocks of this run take twice the core cycles at BLOCK_LANES = 1
    watchdog_cycles = 20000 * 2 / BLOCK_LANES;
    packet_max = 600;
    idle_ports = 8'b0000_1111;
    for (int n = 0; n < PORTS; n++)
      set_markers(n, 256, 4, 1);
    apply_clock_settings();
    apply_reset(16);
    wait_cfg_running();
    for (int n = 0; n < PORTS; n++)
      program_markers(n);
    for (int n = 0; n < PORTS; n++)
      wait_flush_done(n, 20);

    for (int n = 0; n < PORTS; n++) begin
      start_stream(n, idle_ports[n] ? TRAFFIC_IDLE : TRAFFIC_MIXED, (257 - starts[n]) % 257);
      only_idle[n] = idle_ports[n];
    end
    wait_lock_all(idle_ports);

    // Packets on the all-idle streams show that the offset found is the true one
    for (int n = 0; n < PORTS; n++) begin
      traffic[n].mode = TRAFFIC_MIXED;
      only_idle[n] = 0;
    end
    wait_in_step('1, 4000);
    for (int n = 0; n < PORTS; n++)
      port_write(n, EVENTS, 32'h1F);
    bad_candidates_while_locked();
    wait_in_step('1, 4000);
    long_frames();
    aborted_frames();

    // Junk bits on ports 0, 4 and 5 move the block boundary 240, 244 and 245 bits later,
    // which the hunt reaches 17, 13 and 12 slips earlier, so lock must be lost and found again.
    // Port 0 loses its lock behind a stopped tx_clk.
    if (!$value$plusargs("slip_bits=%d", slip_bits))
      slip_bits = 240;
    if (!$value$plusargs("slip_ports=%h", slip_ports))
      slip_ports = 8'b0011_0001;
    for (int n = 0; n < PORTS; n++) begin
      if (!slip_ports[n])
        continue;
      port_write(n, CNT_LOCK, 32'h0);
      feed[n] = 0;
      if (n != HELD_FAULT_PORT)
        payload[n].add_junk(slip_bits + n);
    end
    relocks_done = 0;
    for (int n = 0; n < PORTS; n++)
      if (slip_ports[n])
        fork
          automatic int p = n;
          if (p == HELD_FAULT_PORT)
            slip_behind_stopped_clock(p);
          else
            relock_after_slip(p);
        join_none
    while (relocks_done < $countones(slip_ports))
      core_wait(8);
    wait_in_step(slip_ports, 4000);
    for (int n = 0; n < PORTS; n++)
      expect_events(n, slip_ports[n] ? 5'h01 : 5'h00, 5'h03, "after the block boundary moved");
    // The count stays through a write to another register of the port
    for (int n = 0; n < PORTS; n++) begin
      if (!slip_ports[n])
        continue;
      port_write(n, EVENTS, 32'h1F);
      port_read(n, CNT_LOCK, value);
      if (value[15:0] != 1)
        fail($sformatf("port %0d: %0d lock losses counted, one expected", n, value[15:0]));
    end
    finish_run();
  endtask

  // The first control block of a candidate keeps type bits 3 to 0 at its own place, behind
  // the data blocks ahead of it. Two candidates are built here bit by bit and held against
  // the model's encoder, which then drives packet traffic from a block boundary on every
  // port. Each port must lock within the bound for traffic and pass all eleven type bytes
  // to the client unchanged.
  task automatic test_transcode();
    block66_t blocks [4];
    block257_t expected;
    block257_t x;
    longint deadline;
    bit all_seen;

    watchdog_cycles = 24000;
    packet_max = 600;

    // D0, D1, S, D3
    blocks[0] = make_data(64'h0123_4567_89AB_CDEF);
    blocks[1] = make_data(64'hFEDC_BA98_7654_3210);
    blocks[2] = make_start(56'hD5_5555_0000_0155);
    blocks[3] = make_data(64'hA5A5_0F0F_3C3C_9696);
    expected = '0;
    expected[4:1] = 4'b1011;
    expected[68:5] = blocks[0][65:2];
    expected[132:69] = blocks[1][65:2];
    expected[136:133] = 4'h8;
    expected[192:137] = blocks[2][65:10];
    expected[256:193] = blocks[3][65:2];
    x = encode_257(blocks[0], blocks[1], blocks[2], blocks[3]);
    if (x !== expected)
      fail($sformatf("candidate D0, D1, S, D3 encoded as %065h, %065h expected", x, expected));

    // D0, D1, T3, idle
    blocks[2] = make_term(3, 56'h00_0000_00C0_FFEE);
    blocks[3] = make_idle();
    expected[4:1] = 4'b0011;
    expected[136:133] = 4'h4;
    expected[192:137] = blocks[2][65:10];
    expected[256:193] = blocks[3][65:2];
    expected[200:193] = 8'h1E;
    x = encode_257(blocks[0], blocks[1], blocks[2], blocks[3]);
    if (x !== expected)
      fail($sformatf("candidate D0, D1, T3, idle encoded as %065h, %065h expected", x, expected));

    for (int n = 0; n < PORTS; n++)
      set_markers(n, 256, 4, 1);
    apply_clock_settings();
    apply_reset(16);
    wait_cfg_running();
    for (int n = 0; n < PORTS; n++)
      program_markers(n);
    for (int n = 0; n < PORTS; n++)
      wait_flush_done(n, 20);
    for (int n = 0; n < PORTS; n++)
      start_stream(n, TRAFFIC_MIXED, 0);
    wait_lock_all('0);
    wait_in_step('1, 4000);
    for (int n = 0; n < PORTS; n++)
      port_write(n, EVENTS, 32'h1F);

    deadline = core_cycles + TYPE_TALLY_CYCLES;
    do begin
      core_wait(64);
      all_seen = 1;
      for (int n = 0; n < PORTS; n++)
        if (types_seen[n] != '1)
          all_seen = 0;
    end while (!all_seen && core_cycles < deadline);

    for (int n = 0; n < PORTS; n++) begin
      if (types_seen[n] != '1)
        fail($sformatf("port %0d: type bytes seen at the client 0x%03h (E, 8, B, 7, 9, A, 4, C, 2, 1, F from bit 0), all eleven expected",
                       n, types_seen[n]));
      port_check(n, STATUS, 32'h1, 32'h7, "on packet traffic from a block boundary");
      port_check(n, CNT_LOCK, 32'h0, 32'hFFFF_FFFF, "on packet traffic from a block boundary");
      expect_events(n, 5'h0, 5'h07, "on packet traffic from a block boundary");
    end
    finish_run();
  endtask

  localparam int TYPE_TALLY_CYCLES = 6000;

  // Lock shows at the client as the first block that is not Local Fault. The time from the
  // payload's first byte is held to the specification's bound for the port's stream, and
  // STATUS.LOCK confirms it.
  task automatic wait_lock_all(bit [PORTS-1:0] idle_ports);
    logic [31:0] value;
    bit all_seen;
    int bound;
    string what;
    longint elapsed;
    longint deadline;

    deadline = core_cycles + 2 * LOCK_BOUND_ALL_IDLE + LOCK_SEEN_LATENCY;
    do begin
      core_wait(16);
      all_seen = 1;
      for (int n = 0; n < PORTS; n++)
        if (first_data_core[n] < 0)
          all_seen = 0;
    end while (!all_seen && core_cycles < deadline);

    for (int n = 0; n < PORTS; n++) begin
      what = idle_ports[n] ? "all-idle" : "traffic";
      bound = idle_ports[n] ? LOCK_BOUND_ALL_IDLE : LOCK_BOUND_TRAFFIC;
      if (first_data_core[n] < 0) begin
        fail($sformatf("port %0d: no lock on the %s stream within %0d core cycles", n, what, core_cycles - drive_start_cycle[n]));
        continue;
      end
      elapsed = first_data_core[n] - drive_start_cycle[n];
      note($sformatf("port %0d: the %s stream reached the client %0d core cycles after its first byte", n, what, elapsed));
      if (elapsed > bound + LOCK_SEEN_LATENCY)
        fail($sformatf("port %0d: lock on the %s stream took %0d core cycles, over the bound of %0d and %0d for the client to see it",
                       n, what, elapsed, bound, LOCK_SEEN_LATENCY));
      port_read(n, STATUS, value);
      if (!value[0])
        fail($sformatf("port %0d: STATUS 0x%08h without LOCK after the client saw the stream", n, value));
    end
  endtask

  int slip_bits;
  bit [PORTS-1:0] slip_ports;
  int relocks_done;

  // Words left in the buffer wait while Local Fault is sent. The port's buffer runs empty in a
  // run of idles and its tx_clk stops, so the words written next stay in the buffer. FILL_LOW
  // is 0 meanwhile, so that no insertion holds words back in the read pipeline and the
  // pipeline is empty too. The slip then takes lock away and the payload stops, which holds
  // the hunt. Once tx_clk runs again, the tx side sees the lost lock through its synchronizer
  // before it sees the new words, which pass a synchronizer and two registers, so it sends
  // Local Fault with every word still in the buffer. STATUS.FILL must hold from then on.
  task automatic slip_behind_stopped_clock(int n);
    logic [31:0] value;
    logic [6:0] fill;
    longint faults;

    port_write(n, THRESH, {17'h0, 7'(FILL_HIGH_RESET), 1'b0, 7'd0});
    traffic[n].mode = TRAFFIC_IDLE;
    core_wait(300);
    drive_mode[n] = DRIVE_OFF;
    core_wait(PAUSE_CYCLES);
    tx_running[n] = 0;
    core_wait(20);
    traffic[n].mode = TRAFFIC_MIXED;
    drive_mode[n] = DRIVE_RATE;
    drive_credit[n] = 0.0;
    core_wait(STOPPED_WRITE_CYCLES);
    payload[n].add_junk(slip_bits + n);
    core_wait(SLIP_LOSS_CYCLES);
    drive_mode[n] = DRIVE_OFF;

    port_read(n, STATUS, value);
    fill = value[14:8];
    if (value[0] || fill == 0)
      fail($sformatf("port %0d: STATUS 0x%08h after the slip, lost lock and words in the buffer expected", n, value));
    faults = lf_blocks[n];
    tx_running[n] = 1;
    core_wait(200);
    port_read(n, STATUS, value);
    if (lf_blocks[n] == faults)
      fail($sformatf("port %0d: no Local Fault once tx_clk ran again without lock", n));
    if (value[0] || value[14:8] != fill)
      fail($sformatf("port %0d: STATUS 0x%08h while the port sends Local Fault, the fill was %0d when tx_clk stopped",
                     n, value, fill));
    else
      note($sformatf("port %0d: %0d words held in the buffer through Local Fault", n, fill));

    port_write(n, THRESH, THRESH_RESET);
    drive_mode[n] = DRIVE_RATE;
    drive_credit[n] = 0.0;
    relock_after_slip(n);
  endtask

  localparam int HELD_FAULT_PORT      = 0;
  localparam int STOPPED_WRITE_CYCLES = 30;
  localparam int SLIP_LOSS_CYCLES     = 70;

  task automatic relock_after_slip(int n);
    logic [31:0] value;
    logic [31:0] losses;
    longint deadline;
    deadline = core_cycles + 3000;
    do begin
      port_read(n, STATUS, value);
      if (trace_port == n)
        note($sformatf("port %0d STATUS 0x%08h", n, value));
    end while (value[0] && core_cycles < deadline);
    if (value[0]) begin
      port_read(n, CNT_LOCK, losses);
      fail($sformatf("port %0d: lock held for 3000 core cycles after the block boundary moved by %0d bits (STATUS 0x%08h, %0d lock losses, %0d Local Fault blocks)",
                     n, slip_bits + n, value, losses[15:0], lf_blocks[n]));
      relocks_done++;
      return;
    end
    do begin
      port_read(n, STATUS, value);
      if (trace_port == n)
        note($sformatf("port %0d STATUS 0x%08h", n, value));
    end while (!value[0] && core_cycles < deadline);
    if (!value[0]) begin
      fail($sformatf("port %0d: no lock again after the block boundary moved", n));
      relocks_done++;
      return;
    end

    // The new scoreboard holds only blocks sent from now on, so it is fed once the blocks in
    // flight and the words left in the buffer have gone by
    restart_scoreboard(n);
    core_wait(300);
    order_state[n] = ORDER_ANY;
    feed[n] = 1;
    relocks_done++;
  endtask

  // Relocks on a stream of 108-byte frames at the full client load. A frame is a start, 13
  // data blocks, a terminate with four data bytes and an idle, 16 blocks in all, so the
  // writer's words stay at one place in the frames. The payload runs 20 ppm slow against
  // tx_clk at +100 ppm, so nothing is deleted that would move them. Every port loses a few
  // bits in mid-frame, which takes its lock away, and finds the new offset again. The ports
  // take their turns 300 cycles apart, so that few of them poll STATUS at the same time.
  //
  // From lock to the first block at the client that is not Local Fault we allow the write
  // side's restart (120 cycles), the settle of 256 tx cycles (484 core cycles) and the rest
  // of a frame in progress at its end (46 cycles), 650 core cycles in all (Pollux-DMP
  // specification, sections Lock time and After a restart), and a marker gap where one falls
  // in between. The lock is timed at the response to the first read of STATUS that shows it,
  // which comes after the lock itself, so the figure can only come out short.
  localparam int RELOCK_FRAME_BYTES   = 108;
  localparam int RELOCK_ROUNDS        = 3;
  localparam int RELOCK_STAGGER       = 300;
  localparam int RELOCK_SLIPS_MIN     = 2;
  localparam int RELOCK_SLIPS_MAX     = 40;
  localparam int RELOCK_LOSS_CYCLES   = 100;
  localparam int RELOCK_HUNT_CYCLES   = 3000;
  localparam int RELOCK_WATCH_CYCLES  = 2 * LOCK_SEEN_LATENCY;
  localparam int RELOCK_STEADY_CYCLES = 400;

  bit     release_watch [PORTS];
  bit     release_gap [PORTS];
  longint release_core [PORTS];

  // First block other than Local Fault after the lock, and whether a gap came before it
  function automatic void watch_release(int n);
    if (!release_watch[n] || !bench_started())
      return;
    if (!cli_valid[n]) begin
      release_gap[n] = 1;
      return;
    end
    for (int k = 0; k < CLI_BLOCKS; k++)
      if (!is_local_fault(cli_data[n][66 * k +: 66])) begin
        release_core[n] = core_cycles;
        release_watch[n] = 0;
        return;
      end
  endfunction

  for (genvar g = 0; g < PORTS; g++) begin : release_watches
    always @(negedge tx_clk[g])
      watch_release(g);
  end

  function automatic int gap_core_cycles(int n);
    return int'($ceil(real'(marker_gap[n]) * tx_period_ps[n] / core_period_ps));
  endfunction

  task automatic relock_timed(int n, int round, output bit released);
    logic [31:0] value;
    longint deadline;
    longint locked_at;
    longint elapsed;
    int slips;
    int bound;
    bit lost;

    released = 0;
    slips = bench_random.range(RELOCK_SLIPS_MIN, RELOCK_SLIPS_MAX);
    relax(n);
    feed[n] = 0;
    port_write(n, EVENTS, 32'h1F);

    // 257 - s junk bits put the new boundary s slips away from the old one
    payload[n].add_junk(257 - slips);

    // The loss flag is sticky, so it is read once the loss must have come, and the reads of
    // STATUS during the hunt stay few
    deadline = core_cycles + RELOCK_HUNT_CYCLES;
    core_wait(RELOCK_LOSS_CYCLES);
    do
      port_read(n, EVENTS, value);
    while (!value[0] && core_cycles < deadline);
    lost = value[0];
    if (lost)
      do
        port_read(n, STATUS, value);
      while (!value[0] && core_cycles < deadline);
    if (!lost || !value[0]) begin
      fail($sformatf("port %0d relock %0d: %s within %0d core cycles of a slip of %0d bits",
                     n, round, lost ? "no lock again" : "no lock loss", RELOCK_HUNT_CYCLES, 257 - slips));
      return;
    end
    locked_at = core_cycles;

    // The client gets only Local Fault through the settle, so the new scoreboard and the
    // order check can start here and take the stream from its first block on
    release_core[n] = -1;
    release_gap[n] = 0;
    release_watch[n] = 1;
    restart_scoreboard(n);
    order_state[n] = ORDER_ANY;
    feed[n] = 1;
    while (release_watch[n] && core_cycles < locked_at + RELOCK_WATCH_CYCLES)
      core_wait(1);
    release_watch[n] = 0;

    bound = LOCK_SEEN_LATENCY + (release_gap[n] ? gap_core_cycles(n) : 0);
    if (release_core[n] < 0) begin
      fail($sformatf("port %0d relock %0d (%0d slips): only Local Fault at the client %0d core cycles after STATUS.LOCK read 1, the bound is %0d",
                     n, round, slips, core_cycles - locked_at, bound));
      return;
    end
    elapsed = release_core[n] - locked_at;
    note($sformatf("port %0d relock %0d (%0d slips): first block other than Local Fault %0d core cycles after STATUS.LOCK read 1",
                   n, round, slips, elapsed));
    if (elapsed > bound) begin
      fail($sformatf("port %0d relock %0d (%0d slips): first block other than Local Fault %0d core cycles after STATUS.LOCK read 1, the bound is %0d",
                     n, round, slips, elapsed, bound));
      return;
    end
    released = 1;
  endtask

  task automatic test_relock();
    bit [PORTS-1:0] released;
    int rounds;
    int done;
    int late [PORTS];

    if (!$value$plusargs("relock_rounds=%d", rounds))
      rounds = RELOCK_ROUNDS;

    // Candidates come one a core cycle at BLOCK_LANES = 1, so the hunts take twice as long
    watchdog_cycles = (8000 + 5000 * rounds) * 2 / BLOCK_LANES;
    for (int n = 0; n < PORTS; n++) begin
      tx_ppm[n] = 100;
      payload_ppm[n] = -20;
      late[n] = 0;
    end
    apply_clock_settings();
    apply_reset(16);
    wait_cfg_running();
    for (int n = 0; n < PORTS; n++) begin
      start_stream(n, TRAFFIC_BACK_TO_BACK, 0);
      traffic[n].fixed_length = RELOCK_FRAME_BYTES;
    end
    wait_in_step('1, 8000);
    for (int n = 0; n < PORTS; n++)
      port_write(n, CNT_LOCK, 32'h0);

    for (int round = 0; round < rounds; round++) begin
      released = '0;
      done = 0;
      for (int n = 0; n < PORTS; n++)
        fork
          automatic int p = n;
          begin
            bit ok;
            core_wait(1 + RELOCK_STAGGER * p);
            relock_timed(p, round, ok);
            released[p] = ok;
            done++;
          end
        join_none
      while (done < PORTS)
        core_wait(8);

      // The stream from the released word on must match the stimulus
      if (released != 0) begin
        wait_in_step(released, 4000);
        core_wait(RELOCK_STEADY_CYCLES);
      end
      for (int n = 0; n < PORTS; n++) begin
        if (!released[n])
          late[n]++;
        expect_events(n, 5'h01, 5'h03, $sformatf("after relock %0d", round));
      end
    end

    for (int n = 0; n < PORTS; n++) begin
      port_check(n, CNT_LOCK, rounds, 32'hFFFF, "one loss a relock");
      note($sformatf("port %0d: %0d of %0d relocks gave the stream back late or never", n, late[n], rounds));
    end
    finish_run();
  endtask

  // Resets of every kind in mid-traffic, and a tx_clk that starts late
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] ecc_before [PORTS];

    watchdog_cycles = 80000;
    packet_max = 600;
    for (int n = 0; n < PORTS; n++)
      set_markers(n, 256, 4, 1);
    apply_clock_settings();

    // tx_clk_3 is stopped at power-up and events of port 3 are enabled onto irq
    tx_running[3] = 0;
    apply_reset(16);
    wait_cfg_running();
    port_write(3, IRQ_EN, 32'h1F);
    for (int n = 0; n < PORTS; n++)
      program_markers(n);
    for (int n = 0; n < PORTS; n++)
      start_stream(n, TRAFFIC_MIXED, 0);
    wait_in_step(8'b1111_0111, 8000);
    port_check(3, STATUS, 32'h6, 32'h7F06, "both sides held in flush while tx_clk_3 is stopped");
    port_check(3, EVENTS, 32'h0, 32'h1F, "no event while tx_clk_3 is stopped");
    port_check(3, ECC_COUNT, 32'h0, 32'hFFFF_FFFF, "while tx_clk_3 is stopped");
    port_check(3, CNT_FLOW, 32'h0, 32'hFFFF_FFFF, "while tx_clk_3 is stopped");
    reg_check(REG_IRQ_PORTS, 32'h0, 32'h8, "(no interrupt from port 3)");

    tx_running[3] = 1;
    wait_in_step(8'b0000_1000, 8000);
    port_check(3, EVENTS, 32'h0, 32'h1B, "no false event once tx_clk_3 runs");
    port_check(3, ECC_COUNT, 32'h0, 32'hFFFF_FFFF, "once tx_clk_3 runs");
    port_check(3, CNT_FLOW, 32'h0, 32'hFFFF, "no overflow once tx_clk_3 runs");
    port_write(3, IRQ_EN, 32'h0);
    for (int n = 0; n < PORTS; n++) begin
      port_write(n, EVENTS, 32'h1F);
      expect_gaps(n, 1);
    end

    // Error counts that the resets must leave alone, cleared on port 1 and standing on port 2
    for (int n = 1; n <= 2; n++) begin
      expect_errors(n, 1);
      port_write(n, ECC_INJECT, 32'h100);
      port_write(n, ECC_INJECT, 32'h100);
      port_write(n, ECC_INJECT, 32'h200);
    end
    core_wait(300);
    for (int n = 1; n <= 2; n++) begin
      port_check(n, ECC_COUNT, 32'h0001_0002, 32'hFFFF_FFFF, "two single and one double injected");
      expect_errors(n, 0);
      port_write(n, EVENTS, 32'h1F);
      port_write(n, IRQ_EN, 32'h18);
    end
    port_write(1, ECC_COUNT, 32'h0);
    ecc_before[1] = 32'h0;
    ecc_before[2] = 32'h0001_0002;

    // The core side of every port, then the tx side of every port
    reset_ports(0);
    wait_in_step('1, 8000);
    reset_ports(1);
    wait_in_step('1, 8000);
    for (int n = 0; n < PORTS; n++)
      expect_gaps(n, 1);
    for (int n = 1; n <= 2; n++)
      port_check(n, ECC_COUNT, ecc_before[n], 32'hFFFF_FFFF, "unchanged by the resets");
    for (int n = 0; n < PORTS; n++)
      expect_events(n, 5'h0, 5'h1B, "after resets of each side");
    reg_check(REG_IRQ_PORTS, 32'h0, 32'hFF, "(no ECC interrupt from the resets)");

    // Each port alone, with the other seven held to their stimulus
    mark_every_port();
    for (int n = 0; n < PORTS; n++)
      reset_one_port(n);
    for (int n = 0; n < PORTS; n++) begin
      port_write(n, IRQ_EN, 32'h0);
      port_write(n, EVENTS, 32'h1F);
    end
    reg_check(REG_IRQ_PORTS, 32'h0, 32'hFF, "(flags and enables cleared)");
    check_irq(0, "with every flag and enable cleared");

    // rst_n in mid-traffic, during an access, then an access in the first cycle out of reset
    port_write(2, THRESH, 32'h0000_1109);
    reg_write(REG_SCRATCH, 32'h1234_5678);
    for (int n = 0; n < PORTS; n++) begin
      relax(n);
      expect_gaps(n, 0);
    end
    fork
      begin
        logic [31:0] lost;
        reg_write_read(REG_SCRATCH, 32'hDEAD_BEEF, port_reg(5, STATUS), lost);
      end
      begin
        core_wait(3);
        #((core_period_ps * 0.37) * 1ps);
        apply_reset(24);
      end
    join
    reg_write_read(REG_SCRATCH, 32'hA5A5_5A5A, REG_SCRATCH, value);
    if (value !== 32'hA5A5_5A5A)
      fail($sformatf("first access after reset: SCRATCH read 0x%08h beside its write", value));
    port_check(2, THRESH, THRESH_RESET, 32'hFFFF_FFFF, "reset value after rst_n");
    port_check(2, ECC_COUNT, 32'h0, 32'hFFFF_FFFF, "cleared by rst_n");
    port_check(6, MARKER, MARKER_RESET, 32'hFFFF_FFFF, "reset value after rst_n");
    for (int n = 0; n < PORTS; n++)
      program_markers(n);
    wait_in_step('1, 8000);
    for (int n = 0; n < PORTS; n++) begin
      port_write(n, EVENTS, 32'h1F);
      expect_gaps(n, 1);
    end
    core_wait(600);
    for (int n = 0; n < PORTS; n++)
      expect_events(n, 5'h0, 5'h07, "after the resets");
    finish_run();
  endtask

  // tx_clk stopped through the release of rst_n. Ports 1 to 7 start with their tx_clk
  // stopped, so their tx registers have never been clocked, and each clock starts 200 to
  // 2,000 core cycles after rst_n with no payload. The same follows with tx sides stopped
  // in mid-stream, which keep what their registers held. Ports 4 to 7 then carry a stream
  // from a block boundary while held, which the gearbox must ignore, and begin again at
  // another alignment. Last, the flush of CTRL.CORE_RST is held by a stopped tx_clk on
  // ports 4 to 7 with a stream on their payload, and CTRL.TX_RST is held with the stream
  // going on, through which the gearbox keeps its lock.
  task automatic test_late_tx();
    bit [PORTS-1:0] held;
    bit [PORTS-1:0] streams;

    watchdog_cycles = 30000;
    packet_max = 600;
    held = 8'b1111_1110;
    streams = 8'b1111_0000;
    apply_clock_settings();

    // From power-up, port 0 alone running
    apply_reset(16);
    wait_cfg_running();
    start_stream(0, TRAFFIC_MIXED, 0);
    start_late_clocks(held, '0);
    wait_in_step(8'h01, 8000);

    // Stopped in mid-stream, then rst_n
    for (int n = 1; n < PORTS; n++)
      start_stream(n, TRAFFIC_MIXED, 0);
    wait_in_step('1, 8000);
    for (int n = 0; n < PORTS; n++)
      relax(n);
    for (int n = 1; n < PORTS; n++) begin
      tx_running[n] = 0;
      core_wait(3);
    end
    for (int n = 1; n < PORTS; n++) begin
      drive_mode[n] = DRIVE_OFF;
      feed[n] = 0;
    end
    #((core_period_ps * 0.37) * 1ps);
    apply_reset(16);
    wait_cfg_running();
    start_stream(0, TRAFFIC_MIXED, 0);
    for (int n = 0; n < PORTS; n++)
      if (streams[n])
        start_stream(n, TRAFFIC_MIXED, 0);
    start_late_clocks(held, streams);
    wait_in_step(8'h01 | streams, 8000);
    for (int n = 0; n < PORTS; n++)
      if (streams[n])
        port_check(n, CNT_LOCK, 32'h0, 32'hFFFF_FFFF, "after the hold of rst_n");

    core_flush_held(streams);
    tx_flush_streams(streams);
    finish_run();
  endtask

  localparam int LATE_START_MIN  = 200;
  localparam int LATE_START_STEP = 250;
  localparam int LATE_SETTLE     = 400;
  localparam int HELD_STREAM     = 3000;
  localparam int TX_RESET_EDGES  = 2;

  // Starts the stopped clocks of the held ports in turn. Ports without a stream start 200 to
  // 2,000 core cycles after rst_n with no payload. Ports with one are held 3,000 core cycles
  // and start as their stream begins again at another alignment.
  task automatic start_late_clocks(bit [PORTS-1:0] held, bit [PORTS-1:0] streams);
    longint released;
    longint start_at [PORTS];
    int order;

    released = core_cycles;
    order = 0;
    for (int n = 0; n < PORTS; n++) begin
      if (!held[n])
        continue;
      if (streams[n])
        start_at[n] = released + HELD_STREAM;
      else
        start_at[n] = released + LATE_START_MIN + LATE_START_STEP * order + bench_random.range(0, 99);
      order++;
    end

    late_done = 0;
    for (int n = 0; n < PORTS; n++)
      if (held[n])
        fork
          automatic int p = n;
          late_port(p, streams[p], start_at[p]);
        join_none
    while (late_done < $countones(held))
      core_wait(8);
  endtask

  int late_done;

  task automatic late_port(int n, bit stream, longint start_at);
    logic [31:0] value;
    longint next_look;

    next_look = core_cycles + HELD_STREAM / 3;
    while (core_cycles < start_at) begin
      core_wait(8);
      if (core_cycles >= next_look) begin
        port_check(n, STATUS, 32'h6, 32'h7, "while its tx_clk is stopped");
        port_check(n, EVENTS, 32'h0, 32'h1F, "while its tx_clk is stopped");
        next_look += HELD_STREAM / 3;
      end
    end
    port_check(n, STATUS, 32'h6, 32'h7, "while its tx_clk is stopped");

    if (stream)
      start_stream(n, TRAFFIC_MIXED, 31 * n + 40);
    late_edges[n] = 0;
    late_first_valid[n] = -1;
    late_other_blocks[n] = 0;
    late_watch[n] = 1;
    tx_running[n] = 1;
    core_wait(LATE_SETTLE);
    late_watch[n] = 0;

    if (late_first_valid[n] >= 0 && late_first_valid[n] <= TX_RESET_EDGES + marker_gap[n])
      stream_fault(n, $sformatf("cli_valid high at tx_clk edge %0d after the clock started, the tx side leaves reset at %0d and the gap is %0d",
                                late_first_valid[n], TX_RESET_EDGES, marker_gap[n]));
    if (late_first_valid[n] < 0)
      fail($sformatf("port %0d: cli_valid low for %0d tx_clk edges after the clock started", n, late_edges[n]));
    if (!stream && late_other_blocks[n] > 0)
      fail($sformatf("port %0d: %0d blocks other than Local Fault with no payload", n, late_other_blocks[n]));
    if (!stream) begin
      port_check(n, EVENTS, 32'h0, 32'h1F, "once its late tx_clk runs");
      port_check(n, ECC_COUNT, 32'h0, 32'hFFFF_FFFF, "once its late tx_clk runs");
      port_check(n, CNT_FLOW, 32'h0, 32'hFFFF_FFFF, "once its late tx_clk runs");
      port_check(n, CNT_LOCK, 32'h0, 32'hFFFF_FFFF, "once its late tx_clk runs");
      port_check(n, STATUS, 32'h0, 32'h7, "once its late tx_clk runs, with no payload");
    end else begin
      port_read(n, EVENTS, value);
      if (value[1:0] != 0 || value[4:3] != 0)
        fail($sformatf("port %0d: EVENTS 0x%02h once its late tx_clk runs, no lock loss, overflow or ECC flag expected", n, value[4:0]));
    end
    late_done++;
  endtask

  // The core side's flush after CTRL.CORE_RST is held by a stopped tx_clk, with a stream from
  // a block boundary on the payload, which the gearbox must ignore
  task automatic core_flush_held(bit [PORTS-1:0] ports);
    for (int n = 0; n < PORTS; n++) begin
      if (!ports[n])
        continue;
      relax(n);
      port_write(n, CNT_LOCK, 32'h0);
      port_write(n, EVENTS, 32'h1F);
    end

    // The payload stops first, so that the buffer does not fill behind the stopped reads
    for (int n = 0; n < PORTS; n++)
      if (ports[n])
        drive_mode[n] = DRIVE_OFF;
    core_wait(20);
    for (int n = 0; n < PORTS; n++)
      if (ports[n])
        tx_running[n] = 0;
    core_wait(20);
    for (int n = 0; n < PORTS; n++)
      if (ports[n])
        port_write(n, CTRL, 32'h1);
    core_wait(40);
    for (int n = 0; n < PORTS; n++) begin
      if (!ports[n])
        continue;
      port_write(n, CTRL, 32'h0);
      start_stream(n, TRAFFIC_MIXED, 0);
    end
    for (int look = 0; look < 3; look++) begin
      core_wait(HELD_STREAM / 3);
      for (int n = 0; n < PORTS; n++)
        if (ports[n])
          port_check(n, STATUS, 32'h2, 32'h3, "in the flush of CTRL.CORE_RST while its tx_clk is stopped");
    end

    // The read pipeline still holds words of the old stream, which go out before the tx side
    // sees the flush, so the client is checked again from the new stream on
    for (int n = 0; n < PORTS; n++) begin
      if (!ports[n])
        continue;
      drive_mode[n] = DRIVE_OFF;
      feed[n] = 0;
      tx_running[n] = 1;
    end
    core_wait(FLUSH_DRAIN);
    for (int n = 0; n < PORTS; n++)
      if (ports[n])
        start_stream(n, TRAFFIC_MIXED, 23 * n + 90);
    wait_in_step(ports, 8000);
    for (int n = 0; n < PORTS; n++) begin
      if (!ports[n])
        continue;
      port_check(n, CNT_LOCK, 32'h0, 32'hFFFF_FFFF, "after the flush of CTRL.CORE_RST");
      expect_events(n, 5'h0, 5'h03, "after the flush of CTRL.CORE_RST");
    end
  endtask

  // CTRL.TX_RST held with the stream going on. The gearbox must go on taking it, since a
  // gearbox that stood still would come back at another alignment and lose lock.
  task automatic tx_flush_streams(bit [PORTS-1:0] ports);
    for (int n = 0; n < PORTS; n++) begin
      if (!ports[n])
        continue;
      relax(n);
      drive_nonzero[n] = 1;
      port_write(n, CNT_LOCK, 32'h0);
      port_write(n, EVENTS, 32'h1F);
      port_write(n, CTRL, 32'h2);
    end
    core_wait(40);
    for (int n = 0; n < PORTS; n++)
      valid_low_expected[n] = ports[n];
    for (int look = 0; look < 3; look++) begin
      core_wait(TX_FLUSH_HOLD / 3);
      for (int n = 0; n < PORTS; n++)
        if (ports[n])
          port_check(n, STATUS, 32'h5, 32'h5, "in CTRL.TX_RST with the stream going on");
    end
    for (int n = 0; n < PORTS; n++) begin
      if (!ports[n])
        continue;
      valid_low_expected[n] = 0;
      port_write(n, CTRL, 32'h0);
    end
    for (int n = 0; n < PORTS; n++)
      if (ports[n])
        wait_flush_done(n, 20);
    wait_in_step(ports, 4000);
    for (int n = 0; n < PORTS; n++) begin
      if (!ports[n])
        continue;
      drive_nonzero[n] = 0;
      port_check(n, CNT_LOCK, 32'h0, 32'hFFFF_FFFF, "after CTRL.TX_RST with the stream going on");
      port_check(n, STATUS, 32'h1, 32'h7, "after CTRL.TX_RST with the stream going on");
    end
  endtask

  localparam int TX_FLUSH_HOLD = 900;
  localparam int FLUSH_DRAIN   = 200;

  // One side of every port in reset through CTRL. The ports go in and out one after another,
  // so each release is followed at once by an access, and payload words carry bytes throughout.
  // The marker gaps stay checked, since a tx reset restarts the period with its gap.
  task automatic reset_ports(bit tx_side);
    logic [31:0] value;
    for (int n = 0; n < PORTS; n++) begin
      relax(n);
      drive_nonzero[n] = 1;
    end
    for (int n = 0; n < PORTS; n++)
      port_write(n, CTRL, tx_side ? 32'h2 : 32'h1);
    core_wait(40);
    for (int n = 0; n < PORTS; n++) begin
      valid_low_expected[n] = tx_side;
      port_read(n, STATUS, value);
      if (tx_side && (!value[0] || !value[2]))
        fail($sformatf("port %0d: STATUS 0x%08h in a tx-side reset, lock and TX_FLUSH expected", n, value));
      if (!tx_side && (value[0] || !value[1]))
        fail($sformatf("port %0d: STATUS 0x%08h in a core-side reset, CORE_FLUSH and no lock expected", n, value));
    end
    for (int n = 0; n < PORTS; n++) begin
      valid_low_expected[n] = 0;
      port_write(n, CTRL, 32'h0);
    end
    port_read(PORTS - 1, STATUS, value);
    port_check(0, CTRL, 32'h0, 32'h3, "after the reset");
    for (int n = 0; n < PORTS; n++)
      drive_nonzero[n] = 0;
  endtask

  localparam logic [31:0] ECC_MARKED   = 32'h0001_0001;
  localparam logic [31:0] ECC_FLAGS    = 32'h18;
  localparam int          RESET_PERIOD = 320;

  logic [31:0]    idle_count [PORTS];
  longint         faults_before [PORTS];
  bit [PORTS-1:0] irq_ports_expected;

  // One single and one double error on every port, so that every count and flag that a soft
  // reset must keep holds something
  task automatic mark_every_port();
    for (int n = 0; n < PORTS; n++) begin
      port_write(n, IRQ_EN, 32'h0);
      port_write(n, EVENTS, 32'h1F);
      port_write(n, CNT_FLOW, 32'h0);
      port_write(n, ECC_COUNT, 32'h0);
      expect_errors(n, 1);
      port_write(n, ECC_INJECT, 32'h100);
      port_write(n, ECC_INJECT, 32'h200);
    end
    core_wait(300);
    for (int n = 0; n < PORTS; n++) begin
      expect_errors(n, 0);
      port_check(n, ECC_COUNT, ECC_MARKED, 32'hFFFF_FFFF, "one single and one double injected");
      port_check(n, EVENTS, ECC_FLAGS, 32'h1F, "one single and one double injected");
    end
    irq_ports_expected = '0;
    reg_check(REG_IRQ_PORTS, 32'h0, 32'hFF, "(ECC flags set, no enables)");
  endtask

  // The core side and then the tx side of port n in mid-traffic. Each release goes out with a
  // read of STATUS, which the register bus carries right behind it, and the next access writes
  // a register whose effect can be seen outside the station. The port's interrupt is enabled
  // after the core side, and MARKER gets a longer period after the tx side, which the tx side
  // must take as it leaves reset, so that the first period after the reset is already the new one.
  task automatic reset_one_port(int n);
    logic [31:0] value;
    longint words;
    longint faults;
    int gaps;
    longint deadline;
    longint released;
    longint core_back;

    port_read(n, CNT_IDLE, idle_count[n]);
    foreach (faults_before[m])
      faults_before[m] = lf_blocks[m];
    relax(n);
    drive_nonzero[n] = 1;

    // Core side
    port_write(n, CTRL, 32'h1);
    core_wait(40);
    words = words_received[n];
    faults = lf_blocks[n];
    port_check(n, STATUS, 32'h6, 32'hFFFF_FFFF, "in its core-side reset");
    if (words_received[n] == words || lf_blocks[n] - faults != CLI_BLOCKS * (words_received[n] - words))
      fail($sformatf("port %0d: %0d Local Fault blocks in %0d client words during its core-side reset",
                     n, lf_blocks[n] - faults, words_received[n] - words));

    reg_write_read(port_reg(n, CTRL), 32'h0, port_reg(n, STATUS), value);
    released = core_cycles;
    if ((value & 32'h7F01) != 32'h0)
      fail($sformatf("port %0d: STATUS 0x%08h right after its core-side reset, no lock and no fill expected", n, value));
    reg_write_read(port_reg(n, IRQ_EN), ECC_FLAGS, port_reg(n, IRQ_EN), value);
    if (value !== ECC_FLAGS)
      fail($sformatf("port %0d: IRQ_EN read 0x%08h beside its write of 0x%08h after the core-side reset", n, value, ECC_FLAGS));
    irq_ports_expected[n] = 1;
    check_kept(n, "after its core-side reset");
    wait_flush_done(n, 20);
    wait_in_step(PORTS'(1) << n, 8000);
    core_back = core_cycles - released;

    // Tx side
    relax(n);
    port_write(n, CTRL, 32'h2);
    core_wait(40);
    valid_low_expected[n] = 1;
    port_check(n, STATUS, 32'h7, 32'hFFFF_FFFF, "in its tx-side reset");
    valid_low_expected[n] = 0;

    gaps = gaps_seen[n];
    reg_write_read(port_reg(n, CTRL), 32'h0, port_reg(n, STATUS), value);
    released = core_cycles;
    if (!value[0])
      fail($sformatf("port %0d: STATUS 0x%08h right after its tx-side reset, lock expected", n, value));
    set_markers(n, RESET_PERIOD, marker_gap[n], 1);
    reg_write_read(port_reg(n, MARKER), marker_value(n), port_reg(n, MARKER), value);
    if (value !== marker_value(n))
      fail($sformatf("port %0d: MARKER read 0x%08h beside its write of 0x%08h after the tx-side reset", n, value, marker_value(n)));
    check_kept(n, "after its tx-side reset");
    wait_flush_done(n, 20);
    wait_in_step(PORTS'(1) << n, 8000);

    deadline = core_cycles + tx_periods_in_core_cycles(2.0 * RESET_PERIOD);
    while (gaps_seen[n] == gaps && core_cycles < deadline)
      core_wait(16);
    if (gaps_seen[n] == gaps)
      fail($sformatf("port %0d: no marker gap within two periods of its tx-side reset", n));
    note($sformatf("port %0d: in step %0d core cycles after its core-side reset ended, and its first gap of period %0d %0d core cycles after its tx-side reset ended",
                   n, core_back, RESET_PERIOD, core_cycles - released));
    drive_nonzero[n] = 0;
    check_ports(n);
  endtask

  // Soft resets keep every register of the station, and neither a reset nor its flush counts
  // a lock loss or an overflow
  task automatic check_kept(int n, string when);
    logic [31:0] value;
    port_check(n, CTRL, 32'h0, 32'hFFFF_FFFF, when);
    port_check(n, MARKER, marker_value(n), 32'hFFFF_FFFF, when);
    port_check(n, THRESH, THRESH_RESET, 32'hFFFF_FFFF, when);
    port_check(n, IRQ_EN, irq_ports_expected[n] ? ECC_FLAGS : 32'h0, 32'hFFFF_FFFF, when);
    port_check(n, EVENTS, ECC_FLAGS, 32'h1B, when);
    port_check(n, CNT_LOCK, 32'h0, 32'hFFFF_FFFF, when);
    port_check(n, CNT_FLOW, 32'h0, 32'hFFFF, when);
    port_check(n, ECC_COUNT, ECC_MARKED, 32'hFFFF_FFFF, when);
    port_read(n, CNT_IDLE, value);
    if (value[31:16] < idle_count[n][31:16] || value[15:0] < idle_count[n][15:0])
      fail($sformatf("port %0d: CNT_IDLE 0x%08h %s, it read 0x%08h before", n, value, when, idle_count[n]));
  endtask

  // Port n locked again, and the other ports as they were. In the first packet after port n
  // locks again the read side can send Local Fault while words wait, because a marker gap
  // stops its reads with a hole in the read pipeline (make check-underrun fails on it), so
  // its underruns are only reported, and we clear them for the rounds that follow.
  task automatic check_ports(int n);
    string when;
    logic [31:0] value;
    for (int m = 0; m < PORTS; m++) begin
      when = (m == n) ? "after its own resets" : $sformatf("after the resets of port %0d", n);
      if (m != n && lf_blocks[m] != faults_before[m])
        fail($sformatf("port %0d: %0d Local Fault blocks %s", m, lf_blocks[m] - faults_before[m], when));
      if (low_run[m] > marker_gap[m])
        fail($sformatf("port %0d: cli_valid low for %0d cycles %s", m, low_run[m], when));
      port_check(m, STATUS, 32'h1, 32'h7, when);
      port_check(m, EVENTS, ECC_FLAGS, (m == n) ? 32'h1B : 32'h1F, when);
      port_check(m, CNT_LOCK, 32'h0, 32'hFFFF_FFFF, when);
      port_check(m, CNT_FLOW, 32'h0, (m == n) ? 32'hFFFF : 32'hFFFF_FFFF, when);
      port_check(m, ECC_COUNT, ECC_MARKED, 32'hFFFF_FFFF, when);
    end
    port_read(n, CNT_FLOW, value);
    if (value[31:16] != 0)
      note($sformatf("port %0d: %0d underruns in its round of resets", n, value[31:16]));
    port_write(n, EVENTS, 32'h4);
    port_write(n, CNT_FLOW, 32'h0);
    reg_check(REG_IRQ_PORTS, 32'(irq_ports_expected), 32'hFF, $sformatf("(IRQ_PORTS after the resets of port %0d)", n));
    check_irq(|irq_ports_expected, $sformatf("after the resets of port %0d", n));
  endtask

  // Two codewords of a word, chosen so that the ports between them use every codeword
  function automatic logic [31:0] codeword_bit(int k);
    return 32'(1) << (k % CODEWORDS);
  endfunction

  function automatic logic [31:0] codeword_pair(int k);
    return codeword_bit(k) | codeword_bit(k + 1);
  endfunction

  // Single and double errors against the counters, flags and interrupt
  task automatic test_ecc();
    int replaced [PORTS];
    int double_codewords;

    watchdog_cycles = 30000;
    packet_max = 600;
    for (int n = 0; n < PORTS; n++)
      set_markers(n, 256, 4, 1);
    apply_clock_settings();
    apply_reset(16);
    bring_up(TRAFFIC_MIXED);

    // One single error on each port raises the flag and the interrupt
    for (int n = 0; n < PORTS; n++) begin
      port_write(n, IRQ_EN, 32'h18);
      port_write(n, ECC_INJECT, 32'h100);
    end
    core_wait(200);
    for (int n = 0; n < PORTS; n++)
      port_check(n, ECC_COUNT, 32'h0000_0001, 32'hFFFF_FFFF, "one single error");
    reg_check(REG_IRQ_PORTS, 32'hFF, 32'hFF, "(every port flags a single error)");
    check_irq(1, "with single errors flagged");

    // Single errors in two codewords of one word count two, which their Gray counts carry
    // across in the same tx_clk cycle. Then a double error in one codeword on ports 0 to 3
    // and in two on ports 4 to 7.
    for (int n = 0; n < PORTS; n++) begin
      replaced[n] = scoreboard[n].replaced;
      expect_errors(n, 1);
      port_write(n, EVENTS, 32'h08);
      port_write(n, ECC_INJECT, 32'h100 | codeword_pair(n));
      port_write(n, ECC_INJECT, 32'h200 | ((n < 4) ? codeword_bit(n + 2) : codeword_pair(n + 2)));
    end
    core_wait(200);
    for (int n = 0; n < PORTS; n++) begin
      expect_errors(n, 0);
      double_codewords = (n < 4) ? 1 : 2;
      if (scoreboard[n].replaced - replaced[n] != 2 * double_codewords)
        fail($sformatf("port %0d: %0d blocks replaced by error blocks for double errors in %0d codewords",
                       n, scoreboard[n].replaced - replaced[n], double_codewords));
      port_check(n, ECC_COUNT, {16'(double_codewords), 16'd3}, 32'hFFFF_FFFF, "three single errors and the double errors");
      port_check(n, EVENTS, 32'h18, 32'h1F, "after single and double errors");
      port_check(n, ECC_INJECT, 32'h0, 32'hFFFF_FFFF, "reads zero");
    end

    // Only the enabled flags reach the interrupt
    for (int n = 0; n < PORTS; n++)
      port_write(n, IRQ_EN, (n == 6) ? 32'h10 : 32'h01);
    reg_check(REG_IRQ_PORTS, 32'h40, 32'hFF, "(only port 6 enables DED)");
    check_irq(1, "with port 6 flagging DED");
    port_write(6, EVENTS, 32'h10);
    reg_check(REG_IRQ_PORTS, 32'h0, 32'hFF, "(no enabled flag left)");
    check_irq(0, "with no enabled flag", 1);

    // Counters clear on a write
    for (int n = 0; n < PORTS; n++) begin
      port_write(n, ECC_COUNT, 32'h0);
      port_check(n, ECC_COUNT, 32'h0, 32'hFFFF_FFFF, "after a clear");
    end

    // Sixteen single and sixteen double errors in every codeword take each Gray count of
    // every port once around
    for (int n = 0; n < PORTS; n++) begin
      replaced[n] = scoreboard[n].replaced;
      expect_errors(n, 1);
    end
    for (int round = 0; round < GRAY_STEPS; round++) begin
      for (int n = 0; n < PORTS; n++) begin
        port_write(n, ECC_INJECT, 32'h100 | ALL_CODEWORDS);
        port_write(n, ECC_INJECT, 32'h200 | ALL_CODEWORDS);
      end
    end
    core_wait(200);
    for (int n = 0; n < PORTS; n++) begin
      expect_errors(n, 0);
      if (scoreboard[n].replaced - replaced[n] != GRAY_STEPS * CLI_BLOCKS)
        fail($sformatf("port %0d: %0d blocks replaced by error blocks for %0d words with double errors in every codeword",
                       n, scoreboard[n].replaced - replaced[n], GRAY_STEPS));
      port_check(n, ECC_COUNT, {16'(GRAY_STEPS * CODEWORDS), 16'(GRAY_STEPS * CODEWORDS)}, 32'hFFFF_FFFF,
                 "after errors in every codeword of 32 words");
    end
    for (int n = 0; n < PORTS; n++)
      expect_events(n, 5'h0, 5'h07, "after the ECC injections");
    finish_run();
  endtask

  localparam int GRAY_STEPS = 16;
  localparam logic [31:0] ALL_CODEWORDS = 32'((1 << CODEWORDS) - 1);

  // irq follows a flag or enable within 16 cfg_clk cycles. Where the last write changed it,
  // the time from that write's acceptance to the change is held to the bound.
  int     longest_irq;
  logic   irq_seen;
  longint irq_changed_at;

  always @(cfg_sample) begin
    if (irq !== irq_seen) begin
      irq_seen = irq;
      irq_changed_at = cfg_drive_count;
    end
  end

  task automatic check_irq(bit expected, string when, bit timed = 0);
    longint deadline;
    int latency;

    deadline = (timed ? last_write_accepted : cfg_drive_count) + IRQ_CYCLES;
    while (cfg_drive_count < deadline)
      @(cfg_drive);
    @(cfg_sample);
    if (irq !== expected) begin
      fail($sformatf("irq is %b %s", irq, when));
    end else if (timed) begin
      latency = int'(irq_changed_at - last_write_accepted);
      if (latency > longest_irq)
        longest_irq = latency;
      if (latency <= 0 || latency > IRQ_CYCLES)
        fail($sformatf("irq changed %0d cfg_clk cycles after the write %s", latency, when));
    end
  endtask

  // Stopped tx clocks, bursts past full, Remote Fault streams that need ordered-set deletion,
  // and underruns
  localparam bit [PORTS-1:0] OVERFLOW_PORTS = 8'b1111_0011;
  localparam bit [PORTS-1:0] STOPPED_PORTS  = 8'b0001_0001;

  task automatic test_overflow();
    logic [31:0] value;

    watchdog_cycles = 30000;
    packet_max = 600;
    for (int n = 0; n < PORTS; n++)
      set_markers(n, 256, 4, 1);

    // Remote Fault has no idle to delete, and these gaps take more than the payload leaves room for
    set_markers(2, 64, 4, 0);
    set_markers(3, 256, 4, 0);
    for (int n = 2; n <= 3; n++) begin
      tx_ppm[n] = -100;
      payload_ppm[n] = 20;
    end
    apply_clock_settings();
    apply_reset(16);
    wait_cfg_running();
    for (int n = 0; n < PORTS; n++)
      program_markers(n);
    for (int n = 0; n < PORTS; n++)
      start_stream(n, (n == 2 || n == 3) ? TRAFFIC_REMOTE_FAULT : TRAFFIC_MIXED, 0);
    for (int n = 2; n <= 3; n++)
      only_remote_fault[n] = 1;
    wait_in_step(8'b1111_0011, 8000);
    for (int n = 0; n < PORTS; n++) begin
      port_write(n, EVENTS, 32'h1F);
      expect_gaps(n, 1);
    end

    // tx_clk_0 and tx_clk_4 stop in mid-packet until the buffer has long been full, while
    // ports 1, 5, 6 and 7 burst from their set point until well past full
    for (int n = 0; n < PORTS; n++) begin
      if (!OVERFLOW_PORTS[n])
        continue;
      relax(n);
      expect_gaps(n, 0);
    end
    for (int n = 0; n < PORTS; n++) begin
      if (STOPPED_PORTS[n])
        tx_running[n] = 0;
      else if (OVERFLOW_PORTS[n])
        drive_mode[n] = DRIVE_FULL;
    end
    core_wait(220);
    for (int n = 0; n < PORTS; n++) begin
      if (OVERFLOW_PORTS[n] && !STOPPED_PORTS[n]) begin
        drive_mode[n] = DRIVE_RATE;
        drive_credit[n] = -BURST_RETURN_BYTES;
      end
    end
    core_wait(180);
    for (int n = 0; n < PORTS; n++) begin
      if (!STOPPED_PORTS[n])
        continue;
      port_check(n, EVENTS, 32'h02, 32'h02, "overflow while tx_clk is stopped");
      tx_running[n] = 1;

      // The payload then pauses long enough to bring the full buffer back to its set point
      drive_credit[n] -= BURST_RETURN_BYTES;
    end

    // Every episode's error block must leave the full buffer before the scoreboards are strict again
    core_wait(600);
    wait_in_step(OVERFLOW_PORTS, 8000);
    for (int n = 0; n < PORTS; n++)
      if (OVERFLOW_PORTS[n])
        expect_gaps(n, 1);
    core_wait(1000);

    for (int n = 0; n < PORTS; n++) begin
      port_read(n, CNT_FLOW, value);
      if (OVERFLOW_PORTS[n] && (value[15:0] == 0 || value[31:16] != 0))
        fail($sformatf("port %0d: %0d overflows and %0d underruns, at least one overflow and no underrun expected", n, value[15:0], value[31:16]));
      if (!OVERFLOW_PORTS[n] && value != 0)
        fail($sformatf("port %0d: %0d overflows and %0d underruns, none expected", n, value[15:0], value[31:16]));
    end
    underrun_inside_packets(OVERFLOW_PORTS);
    underrun_at_cut_frames(OVERFLOW_PORTS);
    for (int n = 2; n <= 3; n++)
      if (!remote_fault_seen[n])
        fail($sformatf("port %0d: the Remote Fault stream never reached the client", n));
    for (int n = 2; n <= 3; n++) begin
      port_read(n, CNT_IDLE, value);
      note($sformatf("port %0d: %0d Remote Fault blocks at the client, deletions in %0d core cycles, %0d words inserted",
                     n, remote_fault_blocks[n], value[15:0], value[31:16]));
      if (value[15:0] == 0)
        fail($sformatf("port %0d: no ordered set deleted although the gaps take more than the payload leaves", n));
    end
    finish_run();
  endtask

  // Register behaviour: reset values, unused space, strobes, access order and clears against events
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] second;
    int flags_set;
    int flags_clear;
    int sec_before;
    bit saturation;
    logic [11:0] unused_addresses [6] = '{12'h00C, 12'h0FC, 12'h12C, 12'h7FC, 12'h900, 12'hFFC};

    saturation = $test$plusargs("saturation");
    watchdog_cycles = saturation ? 160000 : 40000;
    packet_max = 600;
    for (int n = 0; n < PORTS; n++)
      set_markers(n, 256, 4, 1);
    apply_clock_settings();
    apply_reset(16);
    wait_cfg_running();
    axi_skew = 1;
    axi_random_ready = 1;

    // Reset values
    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "(ID)");
    reg_check(REG_PARAMS, PARAMS_VALUE, 32'hFFFF_FFFF, "(PARAMS)");
    reg_check(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "(SCRATCH)");
    reg_check(REG_IRQ_PORTS, 32'h0, 32'hFFFF_FFFF, "(IRQ_PORTS)");
    for (int n = 0; n < PORTS; n += 7) begin
      wait_flush_done(n, 20);
      port_check(n, CTRL, 32'h0, 32'hFFFF_FFFF, "reset value");
      port_check(n, MARKER, MARKER_RESET, 32'hFFFF_FFFF, "reset value");
      port_check(n, THRESH, THRESH_RESET, 32'hFFFF_FFFF, "reset value");
      port_check(n, STATUS, 32'h0, 32'hFFFF_FFFF, "reset value");
      port_check(n, EVENTS, 32'h0, 32'hFFFF_FFFF, "reset value");
      port_check(n, IRQ_EN, 32'h0, 32'hFFFF_FFFF, "reset value");
      port_check(n, CNT_LOCK, 32'h0, 32'hFFFF_FFFF, "reset value");
      port_check(n, CNT_FLOW, 32'h0, 32'hFFFF_FFFF, "reset value");
      port_check(n, ECC_COUNT, 32'h0, 32'hFFFF_FFFF, "reset value");
      port_check(n, ECC_INJECT, 32'h0, 32'hFFFF_FFFF, "reset value");
      port_check(n, CNT_IDLE, 32'h0, 32'hFFFF_FFFF, "reset value");
    end
    for (int n = 1; n < 7; n++) begin
      port_check(n, MARKER, MARKER_RESET, 32'hFFFF_FFFF, "reset value");
      port_check(n, THRESH, THRESH_RESET, 32'hFFFF_FFFF, "reset value");
    end

    // Unused addresses read 0 and ignore writes
    for (int a = 'h00C; a < 'h100; a += 'h14)
      if (a != 'h010)
        reg_check(12'(a), 32'h0, 32'hFFFF_FFFF, "(unused)");
    for (int a = 'h02C; a < 'h100; a += 'h1C)
      reg_check(port_reg(3, 8'(a)), 32'h0, 32'hFFFF_FFFF, "(unused in port 3)");
    for (int a = 'h900; a < 'h1000; a += 'h124)
      reg_check(12'(a), 32'h0, 32'hFFFF_FFFF, "(unused)");
    foreach (unused_addresses[i]) begin
      reg_write(unused_addresses[i], 32'hFFFF_FFFF);
      reg_check(unused_addresses[i], 32'h0, 32'hFFFF_FFFF, "(unused, after a write)");
    end
    reg_check(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "(untouched by writes to unused addresses)");
    port_check(0, MARKER, MARKER_RESET, 32'hFFFF_FFFF, "untouched by writes to unused addresses");
    port_check(6, THRESH, THRESH_RESET, 32'hFFFF_FFFF, "untouched by writes to unused addresses");

    // Strobes and unused bits
    reg_write(REG_SCRATCH, 32'h1234_5678);
    reg_write(REG_SCRATCH, 32'hAABB_CCDD, 4'b0101);
    reg_check(REG_SCRATCH, 32'h12BB_56DD, 32'hFFFF_FFFF, "(byte lanes 0 and 2 written)");
    reg_write(REG_SCRATCH, 32'h0, 4'b0000);
    reg_check(REG_SCRATCH, 32'h12BB_56DD, 32'hFFFF_FFFF, "(write with no strobe)");
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "(ID after a write)");
    reg_write(REG_SCRATCH | 12'h3, 32'h8765_4321);
    reg_check(REG_SCRATCH | 12'h1, 32'h8765_4321, 32'hFFFF_FFFF, "(address bits 1 and 0 ignored)");
    port_check(2, THRESH | 8'h2, THRESH_RESET, 32'hFFFF_FFFF, "address bits 1 and 0 ignored");
    port_write(4, MARKER, 32'hFFFF_FFFF);
    port_check(4, MARKER, 32'h0F01_FFFF, 32'hFFFF_FFFF, "all ones written");
    port_write(4, MARKER, 32'h0000_0000, 4'b0010);
    port_check(4, MARKER, 32'h0F01_00FF, 32'hFFFF_FFFF, "lane 1 cleared");
    port_write(4, THRESH, 32'hFFFF_FFFF);
    port_check(4, THRESH, 32'h0000_7F7F, 32'hFFFF_FFFF, "all ones written");
    port_write(4, IRQ_EN, 32'hFFFF_FFFF);
    port_check(4, IRQ_EN, 32'h0000_001F, 32'hFFFF_FFFF, "all ones written");
    port_write(4, CTRL, 32'hFFFF_FFFC);
    port_check(4, CTRL, 32'h0, 32'hFFFF_FFFF, "unused bits written");
    port_write(4, STATUS, 32'hFFFF_FFFF);
    port_check(4, STATUS, 32'h0, 32'h0000_7F06, "after a write to a read-only register");
    port_write(4, MARKER, MARKER_RESET);
    port_write(4, THRESH, THRESH_RESET);
    port_write(4, IRQ_EN, 32'h0);
    for (int n = 0; n < PORTS; n++)
      check_station_lanes(n);

    // Writes and reads together and back to back. The write's address and data go out with
    // the read, so both are accepted in one cycle.
    axi_skew = 0;
    reg_write_read(REG_SCRATCH, 32'h0F0F_0F0F, REG_SCRATCH, value);
    if (value !== 32'h0F0F_0F0F)
      fail($sformatf("SCRATCH read 0x%08h beside its write of 0x0F0F0F0F, the write goes first", value));
    reg_write_read(port_reg(5, THRESH), 32'h0000_1109, port_reg(5, THRESH), value);
    if (value !== 32'h0000_1109)
      fail($sformatf("port 5 THRESH read 0x%08h beside its write of 0x00001109", value));
    reg_write_read(port_reg(1, IRQ_EN), 32'h3, REG_SCRATCH, value);
    if (value !== 32'h0F0F_0F0F)
      fail($sformatf("SCRATCH read 0x%08h beside a write elsewhere", value));
    for (int i = 0; i < 4; i++) begin
      reg_write(REG_SCRATCH, 32'h1111_1111 * (i + 1));
      reg_read(REG_SCRATCH, value);
      if (value !== 32'h1111_1111 * (i + 1))
        fail($sformatf("SCRATCH read 0x%08h right after writing 0x%08h", value, 32'h1111_1111 * (i + 1)));
      reg_write(port_reg(2 * i, THRESH), {17'h0, 7'(16 + i), 1'b0, 7'(8 - i)});
      reg_read(port_reg(2 * i, THRESH), second);
      if (second !== {17'h0, 7'(16 + i), 1'b0, 7'(8 - i)})
        fail($sformatf("port %0d THRESH read 0x%08h right after its write", 2 * i, second));
      reg_write(port_reg(2 * i, THRESH), THRESH_RESET);
    end
    port_write(5, THRESH, THRESH_RESET);
    port_write(1, IRQ_EN, 32'h0);
    axi_skew = 0;
    axi_random_ready = 0;

    // Traffic for the event tests
    bring_up(TRAFFIC_MIXED);

    // W1 and W1C strobes, an enabled flag and the interrupt
    port_write(4, IRQ_EN, 32'h08);
    port_write(4, ECC_INJECT, 32'h100, 4'b0001);
    port_write(4, ECC_INJECT, 32'h100, 4'b1101);
    core_wait(200);
    port_check(4, ECC_COUNT, 32'h0, 32'hFFFF_FFFF, "no injection without the strobe of its lane");
    port_write(4, ECC_INJECT, 32'h100, 4'b0010);
    core_wait(200);
    port_check(4, EVENTS, 32'h08, 32'h1F, "single error flagged");
    reg_check(REG_IRQ_PORTS, 32'h10, 32'hFF, "(port 4)");
    check_irq(1, "with port 4 flagging a single error");
    port_write(4, EVENTS, 32'h08, 4'b0000);
    port_write(4, EVENTS, 32'h08, 4'b0010);
    port_write(4, EVENTS, 32'h17);
    port_check(4, EVENTS, 32'h08, 32'h1F, "kept by writes that do not set its bit in a strobed lane");
    port_write(4, EVENTS, 32'h08, 4'b0001);
    port_check(4, EVENTS, 32'h0, 32'h1F, "cleared");
    reg_check(REG_IRQ_PORTS, 32'h0, 32'hFF, "(port 4 cleared)");
    check_irq(0, "after the clear", 1);

    // Read-to-clear rules
    port_check(4, ECC_COUNT, 32'h1, 32'hFFFF_FFFF, "one single error");
    port_check(4, ECC_COUNT, 32'h1, 32'hFFFF_FFFF, "not cleared by a read");
    port_write(4, ECC_COUNT, 32'h0, 4'b0000);
    port_check(4, ECC_COUNT, 32'h1, 32'hFFFF_FFFF, "kept by a write with no strobe");
    port_write(4, ECC_COUNT, 32'h0, 4'b1000);
    port_check(4, ECC_COUNT, 32'h0, 32'hFFFF_FFFF, "cleared by a write on one lane");
    port_write(4, IRQ_EN, 32'h0);

    // Flag clears that sweep across the event they meet. A clear in the event's own cycle
    // must leave the flag set, which can't be told apart from outside, so we check that
    // each injection counts once and that the sweep saw both outcomes. The sweep's steps
    // were set for a buffer two words fuller than at the reset thresholds, so port 6 runs
    // at FILL_LOW 5 and FILL_HIGH 10 for it.
    port_write(6, THRESH, {17'h0, 7'd10, 1'b0, 7'd5});
    core_wait(300);
    flags_set = 0;
    flags_clear = 0;
    port_read(6, ECC_COUNT, value);
    sec_before = value[15:0];
    for (int step = 0; step < 8; step++) begin
      port_write(6, ECC_INJECT, 32'h100);
      cfg_cycles(5 * step);
      port_write(6, EVENTS, 32'h08);
      core_wait(150);
      port_read(6, EVENTS, value);
      if (value[EV_ECC_SEC])
        flags_set++;
      else
        flags_clear++;
      port_read(6, ECC_COUNT, second);
      if (second[15:0] != sec_before + step + 1)
        fail($sformatf("port 6: SEC count %0d after %0d injections", second[15:0], step + 1));
      port_write(6, EVENTS, 32'h08);
    end
    port_write(6, THRESH, THRESH_RESET);
    note($sformatf("flag clear sweep: flag set %0d times, clear %0d times", flags_set, flags_clear));
    if (flags_set == 0 || flags_clear == 0)
      fail("the flag clear sweep did not straddle the event");

    // Counter clears against a steady stream of events on port 7. Its stream turns to idles
    // and then stops, and with FILL_LOW = 127 the read side inserts a word of idles in every
    // client cycle outside the gaps. A read behind its clear must find the insertions since
    // the clear and no older ones.
    port_write(7, THRESH, {17'h0, 7'(FILL_HIGH_RESET), 1'b0, 7'd127});
    traffic[7].mode = TRAFFIC_IDLE;
    expect_gaps(7, 0);
    relax(7);
    core_wait(300);
    drive_mode[7] = DRIVE_OFF;
    core_wait(200);
    for (int i = 0; i < 4; i++) begin
      reg_write_read(port_reg(7, CNT_IDLE), 32'h0, port_reg(7, CNT_IDLE), value);
      if (value[31:16] == 0 || value[31:16] > 64)
        fail($sformatf("port 7: %0d insertions read beside a clear", value[31:16]));
      core_wait(bench_random.range(0, 7));
    end
    port_read(7, CNT_IDLE, value);
    port_read(7, CNT_IDLE, second);
    if (second[31:16] <= value[31:16])
      fail($sformatf("port 7: insertions %0d then %0d, not one per client cycle", value[31:16], second[31:16]));

    // Saturation needs 65,536 client cycles and so runs only when asked for (+saturation)
    if (saturation) begin
      for (int n = 0; n < 7; n++) begin
        relax(n);
        feed[n] = 0;
        drive_mode[n] = DRIVE_OFF;
        expect_gaps(n, 0);
      end
      core_wait(tx_periods_in_core_cycles(67000.0));
      port_check(7, CNT_IDLE, 32'hFFFF_0000, 32'hFFFF_0000, "saturated");
      core_wait(200);
      port_check(7, CNT_IDLE, 32'hFFFF_0000, 32'hFFFF_0000, "held at saturation");
      port_write(7, CNT_IDLE, 32'h0);
      port_read(7, CNT_IDLE, value);
      if (value[31:16] == 0 || value[31:16] > 64)
        fail($sformatf("port 7: %0d insertions after clearing a saturated counter", value[31:16]));
    end
    port_write(7, THRESH, THRESH_RESET);
    finish_run();
  endtask

  // Byte lanes of every writable register of one station, and clears of its counters, which
  // have nothing to count yet. Each write leaves out a lane that holds a field, which must
  // keep its value.
  task automatic check_station_lanes(int n);
    port_write(n, MARKER, 32'hFFFF_FFFF);
    port_write(n, MARKER, 32'h0, 4'b0101);
    port_check(n, MARKER, 32'h0F00_FF00, 32'hFFFF_FFFF, "lanes 0 and 2 cleared");
    port_write(n, MARKER, 32'h0, 4'b1010);
    port_check(n, MARKER, 32'h0, 32'hFFFF_FFFF, "lanes 1 and 3 cleared");
    port_write(n, THRESH, 32'hFFFF_FFFF);
    port_write(n, THRESH, 32'h0, 4'b1101);
    port_check(n, THRESH, 32'h0000_7F00, 32'hFFFF_FFFF, "FILL_LOW cleared");
    port_write(n, THRESH, 32'h0, 4'b0010);
    port_check(n, THRESH, 32'h0, 32'hFFFF_FFFF, "FILL_HIGH cleared");
    port_write(n, IRQ_EN, 32'hFFFF_FFFF, 4'b1110);
    port_check(n, IRQ_EN, 32'h0, 32'hFFFF_FFFF, "written without lane 0");
    port_write(n, IRQ_EN, 32'h0000_0015, 4'b0001);
    port_check(n, IRQ_EN, 32'h0000_0015, 32'hFFFF_FFFF, "written on lane 0");
    port_write(n, CTRL, 32'h0000_0003, 4'b1110);
    port_check(n, CTRL, 32'h0, 32'hFFFF_FFFF, "written without lane 0");
    port_write(n, ECC_INJECT, 32'hFFFF_FCFF);
    port_check(n, ECC_INJECT, 32'h0, 32'hFFFF_FFFF, "reads zero");
    foreach (COUNTERS[i]) begin
      port_write(n, COUNTERS[i], 32'hFFFF_FFFF);
      port_check(n, COUNTERS[i], 32'h0, 32'hFFFF_FFFF, "cleared with no event");
    end
    port_write(n, MARKER, MARKER_RESET);
    port_write(n, THRESH, THRESH_RESET);
    port_write(n, IRQ_EN, 32'h0);
  endtask

  localparam logic [7:0] COUNTERS [4] = '{CNT_LOCK, CNT_FLOW, ECC_COUNT, CNT_IDLE};

  localparam int GAP_FLIPS [PORTS] = '{1, 0, 0, 2, 1, 0, 2, 3};

  // Marker gaps of several sizes, deletion that the gaps call for, a period change and
  // changes of single bits of GAP
  task automatic test_markers();
    int periods [PORTS] = '{256, 128, 300, 400, 256, 160, 128, 256};
    int gaps [PORTS]    = '{4, 1, 2, 8, 8, 3, 4, 0};
    logic [31:0] value;

    watchdog_cycles = 30000;
    packet_max = 600;
    for (int n = 0; n < PORTS; n++)
      set_markers(n, periods[n], gaps[n], 0);
    apply_clock_settings();
    apply_reset(16);
    wait_cfg_running();
    for (int n = 0; n < PORTS; n++)
      program_markers(n);
    for (int n = 0; n < PORTS; n++) begin
      start_stream(n, TRAFFIC_MIXED, 0);
      traffic[n].extra_gap_bytes = 80;
    end
    wait_in_step('1, 8000);
    for (int n = 0; n < PORTS; n++) begin
      port_write(n, EVENTS, 32'h1F);
      port_write(n, CNT_IDLE, 32'h0);
      expect_gaps(n, 1);
    end
    core_wait(tx_periods_in_core_cycles(800.0));

    // Port 1 moves to a period of 200 and a gap of 6. The others change one bit of GAP
    // alone and then change it back, which the tx side must take both ways, and port 6
    // loses its gaps for a while.
    for (int step = 0; step < 2; step++) begin
      for (int n = 0; n < PORTS; n++)
        expect_gaps(n, 0);
      if (step == 0) begin
        marker_period[1] = 200;
        marker_gap[1] = 6;
      end
      for (int n = 0; n < PORTS; n++)
        if (n != 1 || step == 1)
          marker_gap[n] ^= 1 << GAP_FLIPS[n];
      for (int n = 0; n < PORTS; n++)
        program_markers(n);
      core_wait(tx_periods_in_core_cycles(150.0));
      for (int n = 0; n < PORTS; n++)
        expect_gaps(n, 1);
      core_wait(tx_periods_in_core_cycles(850.0));
      for (int n = 0; n < PORTS; n++)
        if (marker_gap[n] > 0 && gaps_seen[n] < 2)
          fail($sformatf("port %0d: only %0d gaps of %0d cycles checked", n, gaps_seen[n], marker_gap[n]));
    end

    for (int n = 0; n < PORTS; n++) begin
      expect_events(n, 5'h0, 5'h07, "with marker gaps");
      port_read(n, CNT_IDLE, value);
      note($sformatf("port %0d: P %0d G %0d, %0d idles deleted, %0d inserted, %0d gaps checked",
                     n, marker_period[n], marker_gap[n], value[15:0], value[31:16], gaps_seen[n]));
      if (marker_gap[n] > 0 && value[15:0] == 0)
        fail($sformatf("port %0d: no idle deleted although the gaps take more than the payload leaves", n));
    end
    finish_run();
  endtask

  // A burst whose idles may not be deleted, then a long packet across the pause. Ports 0 to 3
  // run faster than their client, so deletion holds them at the high threshold, and ports 4 to
  // 7 run slower, so insertion holds them at the low one.
  task automatic test_burst();
    watchdog_cycles = 30000;
    packet_max = 600;
    for (int n = 0; n < PORTS; n++) begin
      set_markers(n, 256, 4, n >= 4);
      tx_ppm[n] = (n < 4) ? -100 : 100;
      payload_ppm[n] = (n < 4) ? 20 : -20;
    end
    apply_clock_settings();
    apply_reset(16);
    bring_up(TRAFFIC_MIXED);
    end_short_gaps();

    // The payload must leave the short gaps' share once they are gone. Kept, it runs 1.6%
    // below the client rate, and a long packet behind a burst then runs the buffer dry.
    for (int n = 0; n < PORTS; n++) begin
      payload_marker_share[n] = CLIENT_MARKER_SHARE;
      update_rate(n);
      traffic[n].mode = TRAFFIC_IDLE;
    end
    core_wait(200);
    bursts_done = 0;
    for (int n = 0; n < PORTS; n++)
      fork
        automatic int p = n;
        burst_full(p, 1);
      join_none
    while (bursts_done < PORTS)
      core_wait(8);
    core_wait(200);
    for (int n = 0; n < PORTS; n++) begin
      note($sformatf("port %0d: burst from fill %0d, %0d of its blocks deleted", n, burst_fill[n], burst_deleted[n]));
      expect_events(n, 5'h0, 5'h07, "after a burst and a long packet");
    end
    delete_every_idle();
    keep_idles_behind_cut_frames();
    finish_run();
  endtask

  // With FILL_HIGH at 0 the credit of a window is eight times its lowest fill, more than the
  // idles and repeated ordered sets of traffic with short gaps, and a payload 8% fast keeps
  // the fill over FILL_LOW. Once the new credit holds, after two whole windows and the
  // buffer's delay, every idle must be deleted and none inserted. The gaps start with an
  // ordered set whose data is all zero, like the body of the T0 block before it, so only the
  // second one of a gap is a repeat.
  task automatic delete_every_idle();
    real marker_share [PORTS];

    for (int n = 0; n < PORTS; n++) begin
      marker_share[n] = payload_marker_share[n];
      payload_marker_share[n] = CLIENT_MARKER_SHARE;
      traffic[n].mode = TRAFFIC_MIXED;
      traffic[n].fixed_length = 256;
      traffic[n].extra_gap_bytes = 24;
      traffic[n].os_percent = 100;
      traffic[n].os_data = 24'h0;
      payload_ppm[n] = FAST_PAYLOAD_PPM;
      update_rate(n);
      port_write(n, THRESH, {17'h0, 7'd0, 1'b0, 7'(FILL_LOW_RESET)});
    end
    core_wait(CREDIT_SETTLE_CYCLES);
    for (int n = 0; n < PORTS; n++)
      idle_blocks[n] = 0;
    core_wait(ALL_DELETED_CYCLES);
    for (int n = 0; n < PORTS; n++) begin
      note($sformatf("port %0d: %0d idles at the client while the credit exceeds them, %0d ordered sets deleted",
                     n, idle_blocks[n], scoreboard[n].os_deleted));
      if (idle_blocks[n] != 0)
        fail($sformatf("port %0d: %0d idles reached the client while the credit covered every one", n, idle_blocks[n]));
    end

    // The usual thresholds take the fill back down
    for (int n = 0; n < PORTS; n++) begin
      port_write(n, THRESH, THRESH_RESET);
      payload_ppm[n] = (n < 4) ? 20 : -20;
      payload_marker_share[n] = marker_share[n];
      update_rate(n);
      traffic[n].fixed_length = 0;
      traffic[n].extra_gap_bytes = 40;
      traffic[n].os_percent = 3;
      traffic[n].os_data = 24'h02_00_00;
    end
    core_wait(600);
    for (int n = 0; n < PORTS; n++)
      expect_events(n, 5'h0, 5'h07, "after every idle was deleted");
  endtask

  localparam int FAST_PAYLOAD_PPM     = 80000;
  localparam int CREDIT_SETTLE_CYCLES = 700;
  localparam int ALL_DELETED_CYCLES   = 600;

  // Frames cut short, with no terminate and one or two idles behind each. The first idle is
  // all that ends such a frame, and deleting it would put the next start right behind the
  // frame's last block, which the order check rejects. So deletion may take only the second
  // idle. FILL_HIGH at 0 gives every window credit, so the second idles do go.
  task automatic keep_idles_behind_cut_frames();
    logic [31:0] value;

    for (int n = 0; n < PORTS; n++) begin
      cut_frames[n] = 1;
      traffic[n].cut_percent = 100;
      traffic[n].min_length = 1;
      traffic[n].max_length = CUT_FRAME_MAX_BYTES;
      port_write(n, THRESH, {17'h0, 7'd0, 1'b0, 7'(FILL_LOW_RESET)});
    end
    core_wait(CREDIT_SETTLE_CYCLES);
    for (int n = 0; n < PORTS; n++)
      port_write(n, CNT_IDLE, 32'h0);
    core_wait(CUT_FRAME_CYCLES);
    for (int n = 0; n < PORTS; n++) begin
      port_read(n, CNT_IDLE, value);
      note($sformatf("port %0d: deletions in %0d core cycles behind frames cut short", n, value[15:0]));
      if (value[15:0] == 0)
        fail($sformatf("port %0d: no second idle deleted behind frames cut short, although FILL_HIGH is 0", n));
    end

    for (int n = 0; n < PORTS; n++) begin
      traffic[n].cut_percent = 0;
      traffic[n].min_length = 64;
      traffic[n].max_length = packet_max;
      port_write(n, THRESH, THRESH_RESET);
    end
    core_wait(600);
    for (int n = 0; n < PORTS; n++) begin
      cut_frames[n] = 0;
      expect_events(n, 5'h0, 5'h07, "after frames cut short");
    end
  endtask

  localparam int CUT_FRAME_MAX_BYTES = 24;
  localparam int CUT_FRAME_CYCLES    = 600;

  // Long packets, then the payload stops for 150 cycles, so each buffer runs empty inside
  // a packet. A short full-bus burst brings the fill back.
  task automatic underrun_inside_packets(bit [PORTS-1:0] ports);
    logic [31:0] value;
    int first_packet [PORTS];

    for (int n = 0; n < PORTS; n++) begin
      if (!ports[n])
        continue;
      traffic[n].fixed_length = 1518;
      traffic[n].mode = TRAFFIC_BACK_TO_BACK;
    end
    core_wait(600);
    for (int n = 0; n < PORTS; n++) begin
      if (!ports[n])
        continue;
      port_write(n, EVENTS, 32'h1F);
      port_write(n, CNT_FLOW, 32'h0);
      port_write(n, CNT_IDLE, 32'h0);
      relax(n);
    end

    // Each port goes on into one long frame, and the payload stops well inside the frame of
    // the last port to start one. A stop close to a terminate leaves the next start in the
    // buffer at a fill under FILL_LOW, and the read side then inserts instead of running empty.
    for (int n = 0; n < PORTS; n++) begin
      first_packet[n] = traffic[n].packets_started;
      if (ports[n])
        traffic[n].fixed_length = STOP_FRAME_BYTES;
    end
    for (int n = 0; n < PORTS; n++)
      while (ports[n] && traffic[n].packets_started == first_packet[n])
        @(posedge core_clk);
    repeat (STOP_AFTER_START_CYCLES)
      @(posedge core_clk);
    for (int n = 0; n < PORTS; n++)
      if (ports[n])
        drive_mode[n] = DRIVE_OFF;
    repeat (PAUSE_CYCLES)
      @(posedge core_clk);
    for (int n = 0; n < PORTS; n++)
      if (ports[n])
        drive_mode[n] = DRIVE_FULL;
    repeat (REFILL_CYCLES)
      @(posedge core_clk);
    for (int n = 0; n < PORTS; n++) begin
      if (!ports[n])
        continue;
      drive_mode[n] = DRIVE_RATE;
      drive_credit[n] = 0.0;
      traffic[n].fixed_length = 0;
      traffic[n].mode = TRAFFIC_MIXED;
    end

    // The Local Fault words of an underrun are no insertions, and the refilled buffer needs none
    for (int n = 0; n < PORTS; n++) begin
      if (!ports[n])
        continue;
      port_read(n, CNT_IDLE, value);
      note($sformatf("port %0d: %0d words inserted over the underrun", n, value[31:16]));
      if (value[31:16] > UNDERRUN_INSERTIONS)
        fail($sformatf("port %0d: %0d words inserted over an underrun", n, value[31:16]));
    end
    wait_in_step(ports, 4000);
    for (int n = 0; n < PORTS; n++) begin
      if (!ports[n])
        continue;
      expect_events(n, 5'h04, 5'h07, "after the payload stopped inside a packet");
      port_write(n, EVENTS, 32'h1F);
      port_check(n, CNT_FLOW, 32'h0001_0000, 32'hFFFF_FFFF, "one underrun episode");
    end
  endtask

  // Idle streams, and one bit in every 64 inverted in three full-bus words. Each candidate
  // that they touch is bad, some of them two in a cycle, and all are fewer than the 16 that
  // lose lock. Each bad candidate leaves as four error blocks.
  task automatic bad_candidates_while_locked();
    for (int n = 0; n < PORTS; n++)
      traffic[n].mode = TRAFFIC_IDLE;
    core_wait(400);
    for (int n = 0; n < PORTS; n++) begin
      feed[n] = 0;
      error_blocks[n] = 0;
      port_write(n, CNT_LOCK, 32'h0);
    end
    @(posedge core_clk);
    for (int n = 0; n < PORTS; n++)
      drive_mode[n] = DRIVE_FULL;
    for (int word = 0; word < 6; word++) begin
      for (int n = 0; n < PORTS; n++)
        if (word >= 1 && word <= 3)
          payload[n].flip_next_word(FLIP_MASK);
      @(posedge core_clk);
    end
    for (int n = 0; n < PORTS; n++)
      drive_mode[n] = DRIVE_RATE;
    core_wait(300);
    for (int n = 0; n < PORTS; n++) begin
      port_check(n, STATUS, 32'h1, 32'h7, "locked after a few bad candidates");
      port_check(n, CNT_LOCK, 32'h0, 32'hFFFF_FFFF, "no lock loss for a few bad candidates");
      if (error_blocks[n] < 12)
        fail($sformatf("port %0d: %0d error blocks for the bad candidates, at least 12 expected", n, error_blocks[n]));
    end

    // Traffic again, checked from the next start
    for (int n = 0; n < PORTS; n++) begin
      traffic[n].mode = TRAFFIC_MIXED;
      restart_scoreboard(n);
      order_state[n] = ORDER_ANY;
      feed[n] = 1;
    end
  endtask

  // A frame of 12,800 bytes holds the longest data run that is good, 1600 blocks, and one
  // of 12,808 bytes a run of 1601, so the candidate with its last data block is bad and
  // leaves as four error blocks while the lock holds. Each long frame is followed by a
  // short one that makes the pair 4k + 1 blocks long, so the starts of four frames of each
  // length fall on every block of a candidate.
  task automatic long_frames();
    int first [PORTS];
    int bad_frames;

    for (int n = 0; n < PORTS; n++) begin
      port_write(n, CNT_LOCK, 32'h0);
      expect_errors(n, 1);
      error_blocks[n] = 0;
      traffic[n].mode = TRAFFIC_BACK_TO_BACK;
    end

    // Each length is set once the frame before has been made
    bad_frames = 0;
    for (int i = 0; i <= $size(LONG_FRAME_BYTES); i++) begin
      for (int n = 0; n < PORTS; n++) begin
        first[n] = traffic[n].packets_started;
        if (i < $size(LONG_FRAME_BYTES)) begin
          traffic[n].fixed_length = LONG_FRAME_BYTES[i];
        end else begin
          traffic[n].fixed_length = 0;
          traffic[n].mode = TRAFFIC_MIXED;
        end
      end
      if (i < $size(LONG_FRAME_BYTES) && LONG_FRAME_BYTES[i] / 8 > MAX_DATA_RUN)
        bad_frames++;
      for (int n = 0; n < PORTS; n++)
        while (traffic[n].packets_started == first[n])
          core_wait(1);
    end
    core_wait(300);

    for (int n = 0; n < PORTS; n++) begin
      expect_errors(n, 0);
      if (error_blocks[n] != 4 * bad_frames)
        fail($sformatf("port %0d: %0d error blocks for %0d frames with a data run of 1601 blocks, four each expected",
                       n, error_blocks[n], bad_frames));
      port_check(n, CNT_LOCK, 32'h0, 32'hFFFF_FFFF, "no lock loss for the long frames");
    end
  endtask

  localparam int LONG_FRAME_BYTES [16] = '{12808, 80, 12808, 80, 12808, 80, 12808, 80,
                                            12800, 88, 12800, 88, 12800, 88, 12800, 88};

  // Frames cut short by an error block in place of their terminate. The payload runs at the
  // full bus for a while, so most cycles cut two candidates and the second one's checks are
  // used too. A data block followed by an error block breaks no lock rule, so every block
  // must reach the client unchanged.
  task automatic aborted_frames();
    for (int n = 0; n < PORTS; n++) begin
      traffic[n].abort_percent = 100;
      traffic[n].max_length = 128;
    end
    @(posedge core_clk);
    for (int n = 0; n < PORTS; n++)
      drive_mode[n] = DRIVE_FULL;
    repeat (ABORT_BURST_CYCLES)
      @(posedge core_clk);
    for (int n = 0; n < PORTS; n++) begin
      drive_mode[n] = DRIVE_RATE;
      traffic[n].abort_percent = 0;
      traffic[n].max_length = packet_max;
    end
    core_wait(600);
    for (int n = 0; n < PORTS; n++)
      port_check(n, CNT_LOCK, 32'h0, 32'hFFFF_FFFF, "no lock loss for the aborted frames");
  endtask

  localparam int ABORT_BURST_CYCLES = 60;

  // Frames of a start block alone, each cut short by one idle, so a buffer that runs empty
  // inside a frame resumes with an idle. No data resumes after such an underrun, and no error
  // block may follow its Local Fault. FILL_LOW is 0, because insertion would otherwise stop
  // the read side at the first gap and the buffer would never run empty inside a frame.
  //
  // The buffer runs empty inside a frame only where the last word written before the payload
  // stops ends on a start block. Between deletions the write side ends its words at a fixed
  // place in the block stream, and with one idle behind every start the starts stand on every
  // other block, so either every word ends on a start or none does. FILL_HIGH is 63 here, so
  // that nothing is deleted, and a pause without an underrun puts one idle more behind the
  // next frame, which moves the starts by one block. Every port thus has its underrun at the
  // first or the second pause; the pauses after those are margin.
  task automatic underrun_at_cut_frames(bit [PORTS-1:0] ports);
    logic [31:0] value;
    bit [PORTS-1:0] waiting;
    bit shifted;

    for (int n = 0; n < PORTS; n++) begin
      if (!ports[n])
        continue;
      relax(n);
      cut_frames[n] = 1;
      traffic[n].cut_percent = 100;
      traffic[n].fixed_length = START_ONLY_BYTES;
      traffic[n].cut_idles = 1;
      port_write(n, THRESH, {17'h0, 7'(CUT_FILL_HIGH), 1'b0, 7'd0});
    end
    core_wait(600);
    for (int n = 0; n < PORTS; n++) begin
      if (!ports[n])
        continue;
      port_write(n, CNT_FLOW, 32'h0);
      error_blocks[n] = 0;
    end

    waiting = ports;
    for (int pause = 1; pause <= CUT_PAUSES && waiting != 0; pause++) begin
      @(posedge core_clk);
      for (int n = 0; n < PORTS; n++)
        if (ports[n])
          drive_mode[n] = DRIVE_OFF;
      repeat (PAUSE_CYCLES)
        @(posedge core_clk);
      for (int n = 0; n < PORTS; n++)
        if (ports[n])
          drive_mode[n] = DRIVE_FULL;
      repeat (REFILL_CYCLES)
        @(posedge core_clk);
      for (int n = 0; n < PORTS; n++) begin
        if (!ports[n])
          continue;
        drive_mode[n] = DRIVE_RATE;
        drive_credit[n] = 0.0;
      end
      core_wait(300);
      shifted = 0;
      for (int n = 0; n < PORTS; n++) begin
        if (!waiting[n])
          continue;
        port_read(n, CNT_FLOW, value);
        if (value[31:16] != 0) begin
          note($sformatf("port %0d: first underrun in a cut frame at pause %0d", n, pause));
          waiting[n] = 0;
        end else begin
          traffic[n].cut_shift = 1;
          shifted = 1;
        end
      end
      // the idle more reaches the buffer well before the next stop
      if (shifted)
        core_wait(SHIFT_CYCLES);
    end

    for (int n = 0; n < PORTS; n++) begin
      if (!ports[n])
        continue;
      if (waiting[n])
        fail($sformatf("port %0d: no underrun in %0d pauses of a stream of cut frames", n, CUT_PAUSES));
      if (error_blocks[n] != 0)
        fail($sformatf("port %0d: %0d error blocks at the client, though no data resumed after any underrun", n, error_blocks[n]));
      traffic[n].cut_percent = 0;
      traffic[n].fixed_length = 0;
      traffic[n].cut_idles = 0;
      traffic[n].cut_shift = 0;
      port_write(n, THRESH, THRESH_RESET);
    end
    core_wait(600);
    for (int n = 0; n < PORTS; n++)
      if (ports[n])
        cut_frames[n] = 0;
    wait_in_step(ports, 4000);
  endtask

  localparam int START_ONLY_BYTES = 4;
  localparam int CUT_PAUSES       = 4;
  localparam int CUT_FILL_HIGH    = 63;
  localparam int SHIFT_CYCLES     = 100;

  localparam int PAUSE_CYCLES  = 150;
  localparam int STOP_FRAME_BYTES        = 9600;
  localparam int STOP_AFTER_START_CYCLES = 60;
  localparam int UNDERRUN_INSERTIONS = 8;
  localparam int REFILL_CYCLES = 20;
  localparam logic [511:0] FLIP_MASK = {8{64'h1}};

  // Overflow drops with FILL_HIGH at 127, so that deletion makes no room. The buffer fills
  // because the reads stop (a PERIOD of 4 with a GAP of 4 holds cli_valid low) or because the
  // payload runs at the full bus. A drop lasts up to the next start, idle or ordered set that
  // finds room, leaves an error block as its first block and counts one episode (Pollux-DMP
  // specification, section Overflow). So no frame may go missing at the client without an
  // error block ahead of it, and CNT_FLOW.OVERFLOW must equal the error blocks that reach the
  // client. Short frames between long gaps put most drops outside a packet, and long frames
  // put them inside one.
  localparam bit [PORTS-1:0] MARK_PORTS = 8'b0101_0101;
  localparam int MARK_ROUNDS = 4;
  localparam logic [31:0] READS_STOPPED = {4'h0, 4'd4, 7'h0, 17'd4};

  bit watch_losses [PORTS];
  int watched_skips [PORTS];
  int watched_cuts [PORTS];
  int unmarked_losses [PORTS];

  // A loss shows as blocks that the scoreboard skips when it finds the next start or ordered
  // set. Each such skip must come after an error block that the scoreboard took as a cut.
  function automatic void start_loss_watch(int n);
    watch_losses[n] = 1;
    watched_skips[n] = scoreboard[n].skipped;
    watched_cuts[n] = scoreboard[n].cuts;
    unmarked_losses[n] = 0;
  endfunction

  function automatic void watch_loss(int n);
    if (!watch_losses[n] || scoreboard[n] == null || scoreboard[n].skipped == watched_skips[n])
      return;
    if (scoreboard[n].cuts == watched_cuts[n]) begin
      unmarked_losses[n]++;
      stream_fault(n, $sformatf("%0d blocks lost with no error block ahead of them", scoreboard[n].skipped - watched_skips[n]));
    end
    watched_skips[n] = scoreboard[n].skipped;
    watched_cuts[n] = scoreboard[n].cuts;
  endfunction

  // Between the monitor's samples on the falling edge
  for (genvar g = 0; g < PORTS; g++) begin : loss_watches
    always @(posedge tx_clk[g])
      watch_loss(g);
  end

  task automatic stop_reads(int n, int cycles);
    port_write(n, MARKER, READS_STOPPED);
    core_wait(cycles);
    program_markers(n);
  endtask

  task automatic full_bus_for(int n, int cycles);
    @(posedge core_clk);
    drive_mode[n] = DRIVE_FULL;
    repeat (cycles)
      @(posedge core_clk);
    drive_mode[n] = DRIVE_RATE;
  endtask

  // Rounds 0 and 1 stop the reads, round 2 runs the payload at the full bus, and round 3
  // does one or the other by port
  function automatic bit marked_full_bus(int round, int n);
    return round == 2 || (round == 3 && n % 4 == 2);
  endfunction

  function automatic string marked_case(int round, int n);
    string frames;
    case (round)
      0:       frames = "frames of 0 to 8 data blocks and 31 to 81 idles";
      1, 2:    frames = "frames of 0 to 20 data blocks and 20 to 60 idles";
      default: frames = "frames of 1,000 to 1,518 bytes";
    endcase
    return $sformatf("round %0d, %s, %s", round, marked_full_bus(round, n) ? "full-bus payload" : "reads stopped", frames);
  endfunction

  function automatic void marked_frames(int n, int round);
    case (round)
      0: begin
        traffic[n].min_length = 0;
        traffic[n].max_length = 71;
        traffic[n].min_gap_bytes = 248;
        traffic[n].extra_gap_bytes = 400;
      end
      1, 2: begin
        traffic[n].min_length = 0;
        traffic[n].max_length = 167;
        traffic[n].min_gap_bytes = 160;
        traffic[n].extra_gap_bytes = 320;
      end
      default: begin
        traffic[n].min_length = 1000;
        traffic[n].max_length = 1518;
        traffic[n].min_gap_bytes = 12;
        traffic[n].extra_gap_bytes = 40;
      end
    endcase
  endfunction

  task automatic test_overflow_marked();
    logic [31:0] value;
    logic [31:0] thresh [PORTS];
    int filled;

    watchdog_cycles = 36000;
    for (int n = 0; n < PORTS; n++)
      set_markers(n, 256, 4, 1);
    apply_clock_settings();
    apply_reset(16);
    bring_up(TRAFFIC_MIXED, MARK_PORTS);

    for (int n = 0; n < PORTS; n++) begin
      if (!MARK_PORTS[n])
        continue;
      port_read(n, THRESH, thresh[n]);
      port_write(n, THRESH, {thresh[n][31:15], 7'd127, thresh[n][7:0]});
    end

    for (int round = 0; round < MARK_ROUNDS; round++) begin
      for (int n = 0; n < PORTS; n++)
        if (MARK_PORTS[n])
          marked_frames(n, round);
      core_wait(600);
      for (int n = 0; n < PORTS; n++) begin
        if (!MARK_PORTS[n])
          continue;
        relax(n);
        expect_gaps(n, 0);
        port_write(n, EVENTS, 32'h1F);
        port_write(n, CNT_FLOW, 32'h0);
        error_blocks[n] = 0;
        start_loss_watch(n);
      end

      // The reads stop for 200 to 400 core cycles, or the payload runs at the full bus for 250
      // to 500 and then goes on from its line, since the drops took what it sent ahead
      filled = 0;
      for (int n = 0; n < PORTS; n++) begin
        if (!MARK_PORTS[n])
          continue;
        fork
          automatic int p = n;
          automatic bit full_bus = marked_full_bus(round, n);
          automatic int cycles = full_bus ? bench_random.range(250, 500) : bench_random.range(200, 400);
          begin
            if (full_bus) begin
              full_bus_for(p, cycles);
              drive_credit[p] = 0.0;
            end else begin
              stop_reads(p, cycles);
            end
            filled++;
          end
        join_none
      end
      while (filled < $countones(MARK_PORTS))
        core_wait(8);

      // FILL_HIGH back at its old value, with idles to delete, takes the buffer down, so the
      // drops end and their last error blocks reach the client before the count is read. A
      // pause of the payload would run the buffer empty behind a long frame that a drop cut.
      core_wait(300);
      for (int n = 0; n < PORTS; n++) begin
        if (!MARK_PORTS[n])
          continue;
        port_write(n, THRESH, thresh[n]);
        traffic[n].mode = TRAFFIC_IDLE;
      end
      core_wait(1500);

      for (int n = 0; n < PORTS; n++) begin
        if (!MARK_PORTS[n])
          continue;
        watch_losses[n] = 0;
        port_read(n, CNT_FLOW, value);
        note($sformatf("port %0d %s: %0d overflow episodes, %0d underruns, %0d error blocks at the client, %0d losses with no error block",
                       n, marked_case(round, n), value[15:0], value[31:16], error_blocks[n], unmarked_losses[n]));
        if (value[15:0] == 0)
          fail($sformatf("port %0d %s: no overflow", n, marked_case(round, n)));
        if (value[31:16] != 0)
          fail($sformatf("port %0d %s: %0d underruns", n, marked_case(round, n), value[31:16]));
        if (value[15:0] != error_blocks[n])
          fail($sformatf("port %0d %s: CNT_FLOW.OVERFLOW %0d for %0d drops at the client, one episode for each drop expected",
                         n, marked_case(round, n), value[15:0], error_blocks[n]));
        expect_events(n, 5'h02, 5'h07, $sformatf("after the overflow of round %0d", round));
        traffic[n].mode = TRAFFIC_MIXED;
      end
      wait_in_step(MARK_PORTS, 4000);
      for (int n = 0; n < PORTS; n++)
        if (MARK_PORTS[n])
          port_write(n, THRESH, {thresh[n][31:15], 7'd127, thresh[n][7:0]});
    end
    finish_run();
  endtask

  // Restarts with marker gaps of 3 in a period of 392. tx_clk runs at +100 ppm and the
  // payload 20 ppm below the client rate, so insertion holds FILL_LOW 5. The first packets
  // after lock, after rst_n, after CTRL.CORE_RST and after CTRL.TX_RST must pass whole.
  // The payload stays inside its envelope, so the buffer is never empty inside a packet
  // and any underrun count fails.
  localparam int RESTART_PERIOD = 392;
  localparam int RESTART_GAP = 3;
  localparam int RESTART_FILL_LOW = 5;

  bit restart_watch [PORTS];
  bit restart_span_check [PORTS];
  longint restart_resume_tx [PORTS];
  bit restart_started [PORTS];
  bit restart_in_packet [PORTS];
  bit restart_in_fault [PORTS];
  int restart_faults [PORTS];

  // Armed by a restart. Local Fault before the first start is the restart's own, and any
  // later Local Fault inside a packet is a fault of the read side.
  function automatic void arm_restart_watch(int n);
    restart_watch[n] = 1;
    restart_started[n] = 0;
    restart_in_packet[n] = 0;
    restart_in_fault[n] = 0;
  endfunction

  function automatic void disarm_restart_watch(int n);
    restart_watch[n] = 0;
  endfunction

  // The settle lasts S = 256 tx cycles from the first read (specification, section After a
  // restart), and nothing is read before the payload resumes into the emptied buffer, so
  // the stream passes no block but Local Fault for at least S tx cycles after the resume.
  localparam int SETTLE_TX_CYCLES = 256;

  function automatic void watch_settle_span(int n);
    longint span;
    bit passed;
    passed = 0;
    for (int k = 0; k < CLI_BLOCKS; k++)
      if (!is_local_fault(cli_data[n][66 * k +: 66]))
        passed = 1;
    if (!passed)
      return;
    restart_span_check[n] = 0;
    span = tx_cycles[n] - restart_resume_tx[n];
    if (span < SETTLE_TX_CYCLES)
      stream_fault(n, $sformatf("the stream passed again %0d tx cycles after the payload resumed, within the settle of %0d",
                                span, SETTLE_TX_CYCLES));
  endfunction

  function automatic void watch_restart_word(int n);
    block66_t b;
    if (!restart_watch[n] || !bench_started() || !cli_valid[n])
      return;
    if (restart_span_check[n])
      watch_settle_span(n);
    for (int k = 0; k < CLI_BLOCKS; k++) begin
      b = cli_data[n][66 * k +: 66];
      if (is_local_fault(b)) begin
        if (restart_started[n] && restart_in_packet[n] && !restart_in_fault[n]) begin
          restart_faults[n]++;
          stream_fault(n, "Local Fault inside a packet after a restart");
        end
        restart_in_fault[n] = 1;
        continue;
      end
      restart_in_fault[n] = 0;
      if (restart_started[n] && block_kind(b) == KIND_ERROR)
        stream_fault(n, "error block after a restart, a packet was cut");
      case (block_kind(b))
        KIND_START: begin
          restart_started[n] = 1;
          restart_in_packet[n] = 1;
        end
        KIND_DATA: ;
        default: restart_in_packet[n] = 0;
      endcase
    end
  endfunction

  for (genvar g = 0; g < PORTS; g++) begin : restart_watches
    always @(negedge tx_clk[g])
      watch_restart_word(g);
  end

  task automatic program_restart_settings(int n);
    logic [31:0] value;
    program_markers(n);
    port_read(n, THRESH, value);
    port_write(n, THRESH, {value[31:7], 7'(RESTART_FILL_LOW)});
  endtask

  task automatic check_restart(bit [PORTS-1:0] ports, string when);
    logic [31:0] value;
    for (int n = 0; n < PORTS; n++) begin
      if (!ports[n])
        continue;
      port_read(n, CNT_FLOW, value);
      if (value[31:16] != 0 || restart_faults[n] != 0)
        note($sformatf("port %0d: %0d underruns and %0d Local Fault episodes inside packets %s",
                       n, value[31:16], restart_faults[n], when));
      if (value[31:16] != 0)
        fail($sformatf("port %0d: %0d underruns %s", n, value[31:16], when));
      if (restart_faults[n] != 0)
        fail($sformatf("port %0d: %0d Local Fault episodes inside packets %s", n, restart_faults[n], when));
      if (restart_span_check[n])
        fail($sformatf("port %0d: only Local Fault since the payload resumed %s", n, when));
      expect_events(n, 5'h0, 5'h07, when);
      port_write(n, EVENTS, 32'h1F);
      port_write(n, CNT_FLOW, 32'h0);
      restart_faults[n] = 0;
    end
  endtask

  // The tx side of port n restarts with its payload held, so that the first word written
  // after the flush is sent resume_cycles after the write that ends the reset. Idles before
  // the reset leave a packet boundary at the resume, and the first start follows within a
  // word. A period starts with its gap as the tx side leaves reset, so resume_cycles moves
  // the first reads against the next gap.
  task automatic restart_tx_held(int n, int resume_cycles);
    traffic[n].mode = TRAFFIC_IDLE;
    core_wait(300);
    relax(n);
    disarm_restart_watch(n);
    port_write(n, CTRL, 32'h2);
    drive_mode[n] = DRIVE_OFF;
    core_wait(40);
    arm_restart_watch(n);
    port_write(n, CTRL, 32'h0);
    core_wait(resume_cycles);
    traffic[n].mode = TRAFFIC_MIXED;
    drive_credit[n] = 0.0;
    restart_resume_tx[n] = tx_cycles[n];
    restart_span_check[n] = 1;
    drive_mode[n] = DRIVE_RATE;
  endtask

  // With the payload resumed 702 to 709 core cycles after the release, the first reads meet
  // the second gap after it. The span takes in the spread of the eight ports' clock phases.
  localparam int RESUME_FIRST = 702;
  localparam int RESUME_SPAN = 8;
  localparam int RESUME_ROUNDS = 4;

  task automatic test_restart_gap();
    int restarted;

    watchdog_cycles = 80000;
    packet_max = 600;
    for (int n = 0; n < PORTS; n++) begin
      set_markers(n, RESTART_PERIOD, RESTART_GAP, 1);
      tx_ppm[n] = 100;
      payload_ppm[n] = -20;
    end
    apply_clock_settings();

    // First lock, each port on its own junk so that the locks fall at other gap phases
    for (int n = 0; n < PORTS; n++)
      arm_restart_watch(n);
    apply_reset(16);
    wait_cfg_running();
    for (int n = 0; n < PORTS; n++)
      program_restart_settings(n);
    for (int n = 0; n < PORTS; n++)
      start_stream(n, TRAFFIC_MIXED, 37 * n);
    wait_in_step('1, 12000);
    core_wait(600);
    check_restart('1, "after the first lock");

    // rst_n in mid-traffic
    for (int n = 0; n < PORTS; n++) begin
      relax(n);
      disarm_restart_watch(n);
    end
    for (int n = 0; n < PORTS; n++)
      arm_restart_watch(n);
    apply_reset(24);
    wait_cfg_running();
    for (int n = 0; n < PORTS; n++)
      program_restart_settings(n);
    wait_in_step('1, 12000);
    core_wait(600);
    check_restart('1, "after rst_n");

    // The core side of every port
    for (int n = 0; n < PORTS; n++) begin
      relax(n);
      disarm_restart_watch(n);
      port_write(n, CTRL, 32'h1);
    end
    core_wait(40);
    for (int n = 0; n < PORTS; n++) begin
      arm_restart_watch(n);
      port_write(n, CTRL, 32'h0);
    end
    wait_in_step('1, 12000);
    core_wait(600);
    check_restart('1, "after CTRL.CORE_RST");

    // The tx side of every port, each with its own resume time, in rounds
    for (int round = 0; round < RESUME_ROUNDS; round++) begin
      restarted = 0;
      for (int n = 0; n < PORTS; n++)
        fork
          automatic int p = n;
          automatic int resume = RESUME_FIRST + (p + round) % RESUME_SPAN;
          begin
            restart_tx_held(p, resume);
            restarted++;
          end
        join_none
      while (restarted < PORTS)
        core_wait(8);
      wait_in_step('1, 4000);
      core_wait(300);
      check_restart('1, $sformatf("after CTRL.TX_RST, round %0d", round));
    end
    finish_run();
  endtask

  // Full-bus bursts of 100 cycles that meet a marker gap. On ports 0 to 3 the payload runs
  // at +20 ppm against tx_clk at -100 ppm, so deletion holds the FILL_HIGH floor, and gaps
  // come every 2,000 client cycles. On ports 4 to 7 the payload runs at -20 ppm against
  // +100 ppm, so insertion holds the FILL_LOW floor, and PERIOD is 40,000. Each burst is
  // placed so that a gap starts between 10 cycles before it and its end, at an offset drawn
  // for the burst, and the payload then pauses until it is back on its line. A burst may
  // start anywhere in the swing above its floor, so many of them are needed to reach the top
  // of it. No overflow, no underrun and no lost block are allowed.
  localparam int GAP_BURSTS = 10;
  localparam int FAST_GAP_PERIOD = 2000;
  localparam int SLOW_GAP_PERIOD = 40000;
  localparam int PHASE_PERIOD = 2000;
  localparam int PHASE_LEAD = 600;
  localparam int GAP_OFFSET_FIRST = -10;
  localparam int PLACE_SLACK = 6;
  localparam int BURST_SETTLE = 400;

  longint gap_seen_core [PORTS];
  int     gap_seen_count [PORTS];
  int     valid_low_cycles [PORTS];
  int     gap_bursts;
  int     bursts_met [PORTS];
  int     bursts_dropped [PORTS];

  // Client-side gap starts in core cycles, for placing the bursts
  function automatic void watch_gap_word(int n);
    if (!bench_started())
      return;
    if (!cli_valid[n]) begin
      if (valid_low_cycles[n] == 0) begin
        gap_seen_core[n] = core_cycles;
        gap_seen_count[n]++;
      end
      valid_low_cycles[n]++;
    end else begin
      valid_low_cycles[n] = 0;
    end
  endfunction

  for (genvar g = 0; g < PORTS; g++) begin : gap_watches
    always @(negedge tx_clk[g])
      watch_gap_word(g);
  end

  function automatic real core_per_tx(int n);
    return tx_period_ps[n] / core_period_ps;
  endfunction

  // Waits for a gap after the one numbered count
  task automatic wait_gap_after(int n, int count, int limit);
    longint deadline;
    deadline = core_cycles + limit;
    while (gap_seen_count[n] == count && core_cycles < deadline)
      @(posedge core_clk);
    if (gap_seen_count[n] == count)
      fail($sformatf("port %0d: no marker gap within %0d core cycles", n, limit));
  endtask

  // A burst of BURST_CYCLES full-bus words starting so that the gap expected at gap_core
  // starts offset cycles into it. The payload stands on its line when the burst starts, so
  // that the burst takes it exactly 100 full-bus cycles ahead of it. placed is where the gap
  // came as the client saw it, the first one after the gap numbered count.
  task automatic burst_at_gap(int n, longint gap_core, int offset, int count, output int placed);
    longint start;

    start = gap_core - offset;
    while (core_cycles < start)
      @(posedge core_clk);
    drive_credit[n] = 0.0;
    full_words[n] = 0;
    drive_over_count[n] = 1;
    drive_mode[n] = DRIVE_FULL;
    repeat (BURST_CYCLES)
      @(posedge core_clk);
    drive_mode[n] = DRIVE_RATE;
    drive_over_count[n] = 0;
    if (full_words[n] != BURST_CYCLES)
      fail($sformatf("port %0d: %0d full-bus words in the burst", n, full_words[n]));

    wait_gap_after(n, count, 400);
    placed = int'(gap_seen_core[n] - start);
    if (placed < offset - PLACE_SLACK || placed > offset + PLACE_SLACK)
      fail($sformatf("port %0d: the marker gap came %0d core cycles into the burst, %0d was planned", n, placed, offset));
  endtask

  function automatic string burst_floor(int n);
    return (n >= 4) ? "FILL_LOW" : "FILL_HIGH";
  endfunction

  // With PERIOD 40,000 the gaps are placed through MARKER. A PERIOD of 256 starts a gap at
  // once, since the period counter is past it, and 40,000 is written back at that gap. Before
  // each burst a PERIOD of PHASE_PERIOD puts the next gap at PHASE_PERIOD client cycles after
  // the last one, and 40,000 is written back once that gap has begun. Each burst is timed
  // from the last gap the client saw, so that rounding does not add up over the bursts.
  task automatic bursts_at_gaps(int n);
    logic [31:0] value;
    bit slow;
    int count;
    int offset;
    int placed;
    int errors;
    longint gap_core;

    slow = (n >= 4);
    count = gap_seen_count[n];
    if (slow)
      port_write(n, MARKER, {4'h0, 4'd4, 7'h0, 17'd256});
    wait_gap_after(n, count, slow ? 400 : 2 * tx_periods_in_core_cycles(FAST_GAP_PERIOD));
    if (slow)
      program_markers(n);

    for (int burst = 0; burst < gap_bursts; burst++) begin
      count = gap_seen_count[n];
      gap_core = gap_seen_core[n] + longint'(real'(slow ? PHASE_PERIOD : FAST_GAP_PERIOD) * core_per_tx(n));
      offset = bench_random.range(GAP_OFFSET_FIRST, BURST_CYCLES - 1);
      if (slow) begin
        while (core_cycles < gap_core - PHASE_LEAD)
          @(posedge core_clk);
        port_write(n, MARKER, {4'h0, 4'd4, 7'h0, 17'(PHASE_PERIOD)});
      end
      errors = error_blocks[n];
      burst_at_gap(n, gap_core, offset, count, placed);
      if (slow)
        program_markers(n);
      if (placed >= GAP_OFFSET_FIRST && placed < BURST_CYCLES)
        bursts_met[n]++;

      // Drops of the burst, read once the payload is back on its line and the buffer has
      // passed the burst on
      core_wait(BURST_SETTLE);
      port_read(n, CNT_FLOW, value);
      if (value != 0)
        port_write(n, CNT_FLOW, 32'h0);
      errors = error_blocks[n] - errors;
      note($sformatf("port %0d burst %0d from the %s floor: the marker gap came %0d core cycles into it, %0d overflows, %0d underruns, %0d error blocks at the client",
                     n, burst, burst_floor(n), placed, value[15:0], value[31:16], errors));
      if (value != 0 || errors != 0) begin
        bursts_dropped[n]++;
        fail($sformatf("port %0d burst %0d from the %s floor, with the marker gap %0d core cycles into it: %0d overflows, %0d underruns, %0d error blocks at the client",
                       n, burst, burst_floor(n), placed, value[15:0], value[31:16], errors));
      end
    end
    core_wait(800);
  endtask

  task automatic test_burst_gap();
    logic [31:0] value;
    int done;

    if (!$value$plusargs("gap_bursts=%d", gap_bursts))
      gap_bursts = GAP_BURSTS;
    watchdog_cycles = 16000 + gap_bursts * 4400;
    packet_max = 600;
    // The fast payload keeps the client's marker share, so deletion also takes out the reads
    // that the short periods stop, and every gap finds the buffer on the FILL_HIGH floor. The
    // slow payload leaves room for the gaps that the bursts meet, one in every PHASE_PERIOD,
    // so the four words of each gap drain again and the next gap finds the FILL_LOW floor.
    // A payload that followed the share of PERIOD instead put the fast ports between the
    // floors and the slow ones near FILL_HIGH.
    for (int n = 0; n < PORTS; n++) begin
      set_markers(n, (n < 4) ? FAST_GAP_PERIOD : SLOW_GAP_PERIOD, 4, 0);
      if (n >= 4)
        payload_marker_share[n] = 4.0 / real'(PHASE_PERIOD);
      tx_ppm[n] = (n < 4) ? -100 : 100;
      payload_ppm[n] = (n < 4) ? 20 : -20;
      bursts_met[n] = 0;
      bursts_dropped[n] = 0;
    end
    apply_clock_settings();
    apply_reset(16);
    bring_up(TRAFFIC_MIXED);
    port_read(0, THRESH, value);
    note($sformatf("FILL_LOW %0d and FILL_HIGH %0d out of reset", value[6:0], value[14:8]));

    // The gap checks would take the phase-setting periods for faults
    for (int n = 4; n < PORTS; n++)
      expect_gaps(n, 0);
    for (int n = 0; n < PORTS; n++) begin
      port_write(n, CNT_FLOW, 32'h0);
      error_blocks[n] = 0;
    end
    done = 0;
    for (int n = 0; n < PORTS; n++)
      fork
        automatic int p = n;
        begin
          bursts_at_gaps(p);
          done++;
        end
      join_none
    while (done < PORTS)
      core_wait(16);

    for (int n = 0; n < PORTS; n++) begin
      note($sformatf("port %0d: %0d of %0d bursts met a marker gap from the %s floor, %0d of them with drops",
                     n, bursts_met[n], gap_bursts, burst_floor(n), bursts_dropped[n]));
      port_read(n, CNT_FLOW, value);
      if (value != 0)
        fail($sformatf("port %0d: %0d overflows and %0d underruns after bursts that meet a marker gap", n, value[15:0], value[31:16]));
      expect_events(n, 5'h0, 5'h07, "after bursts that meet a marker gap");
    end
    finish_run();
  endtask

  // Tx-side restarts while the payload runs ahead of its line. Frames of 100 to 190 data
  // blocks come at the client rate within 20 ppm. CTRL.TX_RST is held for 30 to 150 core
  // cycles, and from the response of the write that ends it the payload runs ahead (a
  // full-bus burst of 20 to 60 cycles, or with BLOCK_LANES 1 up to 96 bytes in small
  // steps), then returns to its line. The stream may resume with Local Fault and whole
  // packets later, but no packet may be cut and no underrun counted.
  localparam bit [PORTS-1:0] LEAD_PORTS = 8'b0000_1111;
  localparam int LEAD_RESETS = 6;
  localparam int LEAD_TX_PPM [4] = '{100, -100, 100, -100};
  localparam int LEAD_PAYLOAD_PPM [4] = '{-20, 20, 0, -20};
  localparam int STEP_BYTES = 8;
  localparam int STEP_LEAD_BYTES = 96;

  // Ahead by a full-bus burst, or with BLOCK_LANES 1 by small steps, where the lead is held
  // so that the payload is back on its line within 250 core cycles of leaving it
  task automatic run_ahead(int n);
    int cycles;
    if (BLOCK_LANES == 2) begin
      cycles = bench_random.range(20, 60);
      @(posedge core_clk);
      if (drive_credit[n] < 0.0)
        drive_credit[n] = 0.0;
      drive_mode[n] = DRIVE_FULL;
      repeat (cycles)
        @(posedge core_clk);
      drive_mode[n] = DRIVE_RATE;
    end else begin
      for (int lead = 0; lead < STEP_LEAD_BYTES; lead += STEP_BYTES) begin
        @(posedge core_clk);
        drive_credit[n] += real'(STEP_BYTES);
      end
      repeat (bench_random.range(100, 220))
        @(posedge core_clk);
      drive_credit[n] -= real'(STEP_LEAD_BYTES);
    end
  endtask

  task automatic restart_ahead(int n);
    logic [31:0] value;
    relax(n);
    port_write(n, CTRL, 32'h2);
    core_wait(bench_random.range(30, 150));
    arm_restart_watch(n);
    port_write(n, CTRL, 32'h0);
    run_ahead(n);
    wait_in_step(PORTS'(1) << n, 6000);
    core_wait(400);
    port_read(n, CNT_FLOW, value);
    if (value[31:16] != 0)
      fail($sformatf("port %0d: %0d underruns after a tx-side reset with the payload ahead", n, value[31:16]));
    port_write(n, CNT_FLOW, 32'h0);
    port_write(n, EVENTS, 32'h1F);
  endtask

  task automatic test_restart_lead();
    int done;

    watchdog_cycles = 60000;
    for (int n = 0; n < PORTS; n++) begin
      tx_ppm[n] = LEAD_TX_PPM[n % 4];
      payload_ppm[n] = LEAD_PAYLOAD_PPM[n % 4];
    end
    apply_clock_settings();
    apply_reset(16);
    bring_up(TRAFFIC_MIXED, LEAD_PORTS);
    for (int n = 0; n < PORTS; n++) begin
      if (!LEAD_PORTS[n])
        continue;
      expect_gaps(n, 0);
      traffic[n].min_length = 800;
      traffic[n].max_length = 1527;
      port_write(n, CNT_FLOW, 32'h0);
    end
    core_wait(400);

    done = 0;
    for (int n = 0; n < PORTS; n++)
      if (LEAD_PORTS[n])
        fork
          automatic int p = n;
          begin
            for (int reset = 0; reset < LEAD_RESETS; reset++)
              restart_ahead(p);
            done++;
          end
        join_none
    while (done < $countones(LEAD_PORTS))
      core_wait(16);
    for (int n = 0; n < PORTS; n++)
      if (LEAD_PORTS[n] && restart_faults[n] != 0)
        fail($sformatf("port %0d: %0d Local Fault episodes inside packets after tx-side resets", n, restart_faults[n]));
    finish_run();
  endtask

  // "A:B" gives the parts A and B
  function automatic void split_parts_into(string text, ref string list [$]);
    int from;
    list.delete();
    from = 0;
    for (int k = 0; k <= text.len(); k++)
      if (k == text.len() || text[k] == ":") begin
        list.push_back(text.substr(from, k - 1));
        from = k + 1;
      end
  endfunction

  // Bench state at the start of a test, the same for the first part of a run and the next
  function automatic void init_run_state(string name);
    axi_busy = 0;
    axi_ticket_next = 0;
    axi_ticket_serving = 0;
    axi_abort = 1;
    axi_skew = 0;
    axi_random_ready = 0;
    axi_transfers = 0;
    reset_outputs_check = 0;
    reset_negedges = 0;
    reset_violation_at = 0;
    watchdog_cycles = 0;
    packet_max = 1518;
    cfg_drive_count = 0;
    cfg_drive_time = -1.0;
    last_write_accepted = 0;
    irq_changed_at = 0;
    for (int n = 0; n < PORTS; n++) begin
      tx_running[n] = 1;
      drive_mode[n] = DRIVE_OFF;
      drive_credit[n] = 0.0;
      drive_nonzero[n] = 0;
      feed[n] = 0;
      strict[n] = 0;
      valid_low_expected[n] = 0;
      reset_in_run[n] = 0;
      order_state[n] = ORDER_ANY;
      errors_expected[n] = 0;
      cut_frames[n] = 0;
      only_idle[n] = 0;
      only_remote_fault[n] = 0;
      remote_fault_seen[n] = 0;
      remote_fault_blocks[n] = 0;
      low_run[n] = 0;
      stream_faults[n] = 0;
      tx_cycles[n] = 0;
      words_received[n] = 0;
      lf_blocks[n] = 0;
      error_blocks[n] = 0;
      idle_blocks[n] = 0;
      first_data_core[n] = -1;
      types_seen[n] = '0;
      late_watch[n] = 0;
      gaps_seen[n] = 0;
      gap_phase_known[n] = 0;
      figure_cycles[n] = 0;
      figure_gap_cycles[n] = 0;
      figure_blocks[n] = 0;
      drive_start_cycle[n] = 0;
      drive_over_count[n] = 0;
      burst_blocks[n] = 0;
      burst_fill[n] = 0;
      burst_deleted[n] = 0;
      gap_check[n] = 0;
      figure_request[n] = 0;
      figure_open[n] = 0;
      marker_period[n] = 81920;
      marker_gap[n] = 4;
      payload_marker_share[n] = CLIENT_MARKER_SHARE;
    end
    for (int n = 0; n < PORTS; n++) begin
      restart_watch[n] = 0;
      restart_span_check[n] = 0;
      release_watch[n] = 0;
      restart_faults[n] = 0;
      scoreboard[n] = null;
      payload[n] = null;
      traffic[n] = null;
    end
    // tx_clk_1 to tx_clk_7 of the late_tx run never run before rst_n
    if (name == "late_tx")
      for (int n = 1; n < PORTS; n++)
        tx_running[n] = 0;
  endfunction

  task automatic run_test(string name);
  case (name)
    "workload":  test_workload();
    "ppm":       test_ppm();
    "lock":      test_lock();
    "relock":    test_relock();
    "transcode": test_transcode();
    "late_tx":   test_late_tx();
    "resets":    test_resets();
    "ecc":       test_ecc();
    "overflow":  test_overflow();
    "registers": test_registers();
    "markers":   test_markers();
    "burst":     test_burst();
    "overflow_marked": test_overflow_marked();
    "restart_gap": test_restart_gap();
    "burst_gap": test_burst_gap();
    "restart_lead": test_restart_lead();
    default: begin
      fail($sformatf("no test named %s", name));
      finish_run();
    end
  endcase
  endtask

  // Main

  initial begin : main
    bench_ready = 0;
    rst_n = 1;
    scan_clk = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    failures = 0;
    core_cycles = 0;
    longest_global_answer = 0;
    longest_port_answer = 0;
    longest_irq = 0;
    part_errors = 0;
    split_parts_into(test_name, parts);
    for (int i = 0; i < parts.size(); i++) begin
      part_name = parts[i];
      parts_left = parts.size() - 1 - i;
      if (i > 0) begin
        // The part before has ended: its streams stop and its monitors stand down before
        // the design sees the payload stop, and the next part starts from the bench state
        // of a run of its own, with the design in rst_n as its first step
        bench_ready = 0;
        init_run_state(part_name);
        core_wait(64);
      end
      init_run_state(part_name);
      if (i > 0)
        core_cycles = 0;
      #(1ps);
      bench_random = new(seed);
      for (int n = 0; n < PORTS; n++)
        drive_random[n] = new(seed * 7919 + n);
      default_rates();
      apply_clock_settings();
      bench_ready = 1;
      $display("NOTE test %s, seed %0d, core_clk %.2f ps", part_name, seed, core_period_ps);
      run_test(part_name);
    end
  end

endmodule
