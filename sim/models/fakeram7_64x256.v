// Simulation model of the fakeram7_64x256 macro: one access per cycle, old data on rd_out after the edge.
module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input  wire [5:0] addr_in,
  input  wire        we_in,
  input  wire [255:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [255:0] mem [0:63];

  // A write stores wd_in as it is, and read data is unknown after a cycle without an access.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1)
        mem[addr_in] <= wd_in;
      else if (we_in !== 1'b0)
        mem[addr_in] <= {256{1'bx}};
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
