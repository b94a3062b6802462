// Round-robin arbiter with a one-hot grant. The pointer moves past the grant only on advance.
module tcs_rr_arbiter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant,
  output logic             any
);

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

  assign upper_request = request & after_last_q;
  assign upper_below = any_below(upper_request);
  assign all_below = any_below(request);
  assign upper_any = |upper_request;
  assign any = |request;

  // Both halves are resolved in parallel and the choice comes last.
  assign grant = upper_any ? (upper_request & ~upper_below) : (request & ~all_below);

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last_q <= '1;
    end else if (advance) begin
      after_last_q <= upper_any ? upper_below : all_below;
    end
  end

endmodule
