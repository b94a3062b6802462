// Gather buffer: 64 rows of 1024 bits, one 256-bit slice in each macro. Each macro's clock is
// gated by the enable, a gate for each macro, and scan_en holds the gates open.
module tcs_sram_gather (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          enable,
  input  logic          write,
  input  logic [5:0]    address,
  input  logic [1023:0] write_data,
  output logic [1023:0] read_data
);

  logic gather_0_clk;
  logic gather_1_clk;
  logic gather_2_clk;
  logic gather_3_clk;

  tcs_clock_gate u_gather_0_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gather_0_clk)
  );

  tcs_clock_gate u_gather_1_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gather_1_clk)
  );

  tcs_clock_gate u_gather_2_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gather_2_clk)
  );

  tcs_clock_gate u_gather_3_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gather_3_clk)
  );

  fakeram7_64x256 u_gather_sram_0 (
    .clk     (gather_0_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[255:0]),
    .rd_out  (read_data[255:0])
  );

  fakeram7_64x256 u_gather_sram_1 (
    .clk     (gather_1_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[511:256]),
    .rd_out  (read_data[511:256])
  );

  fakeram7_64x256 u_gather_sram_2 (
    .clk     (gather_2_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[767:512]),
    .rd_out  (read_data[767:512])
  );

  fakeram7_64x256 u_gather_sram_3 (
    .clk     (gather_3_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[1023:768]),
    .rd_out  (read_data[1023:768])
  );

endmodule
