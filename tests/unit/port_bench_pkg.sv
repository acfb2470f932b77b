// Block builders, block kinds and a reference SEC-DED code for the port's unit benches
package port_bench_pkg;

  typedef logic [65:0] block_t;

  typedef enum {DATA, START, TERMINATE, IDLE, ERROR, ORDERED_SET, OTHER} kind_t;

  function automatic block_t control_block(logic [7:0] block_type, logic [55:0] body);
    return {body, block_type, 2'b01};
  endfunction

  function automatic block_t data_block(logic [63:0] payload);
    return {payload, 2'b10};
  endfunction

  function automatic block_t start_block(logic [55:0] payload);
    return control_block(8'h78, payload);
  endfunction

  function automatic block_t terminate_block(int bytes, logic [55:0] payload);
    logic [7:0] types [8] = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
    logic [55:0] body;
    body = '0;
    for (int i = 0; i < bytes; i++)
      body[8 * i +: 8] = payload[8 * i +: 8];
    return control_block(types[bytes], body);
  endfunction

  function automatic block_t idle_block();
    return control_block(8'h1E, '0);
  endfunction

  function automatic block_t error_block();
    return control_block(8'h1E, {8{7'h1E}});
  endfunction

  // sequence ordered set with D1..D3
  function automatic block_t ordered_set(logic [23:0] bytes);
    return control_block(8'h4B, {32'h0, bytes});
  endfunction

  function automatic block_t local_fault();
    return ordered_set(24'h01_00_00);
  endfunction

  function automatic block_t remote_fault();
    return ordered_set(24'h02_00_00);
  endfunction

  function automatic kind_t kind(block_t b);
    if (b[1:0] == 2'b10)
      return DATA;
    if (b[1:0] != 2'b01)
      return OTHER;
    case (b[9:2])
      8'h78: return START;
      8'h4B: return ORDERED_SET;
      8'h1E: return (b[65:10] == '0) ? IDLE : ERROR;
      8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: return TERMINATE;
      default: return OTHER;
    endcase
  endfunction

  function automatic bit resumes(block_t b);
    return kind(b) inside {START, IDLE, ORDERED_SET};
  endfunction

  // A block is inside a packet when the block before it is a start or data block.
  function automatic bit inside_after(block_t b);
    return kind(b) inside {START, DATA};
  endfunction

  // Reference code, built position by position: data bits in the positions 1..140 that are
  // not powers of two, check bit j in position 2**j, overall parity in bit 140.
  function automatic logic [140:0] ecc_encode(logic [131:0] data);
    logic [7:0] checks;
    int         index;
    checks = '0;
    index  = 0;
    for (int p = 1; p <= 140; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (data[index])
          checks ^= 8'(p);
        index++;
      end
    end
    return {^{data, checks}, checks, data};
  endfunction

  // Random stream of packets, idles and ordered sets
  class stream_source;
    int unsigned seed;
    int          idle_percent = 20;
    int          os_percent   = 5;
    int          cut_percent  = 0;
    int          min_packet   = 8;
    int          max_packet   = 60;
    block_t      pending [$];

    function new(int unsigned first_seed);
      seed = first_seed;
    endfunction

    function int unsigned next_random();
      seed = seed * 1664525 + 1013904223;
      return seed;
    endfunction

    function int range(int low, int high);
      return low + int'(next_random() % (high - low + 1));
    endfunction

    function void refill();
      int pick;
      int length;
      pick = range(0, 99);
      if (pick < idle_percent) begin
        for (int i = range(1, 4); i > 0; i--)
          pending.push_back(idle_block());
      end else if (pick < idle_percent + os_percent) begin
        block_t os;
        os = ordered_set(24'(range(2, 4)) << 16);
        for (int i = range(1, 4); i > 0; i--)
          pending.push_back(os);
      end else begin
        length = range(min_packet, max_packet);
        pending.push_back(start_block({next_random(), 24'(next_random())}));
        for (int i = 0; i < length; i++)
          pending.push_back(data_block({next_random(), next_random()}));
        // a packet cut by an ordered set, as a far end's PCS sends it when a fault begins
        if (cut_percent > 0 && range(0, 99) < cut_percent) begin
          pending.push_back(ordered_set({8'(range(1, 4)), 16'h0001}));
        end else begin
          pending.push_back(terminate_block(range(0, 7), {next_random(), 24'(next_random())}));
          pending.push_back(idle_block());
        end
      end
    endfunction

    function block_t next();
      if (pending.size() == 0)
        refill();
      return pending.pop_front();
    endfunction
  endclass

endpackage
