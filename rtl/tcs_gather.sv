// Gather. Each cycle one slot whose next beat has no gather rows yet is picked round-robin, and
// the pick is held until one row, or two for a gradient pair, is free; the slot reserves them
// and queues one or two register-file reads. The register file answers in request order, which
// is the order in which rows left the free list, so the list itself tells each answer its row.
// Each answer is registered at the pin and waits in one of two places until its row is written,
// and writes give way to issue's reads unless both places are full.
module tcs_gather #(
  parameter int SLOTS = 32,
  localparam int SLOT_W = $clog2(SLOTS)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   port_block,

  // register-file read port
  output logic                   rf_rd_req_valid,
  input  logic                   rf_rd_req_ready,
  output logic [16:0]            rf_rd_req_addr,
  input  logic                   rf_rd_valid,
  input  logic [1023:0]          rf_rd_data,

  // slot table
  input  logic [SLOTS-1:0]       gather_wanted,
  input  logic [SLOTS-1:0]       slot_gradient,
  input  logic [SLOTS-1:0][5:0]  slot_wave,
  input  logic [SLOTS-1:0][15:0] slot_registers,
  input  logic [SLOTS-1:0][2:0]  slot_group,
  output logic [SLOTS-1:0]       gather_pick,
  output logic                   rows_valid,
  output logic [SLOT_W-1:0]      rows_slot,
  output logic [5:0]             rows_first,
  output logic [5:0]             rows_second,
  output logic                   rows_pair,
  output logic                   answer_valid,
  output logic [5:0]             answer_row,

  // issue
  output logic                   gather_beat_ok,
  output logic                   gather_pair_ok,
  input  logic                   gather_read,
  input  logic [5:0]             gather_read_row,
  input  logic                   row_free_valid,
  input  logic [5:0]             row_free_row,

  // gather SRAMs
  output logic                   sram_enable,
  output logic                   sram_write,
  output logic [5:0]             sram_address,
  output logic [1023:0]          sram_write_data
);

  localparam int ROWS = 64;
  localparam int REQUEST_DEPTH = 4;

  logic [5:0]        row_store [ROWS];
  logic [5:0]        row_read_q;
  logic [5:0]        row_write_q;
  logic [6:0]        row_avail_q;

  logic [SLOTS-1:0]  candidate;
  logic [SLOTS-1:0]  grant;
  logic              picked;
  logic              fits;
  logic              go;
  logic              pick_pair;
  logic [SLOTS-1:0]  allowed_q;
  logic [SLOTS-1:0]  fit;
  logic [SLOT_W-1:0] pick_slot;
  logic [SLOTS-1:0][SLOT_W:0] pick_value;
  logic [6:0]        row_avail_next;
  logic [2:0]        request_room_next;
  logic              fits_one_q;
  logic              fits_two_q;

  logic              stage_valid_q;
  logic [SLOT_W-1:0] stage_slot_q;
  logic              stage_pair_q;
  logic [5:0]        wave;
  logic [15:0]       registers;
  logic [2:0]        group;

  logic [16:0]       request_store_q [REQUEST_DEPTH];
  logic [1:0]        request_read_q;
  logic [1:0]        request_write_q;
  logic [2:0]        request_count_q;
  logic [2:0]        request_room_q;
  logic              port_load;
  logic              request_pop;
  logic              port_valid_q;
  logic [16:0]       port_addr_q;

  logic [5:0]        order_read_q;
  logic [6:0]        order_count_q;

  logic              rf_rd_valid_q;
  logic [3:0]        pin_clk;
  logic [1023:0]     pin_data;
  logic              waiting_read_q;
  logic              waiting_write_q;
  logic [1:0]        waiting_count_q;
  logic              waiting_any;
  logic              forced;
  logic              write;
  logic [1:0][5:0]   waiting_row;
  logic [1:0][1023:0] waiting_data;
  logic              answer_valid_q;
  logic [5:0]        answer_row_q;

  // Pick

  // Room for the next pick is registered: two request places, and one or two rows.
  always_ff @(posedge clk) begin
    if (rst) begin
      fits_one_q <= 1'b0;
      fits_two_q <= 1'b0;
    end else begin
      fits_one_q <= (request_room_next >= 3'd2) & (row_avail_next != 7'd0);
      fits_two_q <= (request_room_next >= 3'd2) & (row_avail_next >= 7'd2);
    end
  end

  // A slot picked while its rows do not fit keeps the pick, so that single free rows are not
  // taken one by one by plain beats while a pair waits for two. allowed_q holds that slot, or
  // every slot when none waits.
  for (genvar s = 0; s < SLOTS; s++) begin : gen_candidate
    assign candidate[s] = gather_wanted[s] & allowed_q[s];
    assign fit[s] = slot_gradient[s] ? fits_two_q : fits_one_q;
    assign pick_value[s] = {slot_gradient[s], SLOT_W'(s)};
  end

  tcs_rr_arbiter #(
    .WIDTH   (SLOTS),
    .VALUE_W (SLOT_W + 1)
  ) u_arbiter (
    .clk         (clk),
    .rst         (rst),
    .request     (candidate),
    .value       (pick_value),
    .flag        (fit),
    .advance     (go),
    .grant       (grant),
    .any         (picked),
    .chosen      ({pick_pair, pick_slot}),
    .chosen_flag (fits)
  );

  assign go = fits;
  assign gather_pick = grant & {SLOTS{go}};

  for (genvar s = 0; s < SLOTS; s++) begin : gen_allowed
    always_ff @(posedge clk) begin
      if (rst) begin
        allowed_q[s] <= 1'b1;
      end else if (picked) begin
        allowed_q[s] <= grant[s] | go;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= go;
    end
  end

  always_ff @(posedge clk) begin
    stage_slot_q <= pick_slot;
    stage_pair_q <= pick_pair;
  end

  // Free rows

  for (genvar r = 0; r < ROWS; r++) begin : gen_free_row
    logic       place_clk;
    logic [5:0] row_q;

    tcs_clock_gate u_place_gate (
      .clk       (clk),
      .enable    (rst | (row_free_valid & (row_write_q == 6'(r)))),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    always_ff @(posedge place_clk) begin
      row_q <= rst ? 6'(r) : row_free_row;
    end

    assign row_store[r] = row_q;
  end

  // Rows are counted off at the pick and taken from the list in the next cycle.
  always_comb begin
    row_avail_next = row_avail_q + 7'(row_free_valid);
    if (go) begin
      row_avail_next = row_avail_next - (pick_pair ? 7'd2 : 7'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_read_q <= 6'd0;
      row_write_q <= 6'd0;
      row_avail_q <= 7'(ROWS);
    end else begin
      if (stage_valid_q) begin
        row_read_q <= row_read_q + (stage_pair_q ? 6'd2 : 6'd1);
      end

      if (row_free_valid) begin
        row_write_q <= row_write_q + 6'd1;
      end

      row_avail_q <= row_avail_next;
    end
  end

  // Requests for the picked slot

  assign wave = slot_wave[stage_slot_q];
  assign registers = slot_registers[stage_slot_q];
  assign group = slot_group[stage_slot_q];

  assign rows_valid = stage_valid_q;
  assign rows_slot = stage_slot_q;
  assign rows_first = row_store[row_read_q];
  assign rows_second = row_store[row_read_q + 6'd1];
  assign rows_pair = stage_pair_q;

  always_ff @(posedge clk) begin
    if (stage_valid_q) begin
      request_store_q[request_write_q] <= {wave, registers[15:8], group};
      if (stage_pair_q) begin
        request_store_q[request_write_q + 2'd1] <= {wave, registers[7:0], group};
      end
    end
  end

  // Request port register

  // rf_rd_req_ready acts on the port register in the cycle in which it arrives.
  assign port_load = ~port_valid_q | rf_rd_req_ready;
  assign request_pop = port_load & (request_count_q != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid_q <= 1'b0;
    end else if (port_load) begin
      port_valid_q <= request_count_q != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_addr_q <= request_store_q[request_read_q];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_read_q <= 2'd0;
      request_write_q <= 2'd0;
      request_count_q <= 3'd0;
      request_room_q <= 3'(REQUEST_DEPTH);
    end else begin
      if (request_pop) begin
        request_read_q <= request_read_q + 2'd1;
      end

      if (stage_valid_q) begin
        request_write_q <= request_write_q + (stage_pair_q ? 2'd2 : 2'd1);
      end

      request_count_q <= request_count_q + (stage_valid_q ? (stage_pair_q ? 3'd2 : 3'd1) : 3'd0) - 3'(request_pop);
      request_room_q <= request_room_next;
    end
  end

  always_comb begin
    request_room_next = request_room_q + 3'(request_pop);
    if (go) begin
      request_room_next = request_room_next - (pick_pair ? 3'd2 : 3'd1);
    end
  end

  assign rf_rd_req_valid = port_valid_q;
  assign rf_rd_req_addr = port_addr_q;

  // Answers

  // Rows are freed only after their answer has been written, so the free list writes its places
  // behind the oldest unanswered row and never over it.
  always_ff @(posedge clk) begin
    if (rst) begin
      order_read_q <= 6'd0;
      order_count_q <= 7'd0;
    end else begin
      if (rf_rd_valid_q) begin
        order_read_q <= order_read_q + 6'd1;
      end

      order_count_q <= order_count_q + (stage_valid_q ? (stage_pair_q ? 7'd2 : 7'd1) : 7'd0) - 7'(rf_rd_valid_q);
    end
  end

  always_ff @(posedge clk) begin
    rf_rd_valid_q <= rf_rd_valid & ~port_block;
  end

  // Two answers can wait for their rows. A write is put off while issue reads, and is only
  // forced when both places are full and the pin register holds another answer.
  assign waiting_any = waiting_count_q != 2'd0;
  assign forced = (waiting_count_q == 2'd2) & rf_rd_valid_q;
  assign write = waiting_any & (forced | ~gather_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_read_q <= 1'b0;
      waiting_write_q <= 1'b0;
      waiting_count_q <= 2'd0;
      answer_valid_q <= 1'b0;
    end else begin
      if (write) begin
        waiting_read_q <= ~waiting_read_q;
      end

      if (rf_rd_valid_q) begin
        waiting_write_q <= ~waiting_write_q;
      end

      waiting_count_q <= waiting_count_q + 2'(rf_rd_valid_q) - 2'(write);
      answer_valid_q <= write;
    end
  end

  // The slots learn of the written row a cycle after the write, which keeps the grant off this
  // path.
  always_ff @(posedge clk) begin
    answer_row_q <= waiting_row[waiting_read_q];
  end

  // The pin register only runs while answers are owed.
  for (genvar k = 0; k < 4; k++) begin : gen_slice
    logic [255:0] pin_q;

    tcs_clock_gate u_pin_gate (
      .clk       (clk),
      .enable    (order_count_q != 7'd0),
      .scan_en   (scan_en),
      .gated_clk (pin_clk[k])
    );

    always_ff @(posedge pin_clk[k]) begin
      pin_q <= rf_rd_data[256 * k +: 256];
    end

    assign pin_data[256 * k +: 256] = pin_q;
  end

  for (genvar e = 0; e < 2; e++) begin : gen_waiting
    logic              load;
    logic [3:0]        data_clk;
    logic [5:0]        row_q;
    logic [1023:0]     data;

    assign load = rf_rd_valid_q & (waiting_write_q == 1'(e));

    always_ff @(posedge clk) begin
      if (load) begin
        row_q <= row_store[order_read_q];
      end
    end

    for (genvar k = 0; k < 4; k++) begin : gen_slice
      logic [255:0] data_q;

      tcs_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (data_clk[k])
      );

      always_ff @(posedge data_clk[k]) begin
        data_q <= pin_data[256 * k +: 256];
      end

      assign data[256 * k +: 256] = data_q;
    end

    assign waiting_row[e] = row_q;
    assign waiting_data[e] = data;
  end

  // Gather SRAMs; issue reads only in cycles without a forced write

  assign sram_enable = write | gather_read;
  assign sram_write = write;
  assign sram_address = gather_read ? gather_read_row : waiting_row[waiting_read_q];
  assign sram_write_data = waiting_data[waiting_read_q];

  assign answer_valid = answer_valid_q;
  assign answer_row = answer_row_q;

  // A single beat may read unless a write is forced now. A pair also needs the next cycle, so
  // both answers that may arrive by then must find a place.
  assign gather_beat_ok = ~forced;
  assign gather_pair_ok = (waiting_count_q == 2'd0) | ((waiting_count_q == 2'd1) & ~rf_rd_valid_q);

endmodule
