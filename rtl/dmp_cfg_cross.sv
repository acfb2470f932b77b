// Qualified crossing of the tx side's configuration from core_clk to one tx_clk.
// The core side holds a copy of the registers and flips a toggle, and the tx side loads
// the copy when the synchronized toggle differs from the one it last took. The copy is
// refreshed only after the tx side has returned that toggle, so it is stable whenever
// the tx side may load it.
module dmp_cfg_cross
  import dmp_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [6:0]  fill_low,
  input  logic [16:0] marker_period,
  input  logic [3:0]  marker_gap,

  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic [6:0]  tx_fill_low,
  output logic [16:0] tx_marker_period,
  output logic [3:0]  tx_marker_gap
);

  // reset values, the same as the port's registers
  localparam logic [6:0]  FILL_LOW_RESET      = 7'd3;
  localparam logic [16:0] MARKER_PERIOD_RESET = 17'd81920;
  localparam logic [3:0]  MARKER_GAP_RESET    = 4'd4;

  logic [6:0]  held_fill_low;
  logic [16:0] held_marker_period;
  logic [3:0]  held_marker_gap;
  logic        toggle;
  logic        taken_sync;
  logic        changed;

  logic        toggle_sync;
  logic        taken;
  logic        load;

  // core side
  assign changed = (held_fill_low != fill_low) | (held_marker_period != marker_period) |
                   (held_marker_gap != marker_gap);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held_fill_low      <= FILL_LOW_RESET;
      held_marker_period <= MARKER_PERIOD_RESET;
      held_marker_gap    <= MARKER_GAP_RESET;
      toggle             <= 1'b0;
    end else if (changed && toggle == taken_sync) begin
      held_fill_low      <= fill_low;
      held_marker_period <= marker_period;
      held_marker_gap    <= marker_gap;
      toggle             <= ~toggle;
    end
  end

  dmp_sync u_taken_sync (
    .clk      (core_clk),
    .async_in (taken),
    .sync_out (taken_sync)
  );

  // tx side
  dmp_sync u_toggle_sync (
    .clk      (tx_clk),
    .async_in (toggle),
    .sync_out (toggle_sync)
  );

  assign load = toggle_sync ^ taken;

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      taken            <= 1'b0;
      tx_fill_low      <= FILL_LOW_RESET;
      tx_marker_period <= MARKER_PERIOD_RESET;
      tx_marker_gap    <= MARKER_GAP_RESET;
    end else if (load) begin
      taken            <= toggle_sync;
      tx_fill_low      <= held_fill_low;
      tx_marker_period <= held_marker_period;
      tx_marker_gap    <= held_marker_gap;
    end
  end

endmodule
