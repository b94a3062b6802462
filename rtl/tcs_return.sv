// Return. A beat is registered at the pin and its tag is checked against the outstanding tags in
// the next cycle. A beat for an outstanding tag is written into the return-data SRAMs, clears the
// tag and joins the returned queue, which write-back drains in arrival order; any other beat is
// dropped. Write-back frees tags in the order it picks them, so the places of the returned queue
// then serve as the free list that issue takes tags from, and one ring of 256 tags holds both.
module tcs_return (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          port_block,

  // texture return port, without the flag and reserved bits
  input  logic          tex_ret_valid,
  input  logic [1031:0] tex_ret_data,

  // tags sent by issue
  input  logic          sent_valid,
  input  logic [7:0]    sent_tag,

  // write-back
  output logic          return_busy,
  output logic          returned_valid,
  output logic [7:0]    returned_tag,
  input  logic          returned_pop,
  input  logic          wb_read,

  // free list
  input  logic          tag_take,
  output logic [7:0]    free_tag,

  // return-data SRAMs
  output logic          sram_enable,
  output logic          sram_write,
  output logic [7:0]    sram_address,
  output logic [1023:0] sram_write_data
);

  logic          ret_valid_q;
  logic [7:0]    ret_tag_q;
  logic [1023:0] ret_data;
  logic [7:0]    lane_clk;

  logic [255:0]  outstanding_q;
  logic          hit;
  /* verilator lint_off UNUSEDSIGNAL */
  // read by the B0b spurious-return flag
  (* keep *) logic ret_dropped;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [7:0]    ring [256];
  logic [7:0]    arrive_q;
  logic [7:0]    pick_q;
  logic [7:0]    take_q;
  logic          wrapped_q;
  logic [8:0]    count_q;
  logic [8:0]    remaining;
  logic          head_valid_q;
  logic [7:0]    head_tag_q;

  // Pin registers

  always_ff @(posedge clk) begin
    ret_valid_q <= tex_ret_valid & ~port_block;
    ret_tag_q <= tex_ret_data[1031:1024];
  end

  // The data lanes only run while some tag is outstanding, since any other beat is dropped.
  for (genvar t = 0; t < 8; t++) begin : gen_lane
    logic [127:0] lane_q;

    tcs_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (|outstanding_q),
      .scan_en   (scan_en),
      .gated_clk (lane_clk[t])
    );

    always_ff @(posedge lane_clk[t]) begin
      lane_q <= tex_ret_data[128 * t +: 128];
    end

    assign ret_data[128 * t +: 128] = lane_q;
  end

  // Tag check

  assign hit = ret_valid_q & outstanding_q[ret_tag_q];
  assign ret_dropped = ret_valid_q & ~outstanding_q[ret_tag_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding_q <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (sent_valid && sent_tag == 8'(i)) begin
          outstanding_q[i] <= 1'b1;
        end else if (ret_valid_q && ret_tag_q == 8'(i)) begin
          outstanding_q[i] <= 1'b0;
        end
      end
    end
  end

  // Return-data SRAMs; a dropped beat makes a harmless read

  assign sram_enable = ret_valid_q | wb_read;
  assign sram_write = hit;
  assign sram_address = ret_valid_q ? ret_tag_q : head_tag_q;
  assign sram_write_data = ret_data;
  assign return_busy = ret_valid_q;

  // Returned queue

  // Each place has its own clock gate, which costs less than a hold multiplexer on its eight
  // flops.
  for (genvar i = 0; i < 256; i++) begin : gen_place
    logic       place_clk;
    logic [7:0] tag_q;

    tcs_clock_gate u_place_gate (
      .clk       (clk),
      .enable    (hit & (arrive_q == 8'(i))),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    always_ff @(posedge place_clk) begin
      tag_q <= ret_tag_q;
    end

    assign ring[i] = tag_q;
  end

  assign remaining = count_q - 9'(returned_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_q <= 8'd0;
      pick_q <= 8'd0;
      wrapped_q <= 1'b0;
      count_q <= 9'd0;
      head_valid_q <= 1'b0;
    end else begin
      if (hit) begin
        arrive_q <= arrive_q + 8'd1;
      end

      if (hit && arrive_q == 8'd255) begin
        wrapped_q <= 1'b1;
      end

      if (returned_pop) begin
        pick_q <= pick_q + 8'd1;
      end

      count_q <= remaining + 9'(hit);
      head_valid_q <= (remaining != 9'd0) | hit;
    end
  end

  // The head is a copy of the place at the pick pointer, or the arriving tag when nothing older
  // is left.
  always_ff @(posedge clk) begin
    if (returned_pop || !head_valid_q) begin
      head_tag_q <= (remaining == 9'd0) ? ret_tag_q : ring[pick_q + 8'd1];
    end
  end

  assign returned_valid = head_valid_q;
  assign returned_tag = head_tag_q;

  // Free list

  // Every tag is in at most one place, so the free places ahead of the allocation pointer are
  // never written over. A place that the arrival pointer has not reached since reset still
  // holds its own index, which makes the list full at reset without resetting the ring.
  always_ff @(posedge clk) begin
    if (rst) begin
      take_q <= 8'd0;
    end else if (tag_take) begin
      take_q <= take_q + 8'd1;
    end
  end

  assign free_tag = (!wrapped_q && take_q >= arrive_q) ? take_q : ring[take_q];

endmodule
