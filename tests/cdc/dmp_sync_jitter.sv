// Simulation stand-in for dmp_sync in which a changed bit may resolve a cycle late
module dmp_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] previous;
  realtime          changed_at [WIDTH];
  realtime          window;
  int unsigned      late_percent;
  int unsigned      draw;

  // xorshift32
  function automatic int unsigned next_draw(int unsigned value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Every instance draws from its own sequence, seeded from +cdc_seed and its path, so a
  // run repeats exactly whatever order the simulator evaluates the instances in.
  initial begin
    int unsigned seed;
    int unsigned window_ps;
    string path;
    string scope;
    if (!$value$plusargs("cdc_seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cdc_late_percent=%d", late_percent))
      late_percent = 50;
    if (!$value$plusargs("cdc_window_ps=%d", window_ps))
      window_ps = 670;
    window = real'(window_ps) / 1000.0;
    path = $sformatf("%m");

    // +cdc_scope=TEXT keeps the plain behaviour in every instance whose path lacks TEXT
    if ($value$plusargs("cdc_scope=%s", scope)) begin
      bit found;
      found = 0;
      for (int i = 0; i + scope.len() <= path.len(); i++)
        if (path.substr(i, i + scope.len() - 1) == scope)
          found = 1;
      if (!found)
        late_percent = 0;
    end
    draw = 32'h811C_9DC5;
    for (int i = 0; i < path.len(); i++)
      draw = (draw ^ int'(path[i])) * 32'h0100_0193;
    draw = draw ^ (seed * 32'h9E37_79B9);
    if (draw == 0)
      draw = 1;
    late = '0;
    previous = async_in;
    for (int i = 0; i < WIDTH; i++)
      changed_at[i] = 0.0;
  end

  // Change times of the bits
  initial begin
    forever begin
      @(async_in);
      for (int i = 0; i < WIDTH; i++)
        if (async_in[i] !== previous[i])
          changed_at[i] = $realtime;
      previous = async_in;
    end
  end

  // Only a bit that changed less than the window before the edge may resolve late. The
  // default window stays under the crossings' maximum delay of one core period, so a Gray
  // pointer from core_clk, which can step twice between two tx_clk edges, never shows a
  // value that it did not hold, and no change takes longer than that delay and two cycles.
  // A late bit keeps its old value in the first stage for one cycle, then takes the input.
  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (late[i] || async_in[i] === stage1[i] || $realtime - changed_at[i] >= window) begin
        stage1[i] <= async_in[i];
        late[i]   <= 1'b0;
      end else begin
        draw = next_draw(draw);
        if (draw % 100 < late_percent)
          late[i] <= 1'b1;
        else
          stage1[i] <= async_in[i];
      end
    end
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule
