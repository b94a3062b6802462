// Return. A beat is registered at the pin and its tag is checked against the outstanding tags in
// the next cycle. A beat for an outstanding tag is written into the return-data SRAMs, clears the
// tag and joins the returned queue, which write-back drains in arrival order; any other beat is
// dropped. Write-back reads the return SRAMs only in cycles without a return beat.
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

  logic [7:0]    queue_store_q [256];
  logic [7:0]    queue_read_q;
  logic [7:0]    queue_write_q;
  logic [8:0]    queue_count_q;
  logic          head_valid_q;
  logic [7:0]    head_tag_q;
  logic          head_open;
  logic          from_store;
  logic          to_store;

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

  // Returned queue, with its head in a register

  assign head_open = ~head_valid_q | returned_pop;
  assign from_store = head_open & (queue_count_q != 9'd0);
  assign to_store = hit & ~(head_open & (queue_count_q == 9'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
    end else if (head_open) begin
      head_valid_q <= (queue_count_q != 9'd0) | hit;
    end
  end

  always_ff @(posedge clk) begin
    if (from_store) begin
      head_tag_q <= queue_store_q[queue_read_q];
    end else if (head_open) begin
      head_tag_q <= ret_tag_q;
    end
  end

  // The free place at the write pointer takes every beat's tag, and the pointer moves only for
  // a stored one, which keeps the lookup off the store's enables.
  always_ff @(posedge clk) begin
    if (ret_valid_q) begin
      queue_store_q[queue_write_q] <= ret_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read_q <= 8'd0;
      queue_write_q <= 8'd0;
      queue_count_q <= 9'd0;
    end else begin
      if (from_store) begin
        queue_read_q <= queue_read_q + 8'd1;
      end

      if (to_store) begin
        queue_write_q <= queue_write_q + 8'd1;
      end

      queue_count_q <= queue_count_q + 9'(to_store) - 9'(from_store);
    end
  end

  assign returned_valid = head_valid_q;
  assign returned_tag = head_tag_q;

endmodule
