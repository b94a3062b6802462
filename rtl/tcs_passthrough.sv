// Memory-fabric bus from north to south through exactly two fclk stages.
module tcs_passthrough (
  input  logic         clk,
  input  logic         rst,
  input  logic [543:0] fab_in,
  output logic [543:0] fab_out
);

  logic [543:0] north_q;
  logic [543:0] south_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      north_q <= '0;
      south_q <= '0;
    end else begin
      north_q <= fab_in;
      south_q <= north_q;
    end
  end

  assign fab_out = south_q;

endmodule
