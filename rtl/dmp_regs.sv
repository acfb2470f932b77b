// AXI4-Lite slave on cfg_clk with the global registers and the bridge onto the core_clk
// register bus. We take one write and one read at a time, and a complete write goes out
// before a waiting read. Port pages go east on the bus as a request and come back west as
// a response. Each side of the bridge holds its value in a register until the other clock
// has taken it, because cfg_clk samples only every other core_clk edge.
module dmp_regs
  import dmp_pkg::*;
(
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  input  logic [11:0]      s_axi_araddr,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic             irq,

  output logic             req_valid,
  output logic             req_write,
  output logic [11:0]      req_addr,
  output logic [31:0]      req_data,
  output logic [3:0]       req_strobe,
  input  logic             resp_valid,
  input  logic [31:0]      resp_data,
  input  logic [PORTS-1:0] irq_ports
);

  localparam logic [31:0] ID_VALUE     = 32'h444D_5001;
  localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'(BUFFER_WORDS), 4'd0, 4'(PORTS), 4'd0, 4'(BLOCK_LANES)};

  // register offsets in the global page
  localparam logic [5:0] ID_WORD        = 6'h00;
  localparam logic [5:0] PARAMS_WORD    = 6'h01;
  localparam logic [5:0] SCRATCH_WORD   = 6'h02;
  localparam logic [5:0] IRQ_PORTS_WORD = 6'h04;

  logic             core_live;
  logic             awready_q;
  logic             wready_q;
  logic             arready_q;
  logic             bvalid_q;
  logic             rvalid_q;
  logic             irq_q;
  logic [31:0]      rdata_q;

  logic             aw_full;
  logic             w_full;
  logic             ar_full;
  logic             aw_full_next;
  logic             w_full_next;
  logic             ar_full_next;
  logic [11:0]      write_addr;
  logic [31:0]      write_data;
  logic [3:0]       write_strobe;
  logic [11:0]      read_addr;
  logic             write_sent;
  logic             read_sent;

  logic             aw_take;
  logic             w_take;
  logic             ar_take;
  logic             b_done;
  logic             r_done;

  logic             write_waiting;
  logic             read_waiting;
  logic             issue_write;
  logic             issue_read;
  logic             issue_local_write;
  logic             issue_local_read;
  logic             issue_bus;

  logic [31:0]      scratch;
  logic [PORTS-1:0] irq_capture;
  logic [31:0]      local_value;

  logic             bus_busy;
  logic             bus_is_write;
  logic             req_toggle;
  logic             bus_write_q;
  logic [11:0]      bus_addr_q;
  logic [31:0]      bus_data_q;
  logic [3:0]       bus_strobe_q;
  logic             resp_capture;
  logic             resp_seen;
  logic             resp_arrived;

  logic             req_capture;
  logic             req_seen;
  logic             req_new;
  logic             resp_toggle;
  logic [31:0]      resp_hold;

  // AXI outputs
  // Ready, valid and irq are gated by the domain reset itself, so they fall with rst_n
  // before any cfg_clk edge.
  assign s_axi_awready = awready_q & cfg_rst_n;
  assign s_axi_wready  = wready_q & cfg_rst_n;
  assign s_axi_arready = arready_q & cfg_rst_n;
  assign s_axi_bvalid  = bvalid_q & cfg_rst_n;
  assign s_axi_rvalid  = rvalid_q & cfg_rst_n;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_rresp   = 2'b00;
  assign s_axi_rdata   = rdata_q;
  assign irq           = irq_q & cfg_rst_n;

  // channel handshakes
  assign aw_take = s_axi_awvalid & awready_q;
  assign w_take  = s_axi_wvalid & wready_q;
  assign ar_take = s_axi_arvalid & arready_q;
  assign b_done  = bvalid_q & s_axi_bready;
  assign r_done  = rvalid_q & s_axi_rready;

  always_comb begin
    aw_full_next = aw_full;
    w_full_next  = w_full;
    ar_full_next = ar_full;
    if (aw_take)
      aw_full_next = 1'b1;
    else if (b_done)
      aw_full_next = 1'b0;
    if (w_take)
      w_full_next = 1'b1;
    else if (b_done)
      w_full_next = 1'b0;
    if (ar_take)
      ar_full_next = 1'b1;
    else if (r_done)
      ar_full_next = 1'b0;
  end

  // Ready waits for the core_clk domain, since the bus behind it is reset after us.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      core_live <= 1'b0;
      aw_full   <= 1'b0;
      w_full    <= 1'b0;
      ar_full   <= 1'b0;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      core_live <= core_rst_n;
      aw_full   <= aw_full_next;
      w_full    <= w_full_next;
      ar_full   <= ar_full_next;
      awready_q <= core_live & ~aw_full_next;
      wready_q  <= core_live & ~w_full_next;
      arready_q <= core_live & ~ar_full_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_take)
      write_addr <= s_axi_awaddr;
    if (w_take) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (ar_take)
      read_addr <= s_axi_araddr;
  end

  // issue order
  assign write_waiting     = aw_full & w_full & ~write_sent;
  assign read_waiting      = ar_full & ~read_sent;
  assign issue_write       = write_waiting & ~bus_busy;
  assign issue_read        = read_waiting & ~write_waiting & ~bus_busy;
  assign issue_local_write = issue_write & (write_addr[11:8] == 4'd0);
  assign issue_local_read  = issue_read & (read_addr[11:8] == 4'd0);
  assign issue_bus         = (issue_write & ~issue_local_write) | (issue_read & ~issue_local_read);

  // global registers
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      scratch     <= '0;
      irq_capture <= '0;
      irq_q       <= 1'b0;
    end else begin
      irq_capture <= irq_ports;
      irq_q       <= |irq_capture;
      if (issue_local_write && write_addr[7:2] == SCRATCH_WORD) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (write_strobe[lane])
            scratch[8*lane +: 8] <= write_data[8*lane +: 8];
        end
      end
    end
  end

  always_comb begin
    case (read_addr[7:2])
      ID_WORD:        local_value = ID_VALUE;
      PARAMS_WORD:    local_value = PARAMS_VALUE;
      SCRATCH_WORD:   local_value = scratch;
      IRQ_PORTS_WORD: local_value = 32'(irq_capture);
      default:        local_value = '0;
    endcase
  end

  // completion and responses
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_sent <= 1'b0;
      read_sent  <= 1'b0;
      bvalid_q   <= 1'b0;
      rvalid_q   <= 1'b0;
    end else begin
      if (issue_write)
        write_sent <= 1'b1;
      else if (b_done)
        write_sent <= 1'b0;
      if (issue_read)
        read_sent <= 1'b1;
      else if (r_done)
        read_sent <= 1'b0;
      if (issue_local_write || (resp_arrived && bus_is_write))
        bvalid_q <= 1'b1;
      else if (b_done)
        bvalid_q <= 1'b0;
      if (issue_local_read || (resp_arrived && !bus_is_write))
        rvalid_q <= 1'b1;
      else if (r_done)
        rvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (issue_local_read)
      rdata_q <= local_value;
    else if (resp_arrived && !bus_is_write)
      rdata_q <= resp_hold;
  end

  // bridge, cfg_clk side
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      bus_busy     <= 1'b0;
      bus_is_write <= 1'b0;
      req_toggle   <= 1'b0;
      resp_capture <= 1'b0;
      resp_seen    <= 1'b0;
    end else begin
      resp_capture <= resp_toggle;
      resp_seen    <= resp_capture;
      if (issue_bus) begin
        bus_busy     <= 1'b1;
        bus_is_write <= issue_write;
        req_toggle   <= ~req_toggle;
      end else if (resp_arrived) begin
        bus_busy <= 1'b0;
      end
    end
  end

  assign resp_arrived = resp_capture ^ resp_seen;

  always_ff @(posedge cfg_clk) begin
    if (issue_bus) begin
      bus_write_q  <= issue_write;
      bus_addr_q   <= issue_write ? write_addr : read_addr;
      bus_data_q   <= write_data;
      bus_strobe_q <= write_strobe;
    end
  end

  // bridge, core_clk side
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_capture <= 1'b0;
      req_seen    <= 1'b0;
      req_valid   <= 1'b0;
      resp_toggle <= 1'b0;
    end else begin
      req_capture <= req_toggle;
      req_seen    <= req_capture;
      req_valid   <= req_new;
      if (resp_valid)
        resp_toggle <= ~resp_toggle;
    end
  end

  assign req_new = req_capture ^ req_seen;

  always_ff @(posedge core_clk) begin
    if (req_new) begin
      req_write  <= bus_write_q;
      req_addr   <= bus_addr_q;
      req_data   <= bus_data_q;
      req_strobe <= bus_strobe_q;
    end
    if (resp_valid)
      resp_hold <= resp_data;
  end

endmodule
