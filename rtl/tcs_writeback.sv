// Write-back. In a cycle without a return beat the oldest returned tag reads its data and its
// descriptor, or takes the descriptor from the queue if it has not reached the SRAMs yet; the
// queue keeps both descriptors of a gradient pair in one entry. The next cycle places each
// thread's vec4 by component mask and return format into the write buffer, whose head is the
// register-file write port with one place behind it. Every beat that leaves the head, written or
// empty, frees its tag and counts its slot down a cycle later, in the order the tags were picked.
module tcs_writeback #(
  parameter int SLOTS = 32,
  parameter int DESC_DEPTH = 16,
  localparam int SLOT_W = $clog2(SLOTS),
  localparam int DESC_W = 25 + SLOT_W
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // returned queue and return-data SRAMs
  input  logic                  returned_valid,
  input  logic [7:0]            returned_tag,
  input  logic                  return_busy,
  output logic                  returned_pop,
  output logic                  wb_read,
  input  logic [1023:0]         ret_read_data,

  // descriptors of sent beats
  input  logic                  sent_valid,
  input  logic [7:0]            sent_tag,
  input  logic [DESC_W-1:0]     sent_desc,
  input  logic                  sent_pair,
  input  logic                  sent_second,
  output logic                  desc_pop,

  // descriptor SRAMs
  output logic                  desc_enable,
  output logic                  desc_write,
  output logic [7:0]            desc_address,
  output logic [DESC_W-1:0]     desc_write_data,
  input  logic [DESC_W-1:0]     desc_read_data,

  // slot table
  input  logic [SLOTS-1:0][5:0] slot_wave,

  // register-file write port
  input  logic                  rf_wr_ready,
  output logic                  rf_wr_valid,
  output logic [16:0]           rf_wr_addr,
  output logic [31:0]           rf_wr_mask,
  output logic [1023:0]         rf_wr_data,

  // finished beats
  output logic                  done_valid,
  output logic [SLOT_W-1:0]     done_slot
);

  localparam int QUEUE_W = $clog2(DESC_DEPTH);
  localparam int INFO_W = 1 + SLOT_W + 17;

  logic [DESC_DEPTH-1:0] queue_live_q;
  logic [DESC_DEPTH-1:0] second_live_q;
  logic                  second_wait_q;
  logic [7:0]            queue_tag [DESC_DEPTH];
  logic [7:0]            second_tag [DESC_DEPTH];
  logic [DESC_W-1:0]     queue_desc [DESC_DEPTH];
  logic [QUEUE_W-1:0]    queue_read_q;
  logic [QUEUE_W-1:0]    queue_write_q;
  logic [QUEUE_W:0]      queue_count_q;
  logic                  queue_present;
  logic                  queue_store;
  logic                  desc_read;
  logic                  head_taken;
  logic                  head_first;
  logic                  head_second;
  logic                  head_waiting;
  logic                  first_left;
  logic                  second_left;
  logic                  push_first;
  logic                  push_second;
  logic                  queue_pop;
  logic [DESC_DEPTH-1:0] match;
  logic [DESC_DEPTH-1:0] second_match;
  logic                  match_any;
  logic [DESC_W-1:0]     match_desc;

  logic                  room;
  logic                  go;

  logic                  read_valid_q;
  logic                  read_queued_q;
  logic [DESC_W-1:0]     read_desc_q;

  logic [DESC_W-1:0]     desc;
  logic [7:0]            threads;
  logic [31:0]           mask;
  logic [1:0]            format;
  logic [3:0]            component;
  logic [2:0]            group;
  logic [7:0]            dest;
  logic [5:0]            wave;
  logic [SLOT_W-1:0]     slot;
  logic                  empty;
  logic [3:0][1:0]       source;
  logic [1023:0]         placed;
  logic [INFO_W-1:0]     placed_info;

  logic                  head_valid_q;
  logic                  wr_valid_q;
  logic [INFO_W-1:0]     head_info_q;
  logic [31:0]           head_mask;
  logic [1023:0]         head_data;
  logic                  leaving;
  logic                  head_open;
  logic                  head_load;
  logic                  head_empty;
  logic                  head_clk;
  logic [7:0]            head_lane_clk;
  logic                  behind_valid_q;
  logic                  behind_load;
  logic                  behind_clk;
  logic [INFO_W-1:0]     behind_info_q;
  logic                  desc_pop_q;

  logic                  done_valid_q;
  logic [SLOT_W-1:0]     done_slot_q;

  // Pick

  // A pick needs a place for everything picked before it, counting the head as gone if it leaves
  // at this edge. rf_wr_ready thus reaches the SRAM enables, which its 765 ps inside the block
  // allow, and the write buffer needs only one place behind the head.
  assign room = (3'(read_valid_q) + 3'(head_valid_q) + 3'(behind_valid_q) - 3'(leaving)) <= 3'd1;
  assign go = returned_valid & ~return_busy & room;
  assign returned_pop = go;
  assign wb_read = go;

  // Descriptor queue

  // The gradient beat's descriptor is its first beat's with no thread active, so it joins the
  // first beat's entry with its own tag, and the entry leaves the head once both descriptors are
  // written or taken. A gradient stream then needs half the entries, which matters because the
  // queue writes only in cycles that write-back leaves.
  assign push_first = sent_valid & ~sent_second;
  assign push_second = sent_valid & sent_second;
  assign queue_present = queue_count_q != '0;
  assign head_first = queue_live_q[queue_read_q];
  assign head_second = second_live_q[queue_read_q] & ~head_first;

  // Only the newest entry can wait for its second tag, since the pick stays on the pair.
  assign head_waiting = second_wait_q & (queue_read_q == queue_write_q);

  // A pick whose descriptor is still queued takes it from the queue and leaves the SRAMs to
  // the queue's head in the same cycle.
  assign desc_read = go & ~match_any;
  assign head_taken = go & (head_first ? match[queue_read_q] : second_match[queue_read_q]);
  assign queue_store = queue_present & (head_first | head_second) & ~desc_read & ~head_taken;

  // what the head entry still holds after this cycle
  assign first_left = queue_live_q[queue_read_q] & ~(go & match[queue_read_q])
                    & ~(queue_store & head_first);
  assign second_left = second_live_q[queue_read_q] & ~(go & second_match[queue_read_q])
                     & ~(queue_store & head_second);
  assign queue_pop = queue_present & ~head_waiting & ~first_left & ~second_left;

  // Issue learns of a freed queue entry a cycle late, which keeps rf_wr_ready out of the issue
  // loop.
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_pop_q <= 1'b0;
    end else begin
      desc_pop_q <= queue_pop;
    end
  end

  assign desc_pop = desc_pop_q;

  always_comb begin
    match_desc = '0;
    for (int i = 0; i < DESC_DEPTH; i++) begin
      match[i] = queue_live_q[i] & (queue_tag[i] == returned_tag);
      second_match[i] = second_live_q[i] & (second_tag[i] == returned_tag);
      match_desc[DESC_W-1:8] = match_desc[DESC_W-1:8]
                             | (queue_desc[i][DESC_W-1:8] & {(DESC_W - 8){match[i] | second_match[i]}});
      match_desc[7:0] = match_desc[7:0] | (queue_desc[i][7:0] & {8{match[i]}});
    end
  end

  assign match_any = |{match, second_match};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_live_q <= '0;
      second_live_q <= '0;
      second_wait_q <= 1'b0;
      queue_read_q <= '0;
      queue_write_q <= '0;
      queue_count_q <= '0;
    end else begin
      for (int i = 0; i < DESC_DEPTH; i++) begin
        if (push_first && queue_write_q == QUEUE_W'(i)) begin
          queue_live_q[i] <= 1'b1;
        end else if ((queue_store && head_first && queue_read_q == QUEUE_W'(i))
                     || (go && match[i])) begin
          queue_live_q[i] <= 1'b0;
        end

        if (push_second && queue_write_q == QUEUE_W'(i)) begin
          second_live_q[i] <= 1'b1;
        end else if ((queue_store && head_second && queue_read_q == QUEUE_W'(i))
                     || (go && second_match[i])) begin
          second_live_q[i] <= 1'b0;
        end
      end

      // The write pointer stays on a pair's entry until the pair's second tag has joined it.
      if (push_second || (push_first && !sent_pair)) begin
        queue_write_q <= queue_write_q + 1'b1;
      end

      if (push_first) begin
        second_wait_q <= sent_pair;
      end else if (push_second) begin
        second_wait_q <= 1'b0;
      end

      if (queue_pop) begin
        queue_read_q <= queue_read_q + 1'b1;
      end

      queue_count_q <= queue_count_q + (QUEUE_W + 1)'(push_first) - (QUEUE_W + 1)'(queue_pop);
    end
  end

  for (genvar i = 0; i < DESC_DEPTH; i++) begin : gen_entry
    logic              entry_clk;
    logic              second_clk;
    logic [7:0]        tag_q;
    logic [7:0]        second_tag_q;
    logic [DESC_W-1:0] desc_q;

    tcs_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push_first & (queue_write_q == QUEUE_W'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag_q <= sent_tag;
      desc_q <= sent_desc;
    end

    tcs_clock_gate u_second_gate (
      .clk       (clk),
      .enable    (push_second & (queue_write_q == QUEUE_W'(i))),
      .scan_en   (scan_en),
      .gated_clk (second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_tag_q <= sent_tag;
    end

    assign queue_tag[i] = tag_q;
    assign second_tag[i] = second_tag_q;
    assign queue_desc[i] = desc_q;
  end

  // Descriptor SRAMs; write-back reads first, and the queue writes in the other cycles

  assign desc_enable = desc_read | queue_store;
  assign desc_write = queue_store;
  assign desc_address = desc_read ? returned_tag
                      : head_first ? queue_tag[queue_read_q] : second_tag[queue_read_q];
  assign desc_write_data = {queue_desc[queue_read_q][DESC_W-1:8],
                            queue_desc[queue_read_q][7:0] & {8{head_first}}};

  // Read stage

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= go;
    end
  end

  always_ff @(posedge clk) begin
    read_queued_q <= match_any;
    read_desc_q <= match_desc;
  end

  assign desc = read_queued_q ? read_desc_q : desc_read_data;
  assign threads = desc[7:0];
  assign format = desc[9:8];
  assign component = desc[13:10];
  assign group = desc[16:14];
  assign dest = desc[24:17];
  assign slot = desc[25 +: SLOT_W];

  // The slot stays busy until its last beat is counted here, so it still holds the wavefront.
  assign wave = slot_wave[slot];
  assign empty = ~|threads | ~|component;

  for (genvar t = 0; t < 8; t++) begin : gen_mask
    assign mask[4 * t +: 4] = component & {4{threads[t]}};
  end

  // Component crossbar

  always_comb begin
    case (format)
      2'd0: begin
        source[0] = 2'd0;
        source[1] = {1'b0, component[0]};
        source[2] = {1'b0, component[0]} + {1'b0, component[1]};
        source[3] = {1'b0, component[0]} + {1'b0, component[1]} + {1'b0, component[2]};
      end
      2'd1: begin
        source[0] = 2'd0;
        source[1] = 2'd1;
        source[2] = 2'd2;
        source[3] = 2'd3;
      end
      2'd2: begin
        source = '0;
      end
      default: begin
        source = '1;
      end
    endcase
  end

  for (genvar t = 0; t < 8; t++) begin : gen_thread
    for (genvar c = 0; c < 4; c++) begin : gen_component
      assign placed[128 * t + 32 * c +: 32] = ret_read_data[128 * t + 32 * source[c] +: 32];
    end
  end

  assign placed_info = {empty, slot, wave, dest, group};

  // Write buffer

  // The head is the port register and one place waits behind it. A beat leaves the head at the
  // edge at which rf_wr_ready is high, so the ready input opens the head's clock gates and the
  // pick's room in the same cycle.
  assign head_empty = head_info_q[INFO_W-1];
  assign leaving = head_valid_q & (head_empty | rf_wr_ready);
  assign head_open = ~head_valid_q | leaving;
  assign head_load = head_open & (behind_valid_q | read_valid_q);
  assign behind_load = read_valid_q & ~(head_open & ~behind_valid_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      wr_valid_q <= 1'b0;
      behind_valid_q <= 1'b0;
    end else begin
      if (head_open) begin
        head_valid_q <= behind_valid_q | read_valid_q;
        wr_valid_q <= behind_valid_q ? ~behind_info_q[INFO_W-1] : (read_valid_q & ~empty);
      end

      behind_valid_q <= behind_load | (behind_valid_q & ~head_open);
    end
  end

  tcs_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_info_q <= behind_valid_q ? behind_info_q : placed_info;
  end

  tcs_clock_gate u_behind_gate (
    .clk       (clk),
    .enable    (behind_load),
    .scan_en   (scan_en),
    .gated_clk (behind_clk)
  );

  always_ff @(posedge behind_clk) begin
    behind_info_q <= placed_info;
  end

  for (genvar t = 0; t < 8; t++) begin : gen_lane
    logic         behind_lane_clk;
    logic [3:0]   behind_mask_q;
    logic [127:0] behind_data_q;
    logic [3:0]   head_mask_q;
    logic [127:0] head_data_q;

    tcs_clock_gate u_behind_lane_gate (
      .clk       (clk),
      .enable    (behind_load),
      .scan_en   (scan_en),
      .gated_clk (behind_lane_clk)
    );

    always_ff @(posedge behind_lane_clk) begin
      behind_mask_q <= mask[4 * t +: 4];
      behind_data_q <= placed[128 * t +: 128];
    end

    tcs_clock_gate u_head_lane_gate (
      .clk       (clk),
      .enable    (head_load),
      .scan_en   (scan_en),
      .gated_clk (head_lane_clk[t])
    );

    always_ff @(posedge head_lane_clk[t]) begin
      head_mask_q <= behind_valid_q ? behind_mask_q : mask[4 * t +: 4];
      head_data_q <= behind_valid_q ? behind_data_q : placed[128 * t +: 128];
    end

    assign head_mask[4 * t +: 4] = head_mask_q;
    assign head_data[128 * t +: 128] = head_data_q;
  end

  assign rf_wr_valid = wr_valid_q;
  assign rf_wr_addr = head_info_q[16:0];
  assign rf_wr_mask = head_mask;
  assign rf_wr_data = head_data;

  // Finished beats

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid_q <= 1'b0;
    end else begin
      done_valid_q <= leaving;
    end
  end

  always_ff @(posedge clk) begin
    done_slot_q <= head_info_q[INFO_W-2 -: SLOT_W];
  end

  assign done_valid = done_valid_q;
  assign done_slot = done_slot_q;

endmodule
