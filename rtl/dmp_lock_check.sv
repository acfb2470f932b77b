// Block lock state machine
//
// Verdicts are taken in stream order, lane 0 first. While hunting, 64 good
// candidates declare lock and a bad one requests a slip, after which we ignore
// the verdicts of the next VERDICT_LATENCY cycles because they belong to
// candidates cut before the slip. While locked, every candidate is passed on,
// and 16 bad ones within a window of 1024 drop the lock. The window starts with
// the first candidate after lock is declared.
module dmp_lock_check
  import dmp_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic [BLOCK_LANES-1:0] verdict_valid,
  input  logic [BLOCK_LANES-1:0] verdict_bad,
  input  logic [BLOCK_LANES-1:0] verdict_good,
  output logic                   slip,
  output logic [BLOCK_LANES-1:0] pass,
  output logic                   locked,
  output logic                   lock_loss
);

  // Cycles from the offset register to the verdict register: two in the
  // gearbox, decode and check in dmp_transcode. Change it with either pipeline.
  localparam int VERDICT_LATENCY = 4;

  localparam int GOOD_TO_LOCK  = 64;
  localparam int BAD_TO_LOSE   = 16;
  localparam int WINDOW        = 1024;
  localparam int GOOD_BITS     = $clog2(GOOD_TO_LOCK);
  localparam int BAD_BITS      = $clog2(BAD_TO_LOSE);
  localparam int WINDOW_BITS   = $clog2(WINDOW);
  localparam int HOLDOFF_BITS  = $clog2(VERDICT_LATENCY + 1);

  logic [GOOD_BITS-1:0]    good_count;
  logic [BAD_BITS-1:0]     bad_count;
  logic [WINDOW_BITS-1:0]  window_count;
  logic [HOLDOFF_BITS-1:0] holdoff;

  logic                    locked_next;
  logic [GOOD_BITS-1:0]    good_next;
  logic [BAD_BITS-1:0]     bad_next;
  logic [WINDOW_BITS-1:0]  window_next;
  logic [HOLDOFF_BITS-1:0] holdoff_next;
  logic                    loss_next;

  // Counts within the cycle stay small, and each lane compares the registers
  // against the limit less what came before it. This keeps adders out of the
  // chain from lane to lane. It holds while both limits exceed BLOCK_LANES.
  logic [BLOCK_LANES-1:0]                  good_last;
  logic [BLOCK_LANES-1:0]                  bad_last;
  logic [BLOCK_LANES-1:0]                  window_last;
  logic [BLOCK_LANES:0][WINDOW_BITS-1:0]   window_plus;

  always_comb begin
    for (int k = 0; k < BLOCK_LANES; k++) begin
      good_last[k]   = (good_count == GOOD_BITS'(GOOD_TO_LOCK - 1 - k));
      bad_last[k]    = (bad_count == BAD_BITS'(BAD_TO_LOSE - 1 - k));
      window_last[k] = (window_count == WINDOW_BITS'(WINDOW - 1 - k));
    end
    for (int k = 0; k <= BLOCK_LANES; k++) begin
      window_plus[k] = window_count + WINDOW_BITS'(k);
    end
  end

  always_comb begin
    logic ignore;
    logic good_kept;
    logic bad_kept;
    logic window_kept;
    int   goods;
    int   bads;
    int   counted;

    locked_next  = locked;
    holdoff_next = (holdoff != '0) ? holdoff - 1'b1 : holdoff;
    loss_next    = 1'b0;
    slip         = 1'b0;
    pass         = '0;
    ignore       = (holdoff != '0);
    good_kept    = 1'b1;
    bad_kept     = 1'b1;
    window_kept  = 1'b1;
    goods        = 0;
    bads         = 0;
    counted      = 0;

    for (int lane = 0; lane < BLOCK_LANES; lane++) begin
      if (verdict_valid[lane] && !ignore) begin
        if (locked_next) begin

          // locked: count bad candidates per window
          if (verdict_bad[lane] && bad_kept && bad_last[bads]) begin
            locked_next = 1'b0;
            loss_next   = 1'b1;
          end else begin
            pass[lane] = 1'b1;
            if (verdict_bad[lane]) begin
              bads = bads + 1;
            end
            if (window_kept && window_last[counted]) begin
              window_kept = 1'b0;
              bad_kept    = 1'b0;
              counted     = 0;
              bads        = 0;
            end else begin
              counted = counted + 1;
            end
          end

        end else if (verdict_bad[lane]) begin

          // hunting: slip and ignore what is still in flight
          slip         = 1'b1;
          ignore       = 1'b1;
          good_kept    = 1'b0;
          goods        = 0;
          holdoff_next = HOLDOFF_BITS'(VERDICT_LATENCY);

        end else if (verdict_good[lane]) begin

          // hunting: count good candidates
          if (good_kept && good_last[goods]) begin
            locked_next = 1'b1;
            good_kept   = 1'b0;
            goods       = 0;
            window_kept = 1'b0;
            bad_kept    = 1'b0;
            counted     = 0;
            bads        = 0;
          end else begin
            goods = goods + 1;
          end

        end
      end
    end

    // a cycle that loses the lock passes nothing, so xc_count implies lock
    if (loss_next) begin
      pass = '0;
    end

    good_next   = good_kept ? good_count + GOOD_BITS'(goods) : GOOD_BITS'(goods);
    bad_next    = bad_kept ? bad_count + BAD_BITS'(bads) : BAD_BITS'(bads);
    window_next = window_kept ? window_plus[counted] : WINDOW_BITS'(counted);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      locked       <= 1'b0;
      good_count   <= '0;
      bad_count    <= '0;
      window_count <= '0;
      holdoff      <= '0;
      lock_loss    <= 1'b0;
    end else begin
      locked       <= locked_next;
      good_count   <= good_next;
      bad_count    <= bad_next;
      window_count <= window_next;
      holdoff      <= holdoff_next;
      lock_loss    <= loss_next;
    end
  end

endmodule
