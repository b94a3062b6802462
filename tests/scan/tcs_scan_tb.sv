// Scan shift through every chain of a tcs netlist
//
// The ports are held as the shift mode holds them: scan_en high and both
// resets inactive. Each clock shifts its own chains while the other clock
// stands still, so a chain that mixes clocks, is cut, or has the wrong length
// fails. With QN outputs every flop inverts, so a chain of odd length gives
// the complement.
//
// scan_in changes and scan_out is sampled at the edges of the shift-mode
// port budget, counted from the mean clock arrival at the registers that
// scan_timing.svh gives (zero in a run without delays).
`timescale 1ns / 1ps

module tcs_scan_tb;

  `include "scan_chains.svh"
  `include "scan_flops.svh"
  `include "scan_timing.svh"

  localparam real PERIOD = 10.0;
  localparam real BUDGET = 0.4 * PERIOD;

  // The earliest input change and the last output sample sit 1 ps inside
  // the budget, so that a run without delays has no race at the clock edge.
  localparam real MARGIN = 0.001;

  // The first bits of each phase alternate in pairs (0011), so that every
  // flop of every chain takes a rise and a fall in the bits that are compared
  // at scan_out. The rest are random.
  localparam int PAIRED_BITS = 16;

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

`ifdef SCAN_SDF
  initial $sdf_annotate(`SCAN_SDF, dut, , `SCAN_SDF_LOG, `SCAN_SDF_VALUES);
`endif

  // bits shifted into each chain, newest first
  bit history[CHAINS][$];
  int checked[CHAINS];
  int rises[CHAINS];
  int falls[CHAINS];
  logic last_compared[CHAINS];
  int failures = 0;

  // rises and falls at the output of every flop of the chains
  int flop_rises[FLOPS];
  int flop_falls[FLOPS];
  logic flop_last[FLOPS];

  function automatic void note_flop(int flop, logic value);
    if (flop_last[flop] === 1'b0 && value === 1'b1)
      flop_rises[flop]++;
    if (flop_last[flop] === 1'b1 && value === 1'b0)
      flop_falls[flop]++;
    flop_last[flop] = value;
  endfunction

  `include "scan_flop_watch.svh"

  function automatic logic expected_out(int chain, bit on_fclk, logic held);
    int length = CHAIN_LENGTH[chain];
    if (CHAIN_ON_FCLK[chain] != on_fclk)
      return held;
    if (history[chain].size() >= length)
      return history[chain][length - 1] ^ (length % 2);
    return 1'bx;
  endfunction

  task automatic compare(int chain, logic expected, string when, int shifts);
    if (scan_out[chain] !== expected) begin
      failures++;
      if (failures <= 10)
        $display("SCAN FAIL chain %0d (%s, %0d flops) after %0d shifts, %s: scan_out %b, expected %b",
                 chain, CHAIN_ON_FCLK[chain] ? "fclk" : "sclk", CHAIN_LENGTH[chain], shifts,
                 when, scan_out[chain], expected);
    end
  endtask

  // One phase: cycles of the 100 MHz shift clock on one clock alone, whose
  // first edge comes 1 ns after the phase starts. Four cycles change scan_in
  // at the earliest time the input budget allows, which tests hold into the
  // first flop, and the next four at the latest, which tests setup. With the
  // paired bits this gives each of them a rise and a fall. scan_out is sampled
  // where the output budget has it valid, and again just before the next
  // edge's mean arrival, where it must not have moved yet.
  task automatic shift(bit on_fclk, int cycles);
    real arrival = on_fclk ? FCLK_ARRIVAL : SCLK_ARRIVAL;
    logic [CHAINS-1:0] held = scan_out;
    logic [CHAINS-1:0] next_in;
    logic expected [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++)
      expected[chain] = expected_out(chain, on_fclk, held[chain]);

    fork
      // clock port
      begin
        #1.0;
        repeat (cycles) begin
          if (on_fclk)
            fclk = 1;
          else
            sclk = 1;
          for (int chain = 0; chain < CHAINS; chain++)
            if (CHAIN_ON_FCLK[chain] == on_fclk)
              history[chain].push_front(scan_in[chain]);
          #(PERIOD / 2);
          fclk = 0;
          sclk = 0;
          #(PERIOD / 2);
        end
      end

      // scan ports, from just before the first edge's mean arrival
      begin
        #(1.0 + arrival - MARGIN);
        for (int cycle = 0; cycle < cycles; cycle++) begin
          // the previous edge's output still holds
          for (int chain = 0; chain < CHAINS; chain++)
            if (!$isunknown(expected[chain]))
              compare(chain, expected[chain], "before the mean arrival", history[chain].size() - 1);

          for (int chain = 0; chain < CHAINS; chain++)
            next_in[chain] = cycle < PAIRED_BITS ? cycle[1] : $urandom_range(0, 1);
          #(2 * MARGIN);
          if (cycle % 8 < 4)
            scan_in = next_in;
          #(BUDGET - MARGIN);
          if (cycle % 8 >= 4)
            scan_in = next_in;

          // the output budget's valid point
          #(PERIOD - 2 * BUDGET);
          for (int chain = 0; chain < CHAINS; chain++) begin
            logic bit_now = expected_out(chain, on_fclk, held[chain]);
            if ($isunknown(bit_now)) begin
              expected[chain] = 1'bx;
              continue;
            end
            compare(chain, bit_now, "at the valid point", history[chain].size());
            if (scan_out[chain] === bit_now) begin
              checked[chain]++;
              if (!$isunknown(expected[chain]) && CHAIN_ON_FCLK[chain] == on_fclk) begin
                if (bit_now && !expected[chain])
                  rises[chain]++;
                if (!bit_now && expected[chain])
                  falls[chain]++;
              end
            end
            expected[chain] = bit_now;
          end
          #(BUDGET - MARGIN);
        end

        // the last edge's output, one period on
        for (int chain = 0; chain < CHAINS; chain++)
          if (!$isunknown(expected[chain]))
            compare(chain, expected[chain], "before the mean arrival", history[chain].size());
      end
    join
  endtask

  initial begin
    int longest_sclk = 0;
    int longest_fclk = 0;
    int total = 0;
    int still = 0;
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

    // Each compared bit has passed every flop of its chain, on consecutive
    // edges of its clock, so a rise and a fall between compared bits means
    // that every flop of the chain took both.
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += checked[chain];
      if (checked[chain] < 64) begin
        failures++;
        $display("SCAN FAIL chain %0d: only %0d known bits compared", chain, checked[chain]);
      end
      if (rises[chain] == 0 || falls[chain] == 0) begin
        failures++;
        $display("SCAN FAIL chain %0d: %0d rises and %0d falls between compared bits", chain, rises[chain], falls[chain]);
      end
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (flop_rises[flop] == 0 || flop_falls[flop] == 0) begin
        failures++;
        still++;
        if (still <= 10)
          $display("SCAN FAIL flop %s: %0d rises and %0d falls", FLOP_NAMES[flop], flop_rises[flop], flop_falls[flop]);
      end
    end
    if (still > 0)
      $display("SCAN FAIL %0d of %0d flops without both a rise and a fall", still, FLOPS);

    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d bits compared at scan_out, every chain with a rise and a fall, all %0d flops rose and fell",
               CHAINS, total, FLOPS);
    end else begin
      $display("SCAN FAIL %0d mismatches", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
