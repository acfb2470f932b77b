// Verdicts on 257b candidates: transcoding, block types, characters, 66b order
//
// The first stage classes each of the four 66b blocks of a candidate straight
// from the 257b bits. The second judges the order of the blocks against the
// block before them, which may sit in the previous candidate or cycle, and the
// length of the data run. A candidate is bad on any fault, good when it holds a
// control block and has none, and neutral otherwise. A fresh candidate follows
// a slip, so it is judged without a previous block and starts a new data run.
module dmp_block_check
  import dmp_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic [BLOCK_LANES*257-1:0] block_data,
  input  logic [BLOCK_LANES-1:0]     block_valid,
  input  logic                       block_fresh,
  output logic [BLOCK_LANES-1:0]     verdict_valid,
  output logic [BLOCK_LANES-1:0]     verdict_bad,
  output logic [BLOCK_LANES-1:0]     verdict_good
);

  localparam int BLOCKS    = 4 * BLOCK_LANES;
  localparam int RUN_LIMIT = 1600;
  localparam int RUN_BITS  = 11;

  // data bytes ahead of the terminate, by type; -1 for any other type
  function automatic int terminate_bytes(input logic [7:0] block_type);
    case (block_type)
      8'h87:   terminate_bytes = 0;
      8'h99:   terminate_bytes = 1;
      8'hAA:   terminate_bytes = 2;
      8'hB4:   terminate_bytes = 3;
      8'hCC:   terminate_bytes = 4;
      8'hD2:   terminate_bytes = 5;
      8'hE1:   terminate_bytes = 6;
      8'hFF:   terminate_bytes = 7;
      default: terminate_bytes = -1;
    endcase
  endfunction

  // the same from the low nibble that the transcoding keeps
  function automatic int first_terminate_bytes(input logic [3:0] nibble);
    case (nibble)
      4'h7:    first_terminate_bytes = 0;
      4'h9:    first_terminate_bytes = 1;
      4'hA:    first_terminate_bytes = 2;
      4'h4:    first_terminate_bytes = 3;
      4'hC:    first_terminate_bytes = 4;
      4'h2:    first_terminate_bytes = 5;
      4'h1:    first_terminate_bytes = 6;
      4'hF:    first_terminate_bytes = 7;
      default: first_terminate_bytes = -1;
    endcase
  endfunction

  // block classes
  logic [BLOCKS-1:0]      is_data;
  logic [BLOCKS-1:0]      is_start;
  logic [BLOCKS-1:0]      is_terminate;
  logic [BLOCKS-1:0]      is_idle;
  logic [BLOCKS-1:0]      is_ordered_set;
  logic [BLOCK_LANES-1:0] lane_bad;

  always_comb begin
    for (int lane = 0; lane < BLOCK_LANES; lane++) begin
      logic [256:0] raw;
      logic         seen_control;

      raw            = block_data[257*lane +: 257];
      seen_control   = 1'b0;
      lane_bad[lane] = !raw[0] && (&raw[4:1]);
      for (int j = 0; j < 4; j++) begin
        logic        control;
        logic        start;
        logic        idle;
        logic        ordered_set;
        logic        terminate;
        int          bytes;
        logic [3:0]  nibble;
        logic [7:0]  block_type;
        logic [55:0] characters;
        logic        characters_bad;

        // The first control block is known by its low type nibble alone, four
        // bits above where a whole block's type byte would start. Its
        // characters lie where a whole block's would.
        control    = !raw[0] && !raw[1+j];
        nibble     = raw[5+64*j +: 4];
        block_type = raw[1+64*j +: 8];
        characters = raw[9+64*j +: 56];
        if (control && !seen_control) begin
          start       = (nibble == 4'h8);
          idle        = (nibble == 4'hE);
          ordered_set = (nibble == 4'hB);
          terminate   = (first_terminate_bytes(nibble) >= 0);
          bytes       = first_terminate_bytes(nibble);
        end else begin
          start       = control && (block_type == 8'h78);
          idle        = control && (block_type == 8'h1E);
          ordered_set = control && (block_type == 8'h4B);
          terminate   = control && (terminate_bytes(block_type) >= 0);
          bytes       = terminate_bytes(block_type);
        end
        seen_control = seen_control || control;

        characters_bad = 1'b0;
        if (idle) begin
          for (int c = 0; c < 8; c++) begin
            if ((characters[7*c +: 7] != 7'h00) && (characters[7*c +: 7] != 7'h1E)) begin
              characters_bad = 1'b1;
            end
          end
        end

        // characters after a terminate fill the top 7 * (7 - bytes) bits
        if (terminate && ((characters >> (7 * (bytes + 1))) != '0)) begin
          characters_bad = 1'b1;
        end

        if ((control && !(start || idle || ordered_set || terminate)) || characters_bad) begin
          lane_bad[lane] = 1'b1;
        end

        is_data[4*lane+j]        = !control;
        is_start[4*lane+j]       = start;
        is_idle[4*lane+j]        = idle;
        is_ordered_set[4*lane+j] = ordered_set;
        is_terminate[4*lane+j]   = terminate;
      end
    end
  end

  // class register
  logic [BLOCKS-1:0]      data_q;
  logic [BLOCKS-1:0]      start_q;
  logic [BLOCKS-1:0]      terminate_q;
  logic [BLOCKS-1:0]      idle_q;
  logic [BLOCKS-1:0]      ordered_set_q;
  logic [BLOCK_LANES-1:0] lane_bad_q;
  logic [BLOCK_LANES-1:0] valid_q;
  logic                   fresh_q;

  always_ff @(posedge core_clk) begin
    data_q        <= is_data;
    start_q       <= is_start;
    terminate_q   <= is_terminate;
    idle_q        <= is_idle;
    ordered_set_q <= is_ordered_set;
    lane_bad_q    <= lane_bad;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      fresh_q <= 1'b0;
    end else begin
      valid_q <= block_valid;
      fresh_q <= block_fresh;
    end
  end

  // order against the block before
  logic              context_data_ok;
  logic              context_start_ok;
  logic              context_terminate;
  logic [BLOCKS-1:0] order_bad;

  always_comb begin
    logic data_ok;
    logic start_ok;
    logic after_terminate;

    data_ok         = fresh_q || context_data_ok;
    start_ok        = fresh_q || context_start_ok;
    after_terminate = !fresh_q && context_terminate;
    for (int b = 0; b < BLOCKS; b++) begin
      order_bad[b] = (data_q[b] && !data_ok)
                  || (start_q[b] && !start_ok)
                  || (after_terminate && !(start_q[b] || idle_q[b] || ordered_set_q[b]));
      data_ok         = start_q[b] || data_q[b];
      start_ok        = terminate_q[b] || idle_q[b] || ordered_set_q[b];
      after_terminate = terminate_q[b];
    end
  end

  // data run
  logic [RUN_BITS-1:0]         run;
  logic [BLOCKS:1]             run_over;
  logic [BLOCK_LANES-1:0]      all_data;
  logic [BLOCK_LANES-1:0]      run_bad;
  logic [BLOCK_LANES-1:0][2:0] leading;
  logic [BLOCK_LANES-1:0][2:0] trailing;

  // run_over[n] tells whether n more data blocks break the limit
  always_comb begin
    for (int n = 1; n <= BLOCKS; n++) begin
      run_over[n] = (run > RUN_BITS'(RUN_LIMIT - n));
    end
  end

  always_comb begin
    logic all_before;

    for (int lane = 0; lane < BLOCK_LANES; lane++) begin
      leading[lane]  = 3'd0;
      trailing[lane] = 3'd0;
      for (int j = 3; j >= 0; j--) begin
        if (data_q[4*lane+j]) begin
          leading[lane] = leading[lane] + 1'b1;
        end else begin
          leading[lane] = 3'd0;
        end
      end
      for (int j = 0; j < 4; j++) begin
        if (data_q[4*lane+j]) begin
          trailing[lane] = trailing[lane] + 1'b1;
        end else begin
          trailing[lane] = 3'd0;
        end
      end
      all_data[lane] = &data_q[4*lane +: 4];
    end

    // after a fresh start the run within one cycle is too short to fail
    all_before = !fresh_q;
    for (int lane = 0; lane < BLOCK_LANES; lane++) begin
      run_bad[lane] = 1'b0;
      for (int n = 1; n <= 4; n++) begin
        if (all_before && (leading[lane] == 3'(n))) begin
          run_bad[lane] = run_over[4*lane+n];
        end
      end
      all_before = all_before && all_data[lane];
    end
  end

  // The sums come from the register alone, so the block classes only steer a
  // select at the end.
  logic [BLOCK_LANES:0][RUN_BITS-1:0] run_plus;
  logic [RUN_BITS-1:0]                run_next;

  always_comb begin
    for (int k = 0; k <= BLOCK_LANES; k++) begin
      if (run > RUN_BITS'(RUN_LIMIT + 1 - 4 * k)) begin
        run_plus[k] = RUN_BITS'(RUN_LIMIT + 1);
      end else begin
        run_plus[k] = run + RUN_BITS'(4 * k);
      end
    end
  end

  always_comb begin
    logic       from_run;
    logic [2:0] tail;
    int         appended;

    from_run = 1'b1;
    tail     = 3'd0;
    appended = 0;
    for (int lane = 0; lane < BLOCK_LANES; lane++) begin
      if (valid_q[lane]) begin
        if (all_data[lane]) begin
          appended = appended + 1;
        end else begin
          from_run = 1'b0;
          tail     = trailing[lane];
          appended = 0;
        end
      end
    end
    if (!from_run) begin
      run_next = RUN_BITS'(tail) + RUN_BITS'(4 * appended);
    end else if (fresh_q) begin
      run_next = RUN_BITS'(4 * appended);
    end else begin
      run_next = run_plus[appended];
    end
  end

  // verdicts and context
  logic [BLOCK_LANES-1:0] candidate_bad;

  always_comb begin
    for (int lane = 0; lane < BLOCK_LANES; lane++) begin
      candidate_bad[lane] = lane_bad_q[lane] || (|order_bad[4*lane +: 4]) || run_bad[lane];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      verdict_valid     <= '0;
      verdict_bad       <= '0;
      verdict_good      <= '0;
      context_data_ok   <= 1'b1;
      context_start_ok  <= 1'b1;
      context_terminate <= 1'b0;
      run               <= '0;
    end else begin
      verdict_valid <= valid_q;
      verdict_bad   <= valid_q & candidate_bad;
      verdict_good  <= valid_q & ~candidate_bad & ~all_data;
      for (int lane = 0; lane < BLOCK_LANES; lane++) begin
        if (valid_q[lane]) begin
          context_data_ok   <= start_q[4*lane+3] || data_q[4*lane+3];
          context_start_ok  <= terminate_q[4*lane+3] || idle_q[4*lane+3] || ordered_set_q[4*lane+3];
          context_terminate <= terminate_q[4*lane+3];
        end
      end
      if (valid_q != '0) begin
        run <= run_next;
      end
    end
  end

endmodule
