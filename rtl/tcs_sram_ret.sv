// Return data: one 256x128 macro per thread lane, addressed by tag. Each macro's clock is
// gated by the enable, a gate for each macro, and scan_en holds the gates open.
module tcs_sram_ret (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          enable,
  input  logic          write,
  input  logic [7:0]    address,
  input  logic [1023:0] write_data,
  output logic [1023:0] read_data
);

  logic ret_0_clk;
  logic ret_1_clk;
  logic ret_2_clk;
  logic ret_3_clk;
  logic ret_4_clk;
  logic ret_5_clk;
  logic ret_6_clk;
  logic ret_7_clk;

  tcs_clock_gate u_ret_0_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (ret_0_clk)
  );

  tcs_clock_gate u_ret_1_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (ret_1_clk)
  );

  tcs_clock_gate u_ret_2_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (ret_2_clk)
  );

  tcs_clock_gate u_ret_3_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (ret_3_clk)
  );

  tcs_clock_gate u_ret_4_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (ret_4_clk)
  );

  tcs_clock_gate u_ret_5_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (ret_5_clk)
  );

  tcs_clock_gate u_ret_6_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (ret_6_clk)
  );

  tcs_clock_gate u_ret_7_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (ret_7_clk)
  );

  fakeram_256x128 u_ret_sram_0 (
    .clk     (ret_0_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[127:0]),
    .rd_out  (read_data[127:0])
  );

  fakeram_256x128 u_ret_sram_1 (
    .clk     (ret_1_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[255:128]),
    .rd_out  (read_data[255:128])
  );

  fakeram_256x128 u_ret_sram_2 (
    .clk     (ret_2_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[383:256]),
    .rd_out  (read_data[383:256])
  );

  fakeram_256x128 u_ret_sram_3 (
    .clk     (ret_3_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[511:384]),
    .rd_out  (read_data[511:384])
  );

  fakeram_256x128 u_ret_sram_4 (
    .clk     (ret_4_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[639:512]),
    .rd_out  (read_data[639:512])
  );

  fakeram_256x128 u_ret_sram_5 (
    .clk     (ret_5_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[767:640]),
    .rd_out  (read_data[767:640])
  );

  fakeram_256x128 u_ret_sram_6 (
    .clk     (ret_6_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[895:768]),
    .rd_out  (read_data[895:768])
  );

  fakeram_256x128 u_ret_sram_7 (
    .clk     (ret_7_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[1023:896]),
    .rd_out  (read_data[1023:896])
  );

endmodule
