// Two-flop reset synchronizer for one clock domain.
module tcs_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  output logic reset
);

  logic meta_q;
  logic sync_q;

  // Both edges of the pin are synchronized, because the scan flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    meta_q <= reset_n_pin;
    sync_q <= meta_q;
  end

  assign reset = ~sync_q;

endmodule
