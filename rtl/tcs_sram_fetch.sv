// Fetch-word store: two 256x64 banks, even words in bank 0 and odd words in bank 1, each bank
// with its own address.
module tcs_sram_fetch (
  input  logic             clk,
  input  logic [1:0]       enable,
  input  logic             write,
  input  logic [1:0][7:0]  address,
  input  logic [1:0][63:0] write_data,
  output logic [1:0][63:0] read_data
);

  fakeram_256x64 u_fetch_sram_0 (
    .clk     (clk),
    .ce_in   (enable[0]),
    .we_in   (write),
    .addr_in (address[0]),
    .wd_in   (write_data[0]),
    .rd_out  (read_data[0])
  );

  fakeram_256x64 u_fetch_sram_1 (
    .clk     (clk),
    .ce_in   (enable[1]),
    .we_in   (write),
    .addr_in (address[1]),
    .wd_in   (write_data[1]),
    .rd_out  (read_data[1])
  );

endmodule
