// Issue loop. Each cycle one ready slot is picked round-robin and, given a texture credit, a free
// return slot, descriptor-queue room and a gather-SRAM cycle, it takes a tag and reads its gather
// row, its fetch word and its clause's execution mask in the same cycle. The next cycle builds
// the header and descriptor, and the beat leaves through the request register. A picked slot
// keeps the pick until its beat is sent, and a gradient pair keeps it for both of its beats; the
// second beat reads only its gather row and takes its header from the first beat's.
module tcs_issue #(
  parameter int SLOTS = 32,
  parameter int DESC_DEPTH = 16,
  localparam int SLOT_W = $clog2(SLOTS),
  localparam int DESC_W = 25 + SLOT_W
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  port_block,

  // texture request port
  input  logic                  tex_credit,
  output logic                  tex_req_valid,
  output logic [1087:0]         tex_req_data,

  // configuration
  input  logic                  issue_enable,
  input  logic [6:0]            credit_limit,
  input  logic                  credit_load,
  input  logic [6:0]            credit_load_value,
  output logic [6:0]            credit_level,
  output logic [8:0]            free_tags,
  output logic                  credit_overflow,

  // slot table
  input  logic [SLOTS-1:0]      issue_ready,
  input  logic [SLOTS-1:0]      slot_gradient,
  input  logic [SLOTS-1:0]      slot_second,
  input  logic [SLOTS-1:0][5:0] issue_row,
  input  logic [SLOTS-1:0][2:0] slot_group,
  input  logic [SLOTS-1:0][5:0] slot_wave,
  input  logic [SLOTS-1:0][2:0] slot_word,
  output logic [SLOTS-1:0]      issue_grant,

  // fetch-word SRAMs
  output logic                  fetch_issue,
  output logic [1:0][7:0]       fetch_issue_address,
  input  logic [1:0][63:0]      fetch_data,

  // gather buffer
  input  logic                  gather_beat_ok,
  input  logic                  gather_pair_ok,
  output logic                  gather_read,
  output logic [5:0]            gather_read_row,
  input  logic [1023:0]         gather_data,
  output logic                  row_free_valid,
  output logic [5:0]            row_free_row,

  // sent beats
  output logic                  sent_valid,
  output logic [7:0]            sent_tag,
  output logic [DESC_W-1:0]     sent_desc,
  output logic                  sent_pair,
  output logic                  sent_second,
  input  logic                  desc_pop,

  // return-slot tags
  output logic                  tag_take,
  input  logic [7:0]            free_tag,
  input  logic                  free_ready,
  input  logic                  free_next_ready,
  input  logic                  tag_free_valid
);

  localparam int ROOM_W = $clog2(DESC_DEPTH) + 1;
  localparam int PICK_W = 13 + SLOT_W;

  logic              credit_in_q;
  logic [6:0]        credit_q;
  logic              credit_some_q;
  logic              credit_full;
  logic              credit_add;

  logic [8:0]        tag_count_q;
  logic              tag_some_q;

  logic [ROOM_W-1:0] desc_room_q;
  logic              desc_joined;
  logic              beat_fits;
  logic              pair_fits;

  logic [SLOTS-1:0]  pair_first;
  logic [SLOTS-1:0]  candidate;
  logic [SLOTS-1:0]  grant;
  logic [SLOTS-1:0]  allowed_q;
  logic              picked;
  logic              pick_pair;
  logic              pair_open_q;
  logic              pair_open_count_q;
  logic              held_pair_q;
  logic              desc_one_q;
  logic              desc_two_q;
  logic [SLOTS-1:0][PICK_W-1:0] pick_value;
  logic [PICK_W-1:0] picked_value;
  logic [SLOTS-1:0]  sendable;
  logic              picked_sendable;
  logic              beat_ok;
  // B0a gates this net, so it keeps its name for the change to find.
  (* keep *) logic   pair_ok;
  logic              go;
  logic              send;
  logic [6:0]        credit_kept;
  logic [6:0]        credit_taken;
  logic [8:0]        tag_count_kept;
  logic [8:0]        tag_count_taken;
  logic [ROOM_W-1:0] desc_room_kept;
  logic [ROOM_W-1:0] desc_room_taken;

  logic [SLOT_W-1:0] pick_slot;
  logic [5:0]        pick_row;
  logic              pick_bank;
  logic [SLOTS-1:0][1:0][7:0] bank_address;
  logic [2:0]        pick_group;
  logic              pick_gradient;
  logic              pick_second;

  logic              sent_valid_q;
  logic [SLOT_W-1:0] sent_slot_q;
  logic [7:0]        sent_tag_q;
  logic [5:0]        sent_row_q;
  logic              sent_bank_q;
  logic [2:0]        sent_group_q;
  logic              sent_pair_q;
  logic              sent_second_q;

  /* verilator lint_off UNUSEDSIGNAL */
  // the gradient flag and the registers come from the slot table
  logic [63:0]       word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]       exec;
  logic [46:0]       sample;
  logic [5:0]        wave;
  logic [7:0]        thread_mask;
  logic [3:0]        component;
  logic [63:0]       header;
  logic [63:0]       first_header;
  logic [63:0]       second_header;

  logic              request_valid_q;
  logic [63:0]       request_header_q;
  logic [1023:0]     request_data;
  logic              header_clk;
  logic [3:0]        data_clk;

  // Credits

  always_ff @(posedge clk) begin
    credit_in_q <= tex_credit & ~port_block;
  end

  // A credit beyond the configured count is dropped and reported, judged on the count before
  // this cycle's beat takes one.
  assign credit_full = credit_q == credit_limit;
  assign credit_overflow = credit_in_q & credit_full;
  assign credit_add = credit_in_q & ~credit_full;

  // Every counter's next value is ready for both outcomes before the pick, reset and load
  // included, so that the send condition only selects.
  assign credit_kept = rst ? 7'd32 : credit_load ? credit_load_value : credit_q + 7'(credit_add);
  assign credit_taken = rst ? 7'd32 : credit_load ? credit_load_value - 7'd1 : credit_q + 7'(credit_add) - 7'd1;

  always_ff @(posedge clk) begin
    credit_q <= send ? credit_taken : credit_kept;
    credit_some_q <= send ? (credit_taken != 7'd0) : (credit_kept != 7'd0);
  end

  // Free return slots

  assign tag_count_kept = rst ? 9'd256 : tag_count_q + 9'(tag_free_valid);
  assign tag_count_taken = rst ? 9'd256 : tag_count_q + 9'(tag_free_valid) - 9'd1;

  always_ff @(posedge clk) begin
    tag_count_q <= send ? tag_count_taken : tag_count_kept;
    tag_some_q <= send ? (tag_count_taken != 9'd0) : (tag_count_kept != 9'd0);
  end

  assign tag_take = go;

  // Descriptor-queue room

  // Every beat takes a place. The gradient beat's descriptor joins the entry of the pair's first
  // beat, so its place comes back at the edge that pushes it.
  assign desc_joined = sent_valid_q & sent_second_q;
  assign desc_room_kept = rst ? ROOM_W'(DESC_DEPTH) : desc_room_q + ROOM_W'(desc_pop) + ROOM_W'(desc_joined);
  assign desc_room_taken = rst ? ROOM_W'(DESC_DEPTH)
                         : desc_room_q + ROOM_W'(desc_pop) + ROOM_W'(desc_joined) - 1'b1;

  always_ff @(posedge clk) begin
    desc_room_q <= send ? desc_room_taken : desc_room_kept;
    desc_one_q <= send ? (desc_room_taken != '0) : (desc_room_kept != '0);
    desc_two_q <= send ? (desc_room_taken >= ROOM_W'(2)) : (desc_room_kept >= ROOM_W'(2));
  end

  // Pick

  assign pair_first = slot_gradient & ~slot_second;

  // Each slot's fetch-word SRAM addresses are ready before the pick. The word sits at
  // {slot, word[2:1]} in the bank of its parity, and the execution mask at 255 - slot in the
  // other bank.
  for (genvar s = 0; s < SLOTS; s++) begin : gen_candidate
    logic [7:0] word_row;
    logic [7:0] mask_row;

    assign word_row = 8'({SLOT_W'(s), slot_word[s][2:1]});
    assign mask_row = ~8'(s);
    assign bank_address[s][0] = slot_word[s][0] ? mask_row : word_row;
    assign bank_address[s][1] = slot_word[s][0] ? word_row : mask_row;

    assign pick_value[s] = {pair_first[s], issue_row[s], slot_word[s][0], slot_group[s], slot_gradient[s],
                            slot_second[s], SLOT_W'(s)};
  end

  // allowed_q holds the one slot that keeps the pick, which is also the slot whose pair is half
  // sent, or every slot when none does. Between the beats of a pair no other slot may go.
  assign candidate = issue_ready & allowed_q;

  // Checks on a slot's next beat, settled before the pick. A pair's first beat also needs the
  // gather SRAMs in the next cycle, room for both descriptors and the tag ring's next place at
  // hand, so that its second beat can follow at once. Both sides need a credit and a return
  // slot. B0a asks two of each on the pair side, that is credit_q >= 2 and tag_count_q >= 2 in
  // pair_ok.
  assign beat_fits = desc_one_q & gather_beat_ok & free_ready;
  assign pair_fits = desc_two_q & gather_pair_ok & free_ready & free_next_ready;
  assign beat_ok = beat_fits & credit_some_q & tag_some_q;
  assign pair_ok = pair_fits & credit_some_q & tag_some_q;

  for (genvar s = 0; s < SLOTS; s++) begin : gen_sendable
    assign sendable[s] = pair_first[s] ? pair_ok : beat_ok;
  end

  tcs_rr_arbiter #(
    .WIDTH   (SLOTS),
    .VALUE_W (PICK_W)
  ) u_arbiter (
    .clk         (clk),
    .rst         (rst),
    .request     (candidate),
    .value       (pick_value),
    .flag        (sendable),
    .advance     (go),
    .grant       (grant),
    .any         (picked),
    .chosen      (picked_value),
    .chosen_flag (picked_sendable)
  );

  assign {pick_pair, pick_row, pick_bank, pick_group, pick_gradient, pick_second, pick_slot} = picked_value;

  // The enable is looked at only between pairs. A pair whose first beat has left sends its
  // second beat even if issue was disabled in between, since the pair may wait only for a
  // credit or a return slot.
  assign go = picked_sendable & (issue_enable | pair_open_q);

  // The counters get a send condition of their own from a copy of pair_open_q, so that they do
  // not wait behind the buffers of go, which fans out to every slot.
  assign send = picked_sendable & (issue_enable | pair_open_count_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_open_q <= 1'b0;
      pair_open_count_q <= 1'b0;
    end else if (go) begin
      pair_open_q <= pick_pair;
      pair_open_count_q <= pick_pair;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : gen_allowed
    always_ff @(posedge clk) begin
      if (rst) begin
        allowed_q[s] <= 1'b1;
      end else if (picked) begin
        allowed_q[s] <= grant[s] | (go & ~pick_pair);
      end
    end
  end

  assign issue_grant = grant & {SLOTS{go}};
  assign gather_read = go;
  assign gather_read_row = pick_row;

  // The fetch-word SRAMs are read whenever the picked beat may leave, judged without the picked
  // slot's own check so that go stays off their enables. A held pick is known to be a pair or
  // not, which leaves the SRAMs to intake and the word loads while a pair waits for its gather
  // cycles. The second beat of a pair never reads them, so that word loads get every other cycle
  // of a run of pairs.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_pair_q <= 1'b0;
    end else begin
      held_pair_q <= picked & ~go & pick_pair;
    end
  end

  assign fetch_issue = picked & issue_enable & ~pair_open_q & (held_pair_q ? pair_ok : beat_ok);

  // The addresses are selected by the one-hot grant, apart from the arbiter's value tree, which
  // then carries only what the gather SRAM row and the sent stage need.
  always_comb begin
    fetch_issue_address = '0;
    for (int s = 0; s < SLOTS; s++) begin
      fetch_issue_address = fetch_issue_address | (bank_address[s] & {16{grant[s]}});
    end
  end

  // Header and descriptor

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_valid_q <= 1'b0;
    end else begin
      sent_valid_q <= go;
    end
  end

  always_ff @(posedge clk) begin
    sent_slot_q <= pick_slot;
    sent_tag_q <= free_tag;
    sent_row_q <= pick_row;
    sent_bank_q <= pick_bank;
    sent_group_q <= pick_group;
    sent_pair_q <= pick_gradient;
    sent_second_q <= pick_second;
  end

  // The word comes from the bank of its parity and the execution mask from the other.
  assign word = sent_bank_q ? fetch_data[1] : fetch_data[0];
  assign exec = sent_bank_q ? fetch_data[0] : fetch_data[1];
  assign sample = {word[62:45], word[28:0]};
  assign wave = slot_wave[sent_slot_q];
  assign thread_mask = exec[8 * sent_group_q +: 8];
  assign component = sample[20:17];

  assign first_header = {
    component,
    sent_group_q,
    wave,
    1'b0,
    sent_pair_q,
    thread_mask,
    sample[14:0],
    sample[33:29],
    sample[41:34],
    sample[46:42],
    sent_tag_q
  };

  // The second beat differs from the first only in its tag and its second-beat flag, and the
  // request register still holds the first beat's header when it is built.
  assign second_header = {request_header_q[63:51], 1'b1, request_header_q[49:8], sent_tag_q};
  assign header = sent_second_q ? second_header : first_header;

  // Write-back takes the second beat's descriptor from the first's, with no thread active.
  assign sent_desc = {
    sent_slot_q,
    sample[28:21],
    sent_group_q,
    component,
    sample[16:15],
    thread_mask
  };

  assign sent_valid = sent_valid_q;
  assign sent_tag = sent_tag_q;
  assign sent_pair = sent_pair_q;
  assign sent_second = sent_second_q;
  assign row_free_valid = sent_valid_q;
  assign row_free_row = sent_row_q;

  // Request register

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= sent_valid_q;
    end
  end

  tcs_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (sent_valid_q),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    request_header_q <= header;
  end

  for (genvar k = 0; k < 4; k++) begin : gen_data
    logic [255:0] slice_q;

    tcs_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (sent_valid_q),
      .scan_en   (scan_en),
      .gated_clk (data_clk[k])
    );

    always_ff @(posedge data_clk[k]) begin
      slice_q <= gather_data[256 * k +: 256];
    end

    assign request_data[256 * k +: 256] = slice_q;
  end

  assign tex_req_valid = request_valid_q;
  assign tex_req_data = {request_header_q, request_data};

  assign credit_level = credit_q;
  assign free_tags = tag_count_q;

endmodule
