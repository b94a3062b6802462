// SRAM enable activity: runs the testbench inside this top and counts, for
// each of the 16 SRAM macros, the sclk cycles in which its chip enable is high.
// It prints one line per macro and the cycle count when the run ends.
module tcs_sram_activity;

  tcs_tb tb ();

  localparam int MACROS = 16;
  longint cycles = 0;
  longint enabled [MACROS];
  logic [MACROS-1:0] enables;

  // Macro order: fetch 0 and 1, gather 0 to 3, descriptor 0, descriptor 1 (ring), return 0 to 7
  assign enables = {
    {8{tb.dut.u_sram_ret.enable}},
    tb.dut.u_sram_desc.ring_enable,
    tb.dut.u_sram_desc.enable,
    {4{tb.dut.u_sram_gather.enable}},
    tb.dut.u_sram_fetch.enable[1],
    tb.dut.u_sram_fetch.enable[0]
  };

  initial
    for (int m = 0; m < MACROS; m++)
      enabled[m] = 0;

  always @(posedge tb.sclk) begin
    cycles++;
    for (int m = 0; m < MACROS; m++)
      if (enables[m] === 1'b1)
        enabled[m]++;
  end

  final begin
    string names [MACROS] = '{"u_sram_fetch.u_fetch_sram_0", "u_sram_fetch.u_fetch_sram_1",
      "u_sram_gather.u_gather_sram_0", "u_sram_gather.u_gather_sram_1",
      "u_sram_gather.u_gather_sram_2", "u_sram_gather.u_gather_sram_3",
      "u_sram_desc.u_desc_sram_0", "u_sram_desc.u_desc_sram_1",
      "u_sram_ret.u_ret_sram_0", "u_sram_ret.u_ret_sram_1", "u_sram_ret.u_ret_sram_2",
      "u_sram_ret.u_ret_sram_3", "u_sram_ret.u_ret_sram_4", "u_sram_ret.u_ret_sram_5",
      "u_sram_ret.u_ret_sram_6", "u_sram_ret.u_ret_sram_7"};
    $display("ACTIVITY cycles %0d", cycles);
    for (int m = 0; m < MACROS; m++)
      $display("ACTIVITY %s %0d", names[m], enabled[m]);
  end

endmodule
