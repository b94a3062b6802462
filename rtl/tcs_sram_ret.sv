// Return data: one 256x128 macro per thread lane, addressed by tag.
module tcs_sram_ret (
  input  logic          clk,
  input  logic          enable,
  input  logic          write,
  input  logic [7:0]    address,
  input  logic [1023:0] write_data,
  output logic [1023:0] read_data
);

  fakeram_256x128 u_ret_sram_0 (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[127:0]),
    .rd_out  (read_data[127:0])
  );

  fakeram_256x128 u_ret_sram_1 (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[255:128]),
    .rd_out  (read_data[255:128])
  );

  fakeram_256x128 u_ret_sram_2 (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[383:256]),
    .rd_out  (read_data[383:256])
  );

  fakeram_256x128 u_ret_sram_3 (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[511:384]),
    .rd_out  (read_data[511:384])
  );

  fakeram_256x128 u_ret_sram_4 (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[639:512]),
    .rd_out  (read_data[639:512])
  );

  fakeram_256x128 u_ret_sram_5 (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[767:640]),
    .rd_out  (read_data[767:640])
  );

  fakeram_256x128 u_ret_sram_6 (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[895:768]),
    .rd_out  (read_data[895:768])
  );

  fakeram_256x128 u_ret_sram_7 (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[1023:896]),
    .rd_out  (read_data[1023:896])
  );

endmodule
