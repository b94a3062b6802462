// Round-robin arbiter with a one-hot grant, and the value and the flag carried by the granted
// requester. The pointer moves past the grant only on advance.
module tcs_rr_arbiter #(
  parameter int WIDTH = 32,
  parameter int VALUE_W = 1
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic [WIDTH-1:0]               request,
  input  logic [WIDTH-1:0][VALUE_W-1:0]  value,
  input  logic [WIDTH-1:0]               flag,
  input  logic                           advance,
  output logic [WIDTH-1:0]               grant,
  output logic                           any,
  output logic [VALUE_W-1:0]             chosen,
  output logic                           chosen_flag
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN = 1 << LEVELS;

  logic [WIDTH-1:0] after_last_q;
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] upper_below;
  logic [WIDTH-1:0] all_below;
  logic             upper_any;

  // bit i is set when any bit below i is set, in log2(WIDTH) levels
  function automatic logic [WIDTH-1:0] any_below(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] reach;
    reach = bits;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      reach = reach | (reach << span);
    end
    return reach << 1;
  endfunction

  // value of the lowest set bit, by a tree as deep as the grant, so that no mux follows it
  function automatic logic [VALUE_W-1:0] lowest_value(
    input logic [WIDTH-1:0]              bits,
    input logic [WIDTH-1:0][VALUE_W-1:0] values
  );
    logic [SPAN-1:0]              found;
    logic [SPAN-1:0][VALUE_W-1:0] carried;
    found = '0;
    carried = '0;
    found[WIDTH-1:0] = bits;
    carried[WIDTH-1:0] = values;
    for (int level = 0; level < LEVELS; level++) begin
      for (int node = 0; node < (SPAN >> (level + 1)); node++) begin
        carried[node] = found[2 * node] ? carried[2 * node] : carried[2 * node + 1];
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    return carried[0];
  endfunction

  // flag of the lowest set bit, by a tree of its own that loads nothing else
  function automatic logic lowest_flag(input logic [WIDTH-1:0] bits, input logic [WIDTH-1:0] flags);
    logic [SPAN-1:0] found;
    logic [SPAN-1:0] carried;
    found = '0;
    carried = '0;
    found[WIDTH-1:0] = bits;
    carried[WIDTH-1:0] = bits & flags;
    for (int level = 0; level < LEVELS; level++) begin
      for (int node = 0; node < (SPAN >> (level + 1)); node++) begin
        carried[node] = carried[2 * node] | (~found[2 * node] & carried[2 * node + 1]);
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    return carried[0];
  endfunction

  assign upper_request = request & after_last_q;
  assign upper_below = any_below(upper_request);
  assign all_below = any_below(request);
  assign upper_any = |upper_request;
  assign any = |request;

  // Both halves are resolved in parallel and the choice comes last.
  assign grant = upper_any ? (upper_request & ~upper_below) : (request & ~all_below);
  assign chosen = upper_any ? lowest_value(upper_request, value) : lowest_value(request, value);
  assign chosen_flag = upper_any ? lowest_flag(upper_request, flag) : lowest_flag(request, flag);

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last_q <= '1;
    end else if (advance) begin
      after_last_q <= upper_any ? upper_below : all_below;
    end
  end

endmodule
