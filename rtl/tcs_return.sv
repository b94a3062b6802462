// Return. A beat is registered at the pin and its tag is checked against the outstanding tags in
// the next cycle. A beat for an outstanding tag is written into the return-data SRAMs, clears the
// tag and joins the returned queue, which write-back drains in arrival order; any other beat is
// dropped. Write-back frees tags in the order it picks them, so the places of the returned queue
// then serve as the free list that issue takes tags from, and one ring of 256 places holds both.
// The ring is kept four places a row in a descriptor macro: arriving tags collect in a row stage
// that is written when it fills, and the pick and the take pointer each read rows ahead into
// two row buffers of their own, from which their head registers are loaded.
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
  output logic          free_ready,
  output logic          free_next_ready,

  // return-data SRAMs
  output logic          sram_enable,
  output logic          sram_write,
  output logic [7:0]    sram_address,
  output logic [1023:0] sram_write_data,

  // tag ring macro
  output logic          ring_enable,
  output logic          ring_write,
  output logic [5:0]    ring_address,
  output logic [31:0]   ring_write_data,
  input  logic [31:0]   ring_read_data
);

  localparam int PICK = 0;
  localparam int TAKE = 1;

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

  logic [7:0]         arrive_q;
  logic [7:0]         pick_q;
  logic [7:0]         take_q;
  logic               wrapped_q;
  logic [8:0]         count_q;
  logic [8:0]         remaining;
  logic [2:0][7:0]    stage_q;
  logic               row_done;
  logic [31:0]        row_data;

  logic [1:0][7:0]    pointer;
  logic [1:0][7:0]    lookup_first;
  logic [1:0][7:0]    lookup_second;
  logic [1:0][7:0]    first_tag;
  logic [1:0][7:0]    second_tag;
  logic [1:0]         first_ready;
  logic [1:0]         second_ready;
  logic [1:0]         read_wanted;
  logic [1:0]         read_urgent;
  logic [1:0][5:0]    read_row;
  logic [1:0]         read_buffer;
  logic [1:0]         read_grant;
  logic               read_valid_q;
  logic               read_stream_q;
  logic               read_buffer_q;
  logic [5:0]         read_row_q;

  logic               head_valid_q;
  logic [7:0]         head_tag_q;
  logic               take_valid_q;
  logic [7:0]         take_tag_q;
  logic               take_next_valid_q;
  logic [7:0]         take_next_tag_q;
  logic [7:0]         lookup_third;
  logic [7:0]         third_tag;
  logic               third_ready;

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

  // Ring pointers

  assign remaining = count_q - 9'(returned_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_q <= 8'd0;
      pick_q <= 8'd0;
      take_q <= 8'd0;
      wrapped_q <= 1'b0;
      count_q <= 9'd0;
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

      if (tag_take) begin
        take_q <= take_q + 8'd1;
      end

      count_q <= remaining + 9'(hit);
    end
  end

  // Row stage

  // Lanes 0 to 2 of the row at the arrival pointer wait here, and the tag for lane 3 writes the
  // whole row. A place the arrival pointer passed in this lap is read from here until then.
  always_ff @(posedge clk) begin
    if (hit && arrive_q[1:0] != 2'd3) begin
      stage_q[arrive_q[1:0]] <= ret_tag_q;
    end
  end

  assign row_done = hit & (arrive_q[1:0] == 2'd3);
  assign row_data = {ret_tag_q, stage_q[2], stage_q[1], stage_q[0]};

  // Pick and take streams

  // Every tag is in at most one place, so no place ahead of either pointer is written over before
  // the pointer has passed it. A place that the arrival pointer has not reached since reset still
  // holds its own index, which makes the list full at reset without a reset of the ring.
  assign pointer[PICK] = pick_q;
  assign pointer[TAKE] = take_q;

  for (genvar st = 0; st < 2; st++) begin : gen_stream
    logic [1:0]       buffer_valid_q;
    logic [1:0][5:0]  buffer_row_q;
    logic [1:0][31:0] buffer_data_q;
    logic [5:0]       near_row;
    logic [5:0]       far_row;
    logic             first_kept;
    logic             near_held;
    logic             far_held;

    // value of a place, and whether it is at hand
    function automatic logic [8:0] place(input logic [7:0] index);
      logic [5:0] row;
      logic [1:0] lane;
      row = index[7:2];
      lane = index[1:0];
      if (!wrapped_q && index >= arrive_q) begin
        return {1'b1, index};
      end else if (row == arrive_q[7:2] && lane < arrive_q[1:0]) begin
        return {1'b1, stage_q[lane]};
      end else if (buffer_valid_q[0] && buffer_row_q[0] == row) begin
        return {1'b1, buffer_data_q[0][8 * lane +: 8]};
      end else if (buffer_valid_q[1] && buffer_row_q[1] == row) begin
        return {1'b1, buffer_data_q[1][8 * lane +: 8]};
      end else if (read_valid_q && read_stream_q == 1'(st) && read_row_q == row) begin
        return {1'b1, ring_read_data[8 * lane +: 8]};
      end else begin
        return 9'd0;
      end
    endfunction

    assign lookup_first[st] = pointer[st];
    assign lookup_second[st] = pointer[st] + 8'd1;
    assign {first_ready[st], first_tag[st]} = place(lookup_first[st]);
    assign {second_ready[st], second_tag[st]} = place(lookup_second[st]);

    if (st == TAKE) begin : gen_third
      assign lookup_third = pointer[st] + 8'd2;
      assign {third_ready, third_tag} = place(lookup_third);
    end

    // The row under the pointer and the row after it are kept at hand. A row that only holds
    // places not written since reset needs no read.
    assign near_row = pointer[st][7:2];
    assign far_row = near_row + 6'd1;

    assign near_held = (buffer_valid_q[0] && buffer_row_q[0] == near_row)
                     | (buffer_valid_q[1] && buffer_row_q[1] == near_row)
                     | (read_valid_q && read_stream_q == 1'(st) && read_row_q == near_row)
                     | (!wrapped_q && {near_row, 2'd0} >= arrive_q);
    assign far_held = (buffer_valid_q[0] && buffer_row_q[0] == far_row)
                    | (buffer_valid_q[1] && buffer_row_q[1] == far_row)
                    | (read_valid_q && read_stream_q == 1'(st) && read_row_q == far_row)
                    | (!wrapped_q && {far_row, 2'd0} >= arrive_q);

    // A read fills buffer 0 unless that buffer still holds or awaits a wanted row.
    assign first_kept = (buffer_valid_q[0] && (buffer_row_q[0] == near_row || buffer_row_q[0] == far_row))
                      | (read_valid_q && read_stream_q == 1'(st) && !read_buffer_q);

    assign read_wanted[st] = ~near_held | ~far_held;
    assign read_urgent[st] = ~near_held;
    assign read_row[st] = near_held ? far_row : near_row;
    assign read_buffer[st] = first_kept;

    // Buffers follow every row write, so a row read before its lanes were written is never
    // stale.
    for (genvar b = 0; b < 2; b++) begin : gen_buffer
      always_ff @(posedge clk) begin
        if (rst) begin
          buffer_valid_q[b] <= 1'b0;
        end else if (read_valid_q && read_stream_q == 1'(st) && read_buffer_q == 1'(b)) begin
          buffer_valid_q[b] <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (read_valid_q && read_stream_q == 1'(st) && read_buffer_q == 1'(b)) begin
          buffer_row_q[b] <= read_row_q;
          buffer_data_q[b] <= (row_done && arrive_q[7:2] == read_row_q) ? row_data : ring_read_data;
        end else if (row_done && buffer_row_q[b] == arrive_q[7:2]) begin
          buffer_data_q[b] <= row_data;
        end
      end
    end
  end

  // Ring macro

  // A row write always wins, and a stream whose pointer row is missing goes before one that
  // reads ahead. Read data is used in the cycle after the read and kept from the next.
  assign read_grant[PICK] = ~row_done & read_wanted[PICK] & (read_urgent[PICK] | ~read_urgent[TAKE]);
  assign read_grant[TAKE] = ~row_done & read_wanted[TAKE] & ~read_grant[PICK];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= |read_grant;
    end
  end

  always_ff @(posedge clk) begin
    read_stream_q <= read_grant[TAKE];
    read_buffer_q <= read_grant[TAKE] ? read_buffer[TAKE] : read_buffer[PICK];
    read_row_q <= read_grant[TAKE] ? read_row[TAKE] : read_row[PICK];
  end

  assign ring_enable = row_done | (|read_grant);
  assign ring_write = row_done;
  assign ring_address = row_done ? arrive_q[7:2] : read_grant[TAKE] ? read_row[TAKE] : read_row[PICK];
  assign ring_write_data = row_data;

  // Returned queue head

  // The head holds the place at the pick pointer, or the arriving tag when nothing older is left.
  // It loads again whenever it is popped or missing.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
    end else if (returned_pop || !head_valid_q) begin
      head_valid_q <= (remaining == 9'd0) ? hit : (returned_pop ? second_ready[PICK] : first_ready[PICK]);
    end
  end

  always_ff @(posedge clk) begin
    if (returned_pop || !head_valid_q) begin
      head_tag_q <= (remaining == 9'd0) ? ret_tag_q : (returned_pop ? second_tag[PICK] : first_tag[PICK]);
    end
  end

  assign returned_valid = head_valid_q;
  assign returned_tag = head_tag_q;

  // Free list head

  // The head and the place after it are both held, so that a pair's second tag is known before
  // its first beat leaves. Only with every tag but one outstanding or more does either stand on
  // a place still to be written, and the arriving tag is then the one it holds.
  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid_q <= 1'b0;
      take_next_valid_q <= 1'b0;
    end else if (tag_take) begin
      take_valid_q <= take_next_valid_q | (hit && arrive_q == lookup_second[TAKE]);
      take_next_valid_q <= third_ready | (hit && arrive_q == lookup_third);
    end else begin
      take_valid_q <= take_valid_q | first_ready[TAKE] | (hit && arrive_q == take_q);
      take_next_valid_q <= take_next_valid_q | second_ready[TAKE] | (hit && arrive_q == lookup_second[TAKE]);
    end
  end

  always_ff @(posedge clk) begin
    if (tag_take) begin
      take_tag_q <= (hit && arrive_q == lookup_second[TAKE]) ? ret_tag_q : take_next_tag_q;
      take_next_tag_q <= (hit && arrive_q == lookup_third) ? ret_tag_q : third_tag;
    end else begin
      if (hit && arrive_q == take_q) begin
        take_tag_q <= ret_tag_q;
      end else if (!take_valid_q) begin
        take_tag_q <= first_tag[TAKE];
      end

      if (hit && arrive_q == lookup_second[TAKE]) begin
        take_next_tag_q <= ret_tag_q;
      end else if (!take_next_valid_q) begin
        take_next_tag_q <= second_tag[TAKE];
      end
    end
  end

  assign free_tag = take_tag_q;
  assign free_ready = take_valid_q;
  assign free_next_ready = take_next_valid_q;

endmodule
