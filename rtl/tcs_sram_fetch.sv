// Fetch-word store: two 256x64 banks, even words in bank 0 and odd words in bank 1, each bank
// with its own address. Each bank's clock is gated by its own enable, and scan_en holds the gate
// open.
module tcs_sram_fetch (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [1:0]       enable,
  input  logic             write,
  input  logic [1:0][7:0]  address,
  input  logic [1:0][63:0] write_data,
  output logic [1:0][63:0] read_data
);

  logic fetch_0_clk;
  logic fetch_1_clk;

  tcs_clock_gate u_fetch_0_gate (
    .clk       (clk),
    .enable    (enable[0]),
    .scan_en   (scan_en),
    .gated_clk (fetch_0_clk)
  );

  tcs_clock_gate u_fetch_1_gate (
    .clk       (clk),
    .enable    (enable[1]),
    .scan_en   (scan_en),
    .gated_clk (fetch_1_clk)
  );

  fakeram_256x64 u_fetch_sram_0 (
    .clk     (fetch_0_clk),
    .ce_in   (enable[0]),
    .we_in   (write),
    .addr_in (address[0]),
    .wd_in   (write_data[0]),
    .rd_out  (read_data[0])
  );

  fakeram_256x64 u_fetch_sram_1 (
    .clk     (fetch_1_clk),
    .ce_in   (enable[1]),
    .we_in   (write),
    .addr_in (address[1]),
    .wd_in   (write_data[1]),
    .rd_out  (read_data[1])
  );

endmodule
