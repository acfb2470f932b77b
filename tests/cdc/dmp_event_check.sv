// Checks that every tx event of a rate buffer is counted exactly once, bound into dmp_rbuf
module dmp_event_check
  import dmp_pkg::*;
(
  input logic                 tx_clk,
  input logic                 tx_rst_n,
  input logic [CODEWORDS-1:0] ev_sec,
  input logic [CODEWORDS-1:0] ev_ded,
  input logic                 ev_underrun,
  input logic                 ev_idle_inserted,
  input logic                 core_clk,
  input logic                 core_rst_n,
  input logic                 hold,
  input logic [5:0]           sec_count,
  input logic [5:0]           ded_count,
  input logic [5:0]           underrun_count,
  input logic [5:0]           inserted_count
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int KINDS = 4;
  localparam int DEPTH = 16;

  // An event reaches the received total at most six core cycles after the tx edge that counts
  // it: one to the first synchronizer edge, one late, one more stage, the receiver, the sum
  // register and our own edge. We allow seven.
  localparam int LAG_CYCLES = 7;

  string kind_name [KINDS] = '{"SEC", "DED", "underrun", "idle inserted"};

  // tx side: events raised since the tx reset, and their history
  longint  raised [KINDS];
  longint  raised_then [DEPTH][KINDS];
  realtime raised_time [DEPTH];
  int      raised_next;
  bit      event_seen;
  realtime tx_released;
  realtime tx_edge;
  realtime tx_period;
  logic    tx_rst_before;

  // core side
  longint  received [KINDS];
  realtime core_edge;
  realtime hold_fell;
  logic    hold_before;

  // Figures for the summary line
  int      releases;
  real     least_cycles_to_event;
  real     least_hold_low_ns;

  initial begin
    foreach (raised[k]) begin
      raised[k] = 0;
      received[k] = 0;
    end
    foreach (raised_then[i, k])
      raised_then[i][k] = 0;
    foreach (raised_time[i])
      raised_time[i] = 0.0;
    raised_next = 0;
    event_seen = 1;
    tx_released = 0.0;
    tx_edge = 0.0;
    tx_period = 1.0;
    core_edge = 0.0;
    hold_fell = 0.0;
    releases = 0;
    least_cycles_to_event = 1.0e9;
    least_hold_low_ns = 1.0e9;
  end

  // tx side
  // The Gray counts take an event at every edge out of tx reset, so do we. The first event
  // after a release must come after the core side has stopped holding, or it is copied
  // instead of counted.
  always @(posedge tx_clk) begin
    longint step [KINDS];
    step[0] = $countones(ev_sec);
    step[1] = $countones(ev_ded);
    step[2] = longint'(ev_underrun === 1'b1);
    step[3] = longint'(ev_idle_inserted === 1'b1);
    tx_period = $realtime - tx_edge;
    tx_edge = $realtime;

    if (tx_rst_n !== 1'b1) begin
      foreach (raised[k])
        raised[k] = 0;
      foreach (raised_then[i, k])
        raised_then[i][k] = 0;
      event_seen = 0;
    end else begin
      if (tx_rst_before !== 1'b1) begin
        tx_released = $realtime;
        releases++;
      end
      if (!event_seen && step[0] + step[1] + step[2] + step[3] > 0) begin
        event_seen = 1;
        if (hold === 1'b1)
          $error("tx event %0.3f ns after the tx reset ended, while the core side still holds its counts",
                 $realtime - tx_released);
        else if ($realtime - hold_fell < least_hold_low_ns)
          least_hold_low_ns = $realtime - hold_fell;
        if (($realtime - tx_released) / tx_period < least_cycles_to_event)
          least_cycles_to_event = ($realtime - tx_released) / tx_period;
      end
      foreach (raised[k])
        raised[k] += step[k];
    end
    tx_rst_before = tx_rst_n;

    raised_time[raised_next] = $realtime;
    foreach (raised[k])
      raised_then[raised_next][k] = raised[k];
    raised_next = (raised_next + 1) % DEPTH;
  end

  // core side
  // Whenever both sides are out of reset, the received total can be no more than was raised
  // and no less than was raised before the lag.
  always @(posedge core_clk) begin
    realtime period;
    realtime latest;
    int      lagged;

    if (hold_before === 1'b1 && hold === 1'b0)
      hold_fell = $realtime;
    hold_before = hold;

    period = $realtime - core_edge;
    core_edge = $realtime;

    if (core_rst_n !== 1'b1) begin
      foreach (received[k])
        received[k] = 0;
    end else begin
      received[0] += longint'(sec_count);
      received[1] += longint'(ded_count);
      received[2] += longint'(underrun_count);
      received[3] += longint'(inserted_count);

      if (tx_rst_n === 1'b1) begin
        lagged = -1;
        latest = -1.0;
        for (int i = 0; i < DEPTH; i++)
          if (raised_time[i] <= $realtime - LAG_CYCLES * period && raised_time[i] > latest) begin
            latest = raised_time[i];
            lagged = i;
          end
        foreach (received[k]) begin
          if (received[k] > raised[k])
            $error("%0d %s events counted, %0d raised", received[k], kind_name[k], raised[k]);
          if (lagged >= 0 && received[k] < raised_then[lagged][k])
            $error("%0d %s events counted, %0d raised by %0.3f ns", received[k], kind_name[k],
                   raised_then[lagged][k], latest);
        end
      end
    end
  end

  final
    if (least_cycles_to_event < 1.0e9)
      $display("CDC %m: %0d tx releases, first event %0.1f tx cycles %s %0.3f ns", releases, least_cycles_to_event,
               "after a release at the earliest, when hold had been low for", least_hold_low_ns);
    else
      $display("CDC %m: %0d tx releases, no event after any", releases);

endmodule
