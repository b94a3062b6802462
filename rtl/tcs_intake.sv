// Sequencer intake. Beats are registered at the pin and decoded one a cycle, from the two-entry
// skid buffer while it holds any, else straight from the pin register. seq_in_ready falls early
// enough that every beat still in flight fits the buffer, and a header is let in only while a
// wavefront slot is free for it. Fetch words, and each clause's execution mask, go to the
// fetch-word SRAMs in the cycles that issue and the slot table's word loads leave free.
module tcs_intake #(
  parameter int SLOTS = 32,
  localparam int SLOT_W = $clog2(SLOTS)
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              port_block,

  // sequencer port; the beat leaves out bits 132:128, which hold no field
  input  logic              seq_in_valid,
  output logic              seq_in_ready,
  input  logic [154:0]      seq_in_beat,

  // slot table
  input  logic [SLOT_W-1:0] free_slot,
  input  logic              free_any,
  input  logic [5:0]        busy_count,
  output logic              header_valid,
  output logic [5:0]        header_wave,
  output logic [15:0]       header_token,
  output logic [2:0]        header_last_word,
  output logic              words_valid,
  output logic [SLOT_W-1:0] words_slot,
  output logic [5:0]        words_beats,
  output logic              words_last,
  output logic              words_first,
  output logic [16:0]       words_gather,

  // configuration packets
  output logic              config_valid,
  output logic              config_write,
  output logic [7:0]        config_address,
  output logic [31:0]       config_data,

  // fetch-word SRAMs
  input  logic              fetch_issue,
  input  logic [1:0][7:0]   fetch_issue_address,
  input  logic              fetch_read,
  input  logic              fetch_bank,
  input  logic [7:0]        fetch_read_address,
  output logic              fetch_granted,
  output logic [1:0]        fetch_enable,
  output logic              fetch_write,
  output logic [1:0][7:0]   fetch_address,
  output logic [1:0][63:0]  fetch_write_data
);

  logic         pin_valid_q;
  logic [154:0] pin_beat_q;
  logic         ready_q;
  logic         ready_seen_q;
  logic         taken;

  logic [154:0] entry0_q;
  logic [154:0] entry1_q;
  logic [1:0]   count_q;
  logic [1:0]   count_next;
  logic         buffered;
  logic         push;
  logic         pop;
  logic         shift;
  logic         entry0_load;
  logic         entry1_load;
  logic         entry0_clk;
  logic         entry1_clk;

  logic         in_valid;
  logic [154:0] in_beat;
  logic [1:0]   kind;
  logic         in_clause;
  logic         is_header;
  logic         is_config;
  logic         uses_fetch;
  logic         consume;

  logic [2:0]        beats_left_q;
  logic [2:0]        beats_left_next;
  logic [SLOT_W-1:0] clause_slot_q;
  logic [2:0]        last_word_q;
  logic [1:0]        beat_index_q;
  logic              odd_present;
  logic [63:0]       even_word;
  logic [63:0]       odd_word;
  logic [7:0]        shared_address;

  logic         room;
  logic         slot_room;

  logic              words_valid_q;
  logic [SLOT_W-1:0] words_slot_q;
  logic [5:0]        words_beats_q;
  logic              words_last_q;
  logic              words_first_q;
  logic [16:0]       words_gather_q;
  logic              words_here;

  // Pin registers

  always_ff @(posedge clk) begin
    pin_valid_q <= seq_in_valid & ~port_block;
    pin_beat_q <= seq_in_beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen_q <= 1'b0;
    end else begin
      ready_seen_q <= ready_q;
    end
  end

  assign taken = pin_valid_q & ready_seen_q;

  // Decode

  assign buffered = count_q != 2'd0;
  assign in_valid = buffered | taken;
  assign in_beat = buffered ? entry0_q : pin_beat_q;
  assign kind = in_beat[154:153];
  assign in_clause = beats_left_q != 3'd0;
  assign is_header = ~in_clause & (kind == 2'b00);
  assign is_config = ~in_clause & kind[1];

  // A beat of kind 01 outside a clause is consumed and has no effect. Headers and word beats
  // write the fetch-word SRAMs, so they wait while issue or a word load reads them.
  assign uses_fetch = is_header | in_clause;
  assign consume = in_valid & ~(is_header & ~free_any) & ~(uses_fetch & (fetch_issue | fetch_read));

  assign header_valid = consume & is_header;
  assign header_last_word = in_beat[152:150];
  assign header_wave = in_beat[149:144];
  assign header_token = in_beat[143:128];

  assign even_word = in_beat[63:0];
  assign odd_word = in_beat[127:64];
  assign odd_present = {beat_index_q, 1'b1} <= last_word_q;

  assign words_here = consume & in_clause;

  // The slot table counts a word beat one cycle after it is decoded.
  always_ff @(posedge clk) begin
    if (rst) begin
      words_valid_q <= 1'b0;
    end else begin
      words_valid_q <= words_here;
    end
  end

  always_ff @(posedge clk) begin
    words_slot_q <= clause_slot_q;
    words_last_q <= beats_left_q == 3'd1;
    words_first_q <= beat_index_q == 2'd0;
    words_gather_q <= {even_word[63], even_word[44:29]};
    words_beats_q <= (even_word[63] ? 6'd16 : 6'd8) + (odd_present ? (odd_word[63] ? 6'd16 : 6'd8) : 6'd0);
  end

  assign words_valid = words_valid_q;
  assign words_slot = words_slot_q;
  assign words_last = words_last_q;
  assign words_beats = words_beats_q;

  // The slot takes what gather needs of word 0 from here, so a clause starts without a load.
  assign words_first = words_first_q;
  assign words_gather = words_gather_q;

  // A configuration packet never waits, and CONTROL reaches issue from here, so its valid is
  // kept apart from the fetch-word SRAM wait to avoid a loop through issue.
  assign config_valid = in_valid & is_config;
  assign config_write = ~kind[0];
  assign config_address = in_beat[138:131];
  assign config_data = in_beat[31:0];

  always_comb begin
    beats_left_next = beats_left_q;
    if (header_valid) begin
      beats_left_next = {1'b0, header_last_word[2:1]} + 3'd1;
    end else if (words_here) begin
      beats_left_next = beats_left_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_left_q <= 3'd0;
    end else begin
      beats_left_q <= beats_left_next;
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      clause_slot_q <= free_slot;
      last_word_q <= header_last_word;
      beat_index_q <= 2'd0;
    end else if (words_here) begin
      beat_index_q <= beat_index_q + 2'd1;
    end
  end

  // Fetch-word SRAMs

  // Issue comes first and the slot table's word loads next, since a slot without its word holds
  // up gather. Intake's writes take the cycles left.
  always_comb begin
    if (fetch_issue) begin
      fetch_enable = 2'b11;
      shared_address = fetch_read_address;
    end else if (fetch_read) begin
      fetch_enable = {fetch_bank, ~fetch_bank};
      shared_address = fetch_read_address;
    end else if (words_here) begin
      fetch_enable = {odd_present, 1'b1};
      shared_address = 8'({clause_slot_q, beat_index_q});
    end else begin
      fetch_enable = {2{header_valid}};
      shared_address = ~8'(free_slot);
    end
  end

  assign fetch_granted = ~fetch_issue;
  assign fetch_write = words_here | header_valid;

  // Issue reads a word from one bank and an execution mask from the other, so each bank has
  // its own address. Intake writes a clause's execution mask into both banks at 255 - slot,
  // above every word row for up to 51 slots.
  assign fetch_address[0] = fetch_issue ? fetch_issue_address[0] : shared_address;
  assign fetch_address[1] = fetch_issue ? fetch_issue_address[1] : shared_address;

  // A header beat carries the execution mask in the bits of the even word.
  assign fetch_write_data[0] = even_word;
  assign fetch_write_data[1] = words_here ? odd_word : even_word;

  // Skid buffer

  assign pop = consume & buffered;
  assign push = taken & (buffered | ~consume);
  assign count_next = count_q + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 2'd0;
    end else begin
      count_q <= count_next;
    end
  end

  assign shift = pop & (count_q == 2'd2);
  assign entry0_load = shift | (push & ((count_q == 2'd0) | ((count_q == 2'd1) & pop)));
  assign entry1_load = push & (((count_q == 2'd1) & ~pop) | ((count_q == 2'd2) & pop));

  tcs_clock_gate u_entry0_gate (
    .clk       (clk),
    .enable    (entry0_load),
    .scan_en   (scan_en),
    .gated_clk (entry0_clk)
  );

  tcs_clock_gate u_entry1_gate (
    .clk       (clk),
    .enable    (entry1_load),
    .scan_en   (scan_en),
    .gated_clk (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_q <= shift ? entry1_q : pin_beat_q;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_q <= pin_beat_q;
  end

  // Ready

  // While ready is high a beat may arrive at each edge, and the one taken at this edge is not
  // known yet. Two undecoded beats hold at most one header, which needs one free slot unless
  // both are still words of the current clause. While ready is low and nothing is buffered,
  // only one beat can arrive before the next decision, so with every slot busy ready rises
  // for the clause's last word beat too.
  assign room = (count_next == 2'd0) | ((count_next == 2'd1) & ~ready_q);
  assign slot_room = (7'(busy_count) + 7'(header_valid) < 7'(SLOTS))
                   | (beats_left_next >= 3'd2)
                   | ((beats_left_next == 3'd1) & (count_next == 2'd0) & ~ready_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= room & slot_room;
    end
  end

  assign seq_in_ready = ready_q;

endmodule
