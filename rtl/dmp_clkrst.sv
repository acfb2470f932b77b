// Test clock muxes, cfg_clk divider and the reset synchronizers of every domain.
// Reset is released in order: the divider, then the cfg_clk domain after four cfg_clk
// edges, then the core_clk domain, whose synchronizer is reset by the cfg_clk domain's.
// Each tx_clk domain releases on its own clock, and its synchronizer output stays low
// while that clock is stopped.
module dmp_clkrst
  import dmp_pkg::*;
(
  input  logic             core_clk_in,
  input  logic [PORTS-1:0] tx_clk_in,
  input  logic             scan_clk,
  input  logic             test_mode,
  input  logic             rst_n,
  output logic             core_clk,
  output logic             cfg_clk,
  output logic [PORTS-1:0] tx_clk,
  output logic             cfg_rst_n,
  output logic             core_rst_n,
  output logic [PORTS-1:0] tx_rst_n,
  output logic             cfg_phase
);

  logic divider_rst_n;
  logic divider;
  logic phase;

  // core_clk tree
  dmp_clkmux u_core_mux (
    .clk_func    (core_clk_in),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (core_clk)
  );

  // divider by two
  dmp_rstsync #(
    .STAGES (2)
  ) u_divider_rst (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (divider_rst_n)
  );

  always_ff @(posedge core_clk or negedge divider_rst_n) begin
    if (!divider_rst_n)
      divider <= 1'b0;
    else
      divider <= ~divider;
  end

  // The generated cfg_clk is defined on this mux's output pin.
  dmp_clkmux u_cfg_mux (
    .clk_func    (divider),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (cfg_clk)
  );

  // cfg_clk domain reset
  // cfg_clk does not run before the divider is released, so this synchronizer releases
  // after it. Four stages keep the domain in reset for four cfg_clk edges, because its
  // registers reset synchronously and need a running clock to do so.
  dmp_rstsync #(
    .STAGES (4)
  ) u_cfg_rst (
    .clk         (cfg_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (cfg_rst_n)
  );

  // core_clk domain reset, released after the cfg_clk domain
  dmp_rstsync #(
    .STAGES (2)
  ) u_core_rst (
    .clk         (core_clk),
    .async_rst_n (cfg_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  // phase of cfg_clk for the register master
  // cfg_clk stops in reset, so the output is gated by the domain reset to read 0 there.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  assign cfg_phase = phase & cfg_rst_n;

  // tx_clk trees
  dmp_clkmux u_tx_mux0 (
    .clk_func    (tx_clk_in[0]),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (tx_clk[0])
  );

  dmp_clkmux u_tx_mux1 (
    .clk_func    (tx_clk_in[1]),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (tx_clk[1])
  );

  dmp_clkmux u_tx_mux2 (
    .clk_func    (tx_clk_in[2]),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (tx_clk[2])
  );

  dmp_clkmux u_tx_mux3 (
    .clk_func    (tx_clk_in[3]),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (tx_clk[3])
  );

  dmp_clkmux u_tx_mux4 (
    .clk_func    (tx_clk_in[4]),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (tx_clk[4])
  );

  dmp_clkmux u_tx_mux5 (
    .clk_func    (tx_clk_in[5]),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (tx_clk[5])
  );

  dmp_clkmux u_tx_mux6 (
    .clk_func    (tx_clk_in[6]),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (tx_clk[6])
  );

  dmp_clkmux u_tx_mux7 (
    .clk_func    (tx_clk_in[7]),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (tx_clk[7])
  );

  // tx_clk domain resets
  // These take rst_n itself, so a port whose client clock has not started stays in
  // reset, and the core side reads that from the synchronizer output.
  dmp_rstsync #(
    .STAGES (2)
  ) u_tx_rst0 (
    .clk         (tx_clk[0]),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (tx_rst_n[0])
  );

  dmp_rstsync #(
    .STAGES (2)
  ) u_tx_rst1 (
    .clk         (tx_clk[1]),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (tx_rst_n[1])
  );

  dmp_rstsync #(
    .STAGES (2)
  ) u_tx_rst2 (
    .clk         (tx_clk[2]),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (tx_rst_n[2])
  );

  dmp_rstsync #(
    .STAGES (2)
  ) u_tx_rst3 (
    .clk         (tx_clk[3]),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (tx_rst_n[3])
  );

  dmp_rstsync #(
    .STAGES (2)
  ) u_tx_rst4 (
    .clk         (tx_clk[4]),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (tx_rst_n[4])
  );

  dmp_rstsync #(
    .STAGES (2)
  ) u_tx_rst5 (
    .clk         (tx_clk[5]),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (tx_rst_n[5])
  );

  dmp_rstsync #(
    .STAGES (2)
  ) u_tx_rst6 (
    .clk         (tx_clk[6]),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (tx_rst_n[6])
  );

  dmp_rstsync #(
    .STAGES (2)
  ) u_tx_rst7 (
    .clk         (tx_clk[7]),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (tx_rst_n[7])
  );

endmodule
