// Register station of one port on the core_clk register bus.
// A request is registered as it arrives from the west and goes on east from that register.
// Its decode is registered once more before it writes a register or selects read data.
// The read data waits in the station and joins the response when that passes west, which
// works because the bus carries one request at a time. The station also passes a copy of
// the core_clk domain reset and the interrupt levels of the stations east of it.
module dmp_port_csr
  import dmp_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  output logic                 east_rst_n,

  input  logic                 west_req_valid,
  input  logic                 west_req_write,
  input  logic [11:0]          west_req_addr,
  input  logic [31:0]          west_req_data,
  input  logic [3:0]           west_req_strobe,
  output logic                 east_req_valid,
  output logic                 east_req_write,
  output logic [11:0]          east_req_addr,
  output logic [31:0]          east_req_data,
  output logic [3:0]           east_req_strobe,
  input  logic                 east_resp_valid,
  input  logic [31:0]          east_resp_data,
  output logic                 west_resp_valid,
  output logic [31:0]          west_resp_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [PORTS-1:0]     east_irq,
  // verilator lint_on UNUSEDSIGNAL
  output logic [PORTS-1:0]     west_irq,

  output logic                 core_reset,
  output logic                 tx_reset,
  output logic [16:0]          marker_period,
  output logic [3:0]           marker_gap,
  output logic [6:0]           fill_low,
  output logic [6:0]           fill_high,
  output logic                 inject_single,
  output logic                 inject_double,
  output logic [CODEWORDS-1:0] inject_codewords,

  input  logic                 lock,
  input  logic                 core_flush,
  input  logic                 tx_flush,
  input  logic [6:0]           fill,
  input  logic                 lock_loss,
  input  logic                 overflow,
  input  logic                 idle_deleted,
  input  logic [5:0]           underrun_count,
  input  logic [5:0]           sec_count,
  input  logic [5:0]           ded_count,
  input  logic [5:0]           inserted_count
);

  // register words of the page
  localparam logic [5:0] CTRL_WORD       = 6'h00;
  localparam logic [5:0] MARKER_WORD     = 6'h01;
  localparam logic [5:0] THRESH_WORD     = 6'h02;
  localparam logic [5:0] STATUS_WORD     = 6'h03;
  localparam logic [5:0] EVENTS_WORD     = 6'h04;
  localparam logic [5:0] IRQ_EN_WORD     = 6'h05;
  localparam logic [5:0] CNT_LOCK_WORD   = 6'h06;
  localparam logic [5:0] CNT_FLOW_WORD   = 6'h07;
  localparam logic [5:0] ECC_COUNT_WORD  = 6'h08;
  localparam logic [5:0] ECC_INJECT_WORD = 6'h09;
  localparam logic [5:0] CNT_IDLE_WORD   = 6'h0A;

  localparam logic [3:0] PAGE = 4'(PORT + 1);

  // reset values
  localparam logic [16:0] MARKER_PERIOD_RESET = 17'd81920;
  localparam logic [3:0]  MARKER_GAP_RESET    = 4'd4;
  localparam logic [6:0]  FILL_LOW_RESET      = 7'd3;
  localparam logic [6:0]  FILL_HIGH_RESET     = 7'd8;

  logic             request_clk;
  logic             response_clk;
  logic             read_clk;

  logic [5:0]       word;
  logic [3:0]       strobe;
  logic             hit;
  logic             write_hit;

  logic             read_now;
  logic             write_ctrl;
  logic             write_marker;
  logic             write_thresh;
  logic             write_irq_enable;
  logic             write_inject;
  logic             clear_lock;
  logic             clear_flow;
  logic             clear_ecc;
  logic             clear_idle;
  logic [4:0]       event_clear;

  logic [31:0]      read_value;
  logic [31:0]      read_data;
  logic             claimed;

  logic             lock_loss_seen;
  logic             overflow_seen;
  logic             deleted_seen;
  logic [4:0]       events;
  logic [4:0]       event_flags;
  logic [4:0]       irq_enable;

  logic [15:0]      lock_loss_total;
  logic [15:0]      overflow_total;
  logic [15:0]      underrun_total;
  logic [15:0]      sec_total;
  logic [15:0]      ded_total;
  logic [15:0]      deleted_total;
  logic [15:0]      inserted_total;

  // reset copy east
  always_ff @(posedge clk) begin
    east_rst_n <= rst_n;
  end

  // request stage
  dmp_icg u_request_gate (
    .clk         (clk),
    .enable      (west_req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      east_req_valid <= 1'b0;
    else
      east_req_valid <= west_req_valid;
  end

  always_ff @(posedge request_clk) begin
    east_req_write  <= west_req_write;
    east_req_addr   <= west_req_addr;
    east_req_data   <= west_req_data;
    east_req_strobe <= west_req_strobe;
  end

  // decode
  // The request stage holds its fields until the next request, which comes only after
  // this one's response, so the registered decode below still finds them there.
  assign word      = east_req_addr[7:2];
  assign strobe    = east_req_strobe;
  assign hit       = east_req_valid & (east_req_addr[11:8] == PAGE);
  assign write_hit = hit & east_req_write & (|strobe);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_now         <= 1'b0;
      write_ctrl       <= 1'b0;
      write_marker     <= 1'b0;
      write_thresh     <= 1'b0;
      write_irq_enable <= 1'b0;
      write_inject     <= 1'b0;
      clear_lock       <= 1'b0;
      clear_flow       <= 1'b0;
      clear_ecc        <= 1'b0;
      clear_idle       <= 1'b0;
      event_clear      <= '0;
    end else begin
      read_now         <= hit & ~east_req_write;
      write_ctrl       <= write_hit & (word == CTRL_WORD);
      write_marker     <= write_hit & (word == MARKER_WORD);
      write_thresh     <= write_hit & (word == THRESH_WORD);
      write_irq_enable <= write_hit & (word == IRQ_EN_WORD);
      write_inject     <= write_hit & (word == ECC_INJECT_WORD);
      clear_lock       <= write_hit & (word == CNT_LOCK_WORD);
      clear_flow       <= write_hit & (word == CNT_FLOW_WORD);
      clear_ecc        <= write_hit & (word == ECC_COUNT_WORD);
      clear_idle       <= write_hit & (word == CNT_IDLE_WORD);
      event_clear      <= (write_hit && word == EVENTS_WORD && strobe[0]) ? east_req_data[4:0] : 5'd0;
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset    <= 1'b0;
      tx_reset      <= 1'b0;
      marker_period <= MARKER_PERIOD_RESET;
      marker_gap    <= MARKER_GAP_RESET;
      fill_low      <= FILL_LOW_RESET;
      fill_high     <= FILL_HIGH_RESET;
      irq_enable    <= '0;
    end else begin
      if (write_ctrl && strobe[0]) begin
        core_reset <= east_req_data[0];
        tx_reset   <= east_req_data[1];
      end
      if (write_marker) begin
        if (strobe[0])
          marker_period[7:0] <= east_req_data[7:0];
        if (strobe[1])
          marker_period[15:8] <= east_req_data[15:8];
        if (strobe[2])
          marker_period[16] <= east_req_data[16];
        if (strobe[3])
          marker_gap <= east_req_data[27:24];
      end
      if (write_thresh) begin
        if (strobe[0])
          fill_low <= east_req_data[6:0];
        if (strobe[1])
          fill_high <= east_req_data[14:8];
      end
      if (write_irq_enable && strobe[0])
        irq_enable <= east_req_data[4:0];
    end
  end

  // error injection pulses
  // The codeword selection is written with them and held until the next request. A write
  // that selects no codeword, or leaves out the selection's byte, means codeword 0.
  logic [CODEWORDS-1:0] inject_selected;

  assign inject_selected = strobe[0] ? east_req_data[CODEWORDS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_single    <= 1'b0;
      inject_double    <= 1'b0;
      inject_codewords <= CODEWORDS'(1);
    end else begin
      inject_single <= write_inject & strobe[1] & east_req_data[8];
      inject_double <= write_inject & strobe[1] & east_req_data[9];
      if (write_inject)
        inject_codewords <= (inject_selected != '0) ? inject_selected : CODEWORDS'(1);
    end
  end

  // The partition's events are registered here first, since they leave it late in the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_loss_seen <= 1'b0;
      overflow_seen  <= 1'b0;
      deleted_seen   <= 1'b0;
    end else begin
      lock_loss_seen <= lock_loss;
      overflow_seen  <= overflow;
      deleted_seen   <= idle_deleted;
    end
  end

  // sticky event flags
  // A new event in the cycle of a write-one-to-clear keeps its flag set.
  assign events = {ded_count != 6'd0, sec_count != 6'd0, underrun_count != 6'd0, overflow_seen, lock_loss_seen};

  always_ff @(posedge clk) begin
    if (!rst_n)
      event_flags <= '0;
    else
      event_flags <= (event_flags & ~event_clear) | events;
  end

  // counters
  dmp_saturating_counter u_lock_loss_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_lock),
    .increment ({5'd0, lock_loss_seen}),
    .count     (lock_loss_total)
  );

  dmp_saturating_counter u_overflow_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_flow),
    .increment ({5'd0, overflow_seen}),
    .count     (overflow_total)
  );

  dmp_saturating_counter u_underrun_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_flow),
    .increment (underrun_count),
    .count     (underrun_total)
  );

  dmp_saturating_counter u_sec_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_ecc),
    .increment (sec_count),
    .count     (sec_total)
  );

  dmp_saturating_counter u_ded_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_ecc),
    .increment (ded_count),
    .count     (ded_total)
  );

  dmp_saturating_counter u_deleted_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_idle),
    .increment ({5'd0, deleted_seen}),
    .count     (deleted_total)
  );

  dmp_saturating_counter u_inserted_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_idle),
    .increment (inserted_count),
    .count     (inserted_total)
  );

  // read data
  always_comb begin
    case (word)
      CTRL_WORD:      read_value = {30'd0, tx_reset, core_reset};
      MARKER_WORD:    read_value = {4'd0, marker_gap, 7'd0, marker_period};
      THRESH_WORD:    read_value = {17'd0, fill_high, 1'b0, fill_low};
      STATUS_WORD:    read_value = {17'd0, fill, 5'd0, tx_flush, core_flush, lock};
      EVENTS_WORD:    read_value = {27'd0, event_flags};
      IRQ_EN_WORD:    read_value = {27'd0, irq_enable};
      CNT_LOCK_WORD:  read_value = {16'd0, lock_loss_total};
      CNT_FLOW_WORD:  read_value = {underrun_total, overflow_total};
      ECC_COUNT_WORD: read_value = {ded_total, sec_total};
      CNT_IDLE_WORD:  read_value = {inserted_total, deleted_total};
      default:        read_value = '0;
    endcase
  end

  dmp_icg u_read_gate (
    .clk         (clk),
    .enable      (read_now),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

  // The response of this station's read is the first one to pass after it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      claimed <= 1'b0;
    else if (read_now)
      claimed <= 1'b1;
    else if (east_resp_valid)
      claimed <= 1'b0;
  end

  // response stage
  dmp_icg u_response_gate (
    .clk         (clk),
    .enable      (east_resp_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      west_resp_valid <= 1'b0;
    else
      west_resp_valid <= east_resp_valid;
  end

  always_ff @(posedge response_clk) begin
    west_resp_data <= claimed ? read_data : east_resp_data;
  end

  // interrupt levels west
  // Bits of the stations further west are constant here and get no register.
  for (genvar i = 0; i < PORTS; i++) begin : irq_level
    if (i < PORT) begin : west_station
      assign west_irq[i] = 1'b0;
    end else if (i == PORT) begin : this_station
      always_ff @(posedge clk) begin
        if (!rst_n)
          west_irq[i] <= 1'b0;
        else
          west_irq[i] <= |(event_flags & irq_enable);
      end
    end else begin : east_station
      always_ff @(posedge clk) begin
        if (!rst_n)
          west_irq[i] <= 1'b0;
        else
          west_irq[i] <= east_irq[i];
      end
    end
  end

endmodule
