// Return-slot descriptors, one per tag: the low 34 bits in macro 0 and the rest in macro 1.
module tcs_sram_desc #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  logic [33:0] high_write;
  /* verilator lint_off UNUSEDSIGNAL */
  // bits of macro 1 above the descriptor are spare
  logic [33:0] high_read;
  /* verilator lint_on UNUSEDSIGNAL */

  assign high_write = 34'(write_data[WIDTH-1:34]);
  assign read_data[WIDTH-1:34] = high_read[WIDTH-35:0];

  fakeram7_256x34 u_desc_sram_0 (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[33:0]),
    .rd_out  (read_data[33:0])
  );

  fakeram7_256x34 u_desc_sram_1 (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (high_write),
    .rd_out  (high_read)
  );

endmodule
