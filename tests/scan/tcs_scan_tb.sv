// Scan shift through every chain of a tcs netlist
//
// The ports are held as the shift mode holds them: scan_en high and both
// resets inactive. Each clock shifts its own chains while the other clock
// stands still, so a chain that mixes clocks, is cut, or has the wrong length
// fails. With QN outputs every flop inverts, so a chain of odd length gives
// the complement.
`timescale 1ns / 1ps

module tcs_scan_tb;

  `include "scan_chains.svh"

  logic sclk = 0;
  logic fclk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire          seq_in_ready;
  wire          seq_wake_valid;
  wire [15:0]   seq_wake_data;
  wire          seq_rsp_valid;
  wire [31:0]   seq_rsp_data;
  wire          rf_rd_req_valid;
  wire [16:0]   rf_rd_req_addr;
  wire          rf_wr_valid;
  wire [16:0]   rf_wr_addr;
  wire [31:0]   rf_wr_mask;
  wire [1023:0] rf_wr_data;
  wire          tex_req_valid;
  wire [1087:0] tex_req_data;
  wire [543:0]  fab_out;

  tcs dut (
    .sclk            (sclk),
    .fclk            (fclk),
    .srst_n          (1'b1),
    .frst_n          (1'b1),
    .seq_in_valid    (1'b0),
    .seq_in_ready    (seq_in_ready),
    .seq_in_data     (160'h0),
    .seq_wake_valid  (seq_wake_valid),
    .seq_wake_data   (seq_wake_data),
    .seq_rsp_valid   (seq_rsp_valid),
    .seq_rsp_data    (seq_rsp_data),
    .rf_rd_req_valid (rf_rd_req_valid),
    .rf_rd_req_ready (1'b0),
    .rf_rd_req_addr  (rf_rd_req_addr),
    .rf_rd_valid     (1'b0),
    .rf_rd_data      (1024'h0),
    .rf_wr_valid     (rf_wr_valid),
    .rf_wr_ready     (1'b0),
    .rf_wr_addr      (rf_wr_addr),
    .rf_wr_mask      (rf_wr_mask),
    .rf_wr_data      (rf_wr_data),
    .tex_req_valid   (tex_req_valid),
    .tex_req_data    (tex_req_data),
    .tex_credit      (1'b0),
    .tex_ret_valid   (1'b0),
    .tex_ret_data    (1056'h0),
    .fab_in          (544'h0),
    .fab_out         (fab_out),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // bits shifted into each chain, newest first
  bit history[CHAINS][$];
  int checked[CHAINS];
  int failures = 0;

  // One phase: cycles of the 100 MHz shift clock on one clock alone
  task automatic shift(bit on_fclk, int cycles);
    logic [CHAINS-1:0] held;
    held = scan_out;
    repeat (cycles) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = $urandom_range(0, 1);
      #5;
      if (on_fclk)
        fclk = 1;
      else
        sclk = 1;
      for (int chain = 0; chain < CHAINS; chain++)
        if (CHAIN_ON_FCLK[chain] == on_fclk)
          history[chain].push_front(scan_in[chain]);
      #5;
      fclk = 0;
      sclk = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length = CHAIN_LENGTH[chain];
        logic expected;
        if (CHAIN_ON_FCLK[chain] != on_fclk) begin
          expected = held[chain];
        end else if (history[chain].size() >= length) begin
          expected = history[chain][length - 1] ^ (length % 2);
        end else begin
          continue;
        end
        if (scan_out[chain] !== expected) begin
          failures++;
          if (failures <= 10)
            $display("SCAN FAIL chain %0d (%s, %0d flops) after %0d shifts: scan_out %b, expected %b",
                     chain, CHAIN_ON_FCLK[chain] ? "fclk" : "sclk", length, history[chain].size(),
                     scan_out[chain], expected);
        end else if (!$isunknown(expected)) begin
          checked[chain]++;
        end
      end
    end
  endtask

  initial begin
    int longest_sclk = 0;
    int longest_fclk = 0;
    int total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_FCLK[chain])
        longest_fclk = CHAIN_LENGTH[chain] > longest_fclk ? CHAIN_LENGTH[chain] : longest_fclk;
      else
        longest_sclk = CHAIN_LENGTH[chain] > longest_sclk ? CHAIN_LENGTH[chain] : longest_sclk;
    end

    // fclk chains first, so that both clocks' chains hold known bits when
    // the other clock shifts
    #10;
    shift(1, longest_fclk + 32);
    shift(0, longest_sclk + 32);
    shift(1, longest_fclk + 32);

    for (int chain = 0; chain < CHAINS; chain++) begin
      total += checked[chain];
      if (checked[chain] < 64) begin
        failures++;
        $display("SCAN FAIL chain %0d: only %0d known bits compared", chain, checked[chain]);
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d bits compared at scan_out", CHAINS, total);
    end else begin
      $display("SCAN FAIL %0d mismatches", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
