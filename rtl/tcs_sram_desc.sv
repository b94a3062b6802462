// Descriptor group: one descriptor per tag in macro 0, and the tag ring, four tags a row, in
// macro 1. Each macro has a port of its own, and a clock gated by its own enable; scan_en holds
// the gates open.
module tcs_sram_desc #(
  parameter int WIDTH = 30
) (
  input  logic             clk,
  input  logic             scan_en,

  // descriptors
  input  logic             enable,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data,

  // tag ring
  input  logic             ring_enable,
  input  logic             ring_write,
  input  logic [5:0]       ring_address,
  input  logic [31:0]      ring_write_data,
  output logic [31:0]      ring_read_data
);

  /* verilator lint_off UNUSEDSIGNAL */
  // bits of either macro above what it holds are spare
  logic [33:0] desc_read;
  logic [33:0] ring_read;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_data = desc_read[WIDTH-1:0];
  assign ring_read_data = ring_read[31:0];

  logic desc_clk;
  logic ring_clk;

  tcs_clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  tcs_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (ring_enable),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  fakeram7_256x34 u_desc_sram_0 (
    .clk     (desc_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (34'(write_data)),
    .rd_out  (desc_read)
  );

  fakeram7_256x34 u_desc_sram_1 (
    .clk     (ring_clk),
    .ce_in   (ring_enable),
    .we_in   (ring_write),
    .addr_in ({2'b00, ring_address}),
    .wd_in   ({2'b00, ring_write_data}),
    .rd_out  (ring_read)
  );

endmodule
