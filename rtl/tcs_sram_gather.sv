// Gather buffer: 64 rows of 1024 bits, one 256-bit slice in each macro.
module tcs_sram_gather (
  input  logic          clk,
  input  logic          enable,
  input  logic          write,
  input  logic [5:0]    address,
  input  logic [1023:0] write_data,
  output logic [1023:0] read_data
);

  fakeram7_64x256 u_gather_sram_0 (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[255:0]),
    .rd_out  (read_data[255:0])
  );

  fakeram7_64x256 u_gather_sram_1 (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[511:256]),
    .rd_out  (read_data[511:256])
  );

  fakeram7_64x256 u_gather_sram_2 (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[767:512]),
    .rd_out  (read_data[767:512])
  );

  fakeram7_64x256 u_gather_sram_3 (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[1023:768]),
    .rd_out  (read_data[1023:768])
  );

endmodule
