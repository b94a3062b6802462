// Wavefront slot table. A header takes the lowest free slot, its word beats add the clause's
// beat count, and the slot turns active after the last word beat. A slot keeps only what gather
// needs of its current fetch word (the gradient flag and both registers), taken from the word
// beat for word 0 and loaded from the fetch-word SRAMs for later words, and is gathered and
// issued one beat or gradient pair at a time. Write-back counts the beats down, and the last one
// wakes the clause and frees the slot.
module tcs_slots #(
  parameter int SLOTS = 32,
  localparam int SLOT_W = $clog2(SLOTS)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // intake
  output logic [SLOT_W-1:0]      free_slot,
  output logic                   free_any,
  output logic [5:0]             busy_count,
  input  logic                   header_valid,
  input  logic [5:0]             header_wave,
  input  logic [15:0]            header_token,
  input  logic [2:0]             header_last_word,
  input  logic                   words_valid,
  input  logic [SLOT_W-1:0]      words_slot,
  input  logic [5:0]             words_beats,
  input  logic                   words_last,
  input  logic                   words_first,
  input  logic [16:0]            words_gather,

  // fetch-word reads
  output logic                   fetch_read,
  output logic                   fetch_bank,
  output logic [7:0]             fetch_address,
  input  logic                   fetch_granted,
  input  logic [1:0][16:0]       fetch_data,

  // gather
  output logic [SLOTS-1:0]       gather_wanted,
  output logic [SLOTS-1:0]       slot_gradient,
  output logic [SLOTS-1:0][5:0]  slot_wave,
  output logic [SLOTS-1:0][15:0] slot_registers,
  output logic [SLOTS-1:0][2:0]  slot_group,
  input  logic [SLOTS-1:0]       gather_pick,
  input  logic                   rows_valid,
  input  logic [SLOT_W-1:0]      rows_slot,
  input  logic [5:0]             rows_first,
  input  logic [5:0]             rows_second,
  input  logic                   rows_pair,
  input  logic                   answer_valid,
  input  logic [5:0]             answer_row,

  // issue
  output logic [SLOTS-1:0]       issue_ready,
  output logic [SLOTS-1:0]       slot_second,
  output logic [SLOTS-1:0][5:0]  issue_row,
  output logic [SLOTS-1:0][2:0]  slot_word,
  input  logic [SLOTS-1:0]       issue_grant,

  // write-back
  input  logic                   done_valid,
  input  logic [SLOT_W-1:0]      done_slot,
  output logic                   wake_valid,
  output logic [15:0]            wake_token
);

  logic [SLOTS-1:0]        busy;
  logic [SLOTS-1:0]        load_wanted;
  logic [SLOTS-1:0]        last_done;
  logic [SLOTS-1:0][15:0]  token;
  logic [SLOTS-1:0][2:0]   word_index;

  logic [SLOTS-1:0]        load_grant;
  logic                    load_start;
  logic                    load_leaving;
  logic                    load_any;
  logic [SLOTS-1:0][SLOT_W-1:0] slot_index;
  logic [SLOT_W-1:0]       load_slot;
  logic                    load_valid_q;
  logic [SLOT_W-1:0]       read_slot_q;
  logic                    capture_valid_q;
  logic [SLOT_W-1:0]       capture_slot_q;
  logic                    capture_bank_q;
  logic [16:0]             captured_word;

  logic [SLOT_W-1:0]       first_free;
  logic [SLOT_W-1:0]       free_slot_q;
  logic                    free_any_q;
  logic [5:0]              busy_count_q;
  logic                    wake_valid_q;
  logic [15:0]             wake_token_q;

  // Per-slot state

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic       header_here;
    logic       words_here;
    logic       first_here;
    logic       load_here;
    logic       rows_here;
    logic       answer_here;
    logic       issue_here;
    logic       pair_first;
    logic       step_here;
    logic       word_end;
    logic       clause_end;
    logic       done_here;
    logic       last_here;

    logic       busy_q;
    logic       active_q;
    logic       word_valid_q;
    logic       pending_q;
    logic       reserved_q;
    logic [1:0] rows_wait_q;
    logic       ready_q;
    logic       second_q;
    logic       issued_q;

    logic [5:0]  wave_q;
    logic [15:0] token_q;
    logic [2:0]  last_word_q;
    logic        gradient_q;
    logic [15:0] registers_q;
    logic [2:0]  group_q;
    logic [2:0]  word_index_q;
    logic [5:0]  row_first_q;
    logic [5:0]  row_second_q;
    logic [7:0]  count_q;

    logic clause_clk;
    logic word_clk;
    logic position_clk;
    logic rows_clk;
    logic count_clk;

    assign header_here = header_valid & (free_slot_q == SLOT_W'(s));
    assign words_here = words_valid & (words_slot == SLOT_W'(s));
    assign first_here = words_here & words_first;
    assign load_here = capture_valid_q & (capture_slot_q == SLOT_W'(s));
    assign rows_here = rows_valid & (rows_slot == SLOT_W'(s));
    // Only the slot that holds a row can be waiting for it, and a plain beat's second row is
    // not its own.
    assign answer_here = answer_valid & (rows_wait_q != 2'd0)
                       & ((answer_row == row_first_q) | (gradient_q & (answer_row == row_second_q)));
    assign done_here = done_valid & (done_slot == SLOT_W'(s));
    assign issue_here = issue_grant[s];
    assign pair_first = gradient_q & ~second_q;
    assign step_here = issue_here & ~pair_first;
    assign word_end = group_q == 3'd7;
    assign clause_end = word_end & (word_index_q == last_word_q);
    assign last_here = done_here & (count_q == 8'd1);

    // control flags
    always_ff @(posedge clk) begin
      if (rst || last_here) begin
        busy_q <= 1'b0;
        active_q <= 1'b0;
        word_valid_q <= 1'b0;
        pending_q <= 1'b0;
        reserved_q <= 1'b0;
        rows_wait_q <= 2'd0;
        ready_q <= 1'b0;
        second_q <= 1'b0;
        issued_q <= 1'b0;
      end else begin
        if (header_here) begin
          busy_q <= 1'b1;
        end

        if (words_here && words_last) begin
          active_q <= 1'b1;
        end

        if (load_start && load_grant[s]) begin
          pending_q <= 1'b1;
        end

        if (load_here) begin
          pending_q <= 1'b0;
          word_valid_q <= 1'b1;
        end

        if (first_here) begin
          word_valid_q <= 1'b1;
        end

        if (gather_pick[s]) begin
          reserved_q <= 1'b1;
        end

        if (rows_here) begin
          rows_wait_q <= rows_pair ? 2'd2 : 2'd1;
        end

        if (answer_here) begin
          rows_wait_q <= rows_wait_q - 2'd1;
          ready_q <= rows_wait_q == 2'd1;
        end

        if (issue_here) begin
          second_q <= pair_first;
        end

        if (step_here) begin
          reserved_q <= 1'b0;
          ready_q <= 1'b0;
          word_valid_q <= ~word_end;
          issued_q <= clause_end;
        end
      end
    end

    // clause fields, written once by the header
    tcs_clock_gate u_clause_gate (
      .clk       (clk),
      .enable    (header_here),
      .scan_en   (scan_en),
      .gated_clk (clause_clk)
    );

    always_ff @(posedge clause_clk) begin
      wave_q <= header_wave;
      token_q <= header_token;
      last_word_q <= header_last_word;
    end

    // current fetch word
    tcs_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (load_here | first_here),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      {gradient_q, registers_q} <= first_here ? words_gather : captured_word;
    end

    // Position, rows and count each have their own gate, so that the data inputs do not wait
    // for the issue grant; only the gate enables do.
    tcs_clock_gate u_position_gate (
      .clk       (clk),
      .enable    (header_here | step_here),
      .scan_en   (scan_en),
      .gated_clk (position_clk)
    );

    always_ff @(posedge position_clk) begin
      if (header_here) begin
        group_q <= 3'd0;
        word_index_q <= 3'd0;
      end else begin
        group_q <= group_q + 3'd1;
        word_index_q <= word_end ? word_index_q + 3'd1 : word_index_q;
      end
    end

    tcs_clock_gate u_rows_gate (
      .clk       (clk),
      .enable    (rows_here),
      .scan_en   (scan_en),
      .gated_clk (rows_clk)
    );

    always_ff @(posedge rows_clk) begin
      row_first_q <= rows_first;
      row_second_q <= rows_second;
    end

    tcs_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (header_here | words_here | done_here),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (header_here) begin
        count_q <= 8'd0;
      end else if (words_here) begin
        count_q <= count_q + 8'(words_beats);
      end else begin
        count_q <= count_q - 8'd1;
      end
    end

    assign slot_index[s] = SLOT_W'(s);
    assign busy[s] = busy_q;
    assign load_wanted[s] = active_q & ~word_valid_q & ~pending_q & ~issued_q;
    assign last_done[s] = last_here;
    assign token[s] = token_q;
    assign word_index[s] = word_index_q;

    // Gather waits for the clause's last word beat, since only then is its beat count whole.
    assign gather_wanted[s] = active_q & word_valid_q & ~reserved_q;
    assign slot_gradient[s] = gradient_q;
    assign slot_wave[s] = wave_q;
    assign slot_registers[s] = registers_q;
    assign slot_group[s] = group_q;

    assign issue_ready[s] = ready_q;
    assign slot_second[s] = second_q;
    assign issue_row[s] = second_q ? row_second_q : row_first_q;
    assign slot_word[s] = word_index_q;
  end

  // Fetch-word loads

  tcs_rr_arbiter #(
    .WIDTH   (SLOTS),
    .VALUE_W (SLOT_W)
  ) u_load_arbiter (
    .clk         (clk),
    .rst         (rst),
    .request     (load_wanted),
    .value       (slot_index),
    .flag        ('0),
    .advance     (load_start),
    .grant       (load_grant),
    .any         (load_any),
    .chosen      (load_slot),
    .chosen_flag ()
  );

  // A read waits in this stage while issue reads the fetch-word SRAMs, and the next pick
  // enters as it leaves, so a slot that finishes a word finds its next one within a few cycles
  // even when many slots finish together.
  assign load_leaving = load_valid_q & fetch_granted;
  assign load_start = load_any & (~load_valid_q | load_leaving);

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid_q <= 1'b0;
      capture_valid_q <= 1'b0;
    end else begin
      load_valid_q <= load_start | (load_valid_q & ~load_leaving);
      capture_valid_q <= load_leaving;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      read_slot_q <= load_slot;
    end

    if (load_leaving) begin
      capture_slot_q <= read_slot_q;
      capture_bank_q <= fetch_bank;
    end
  end

  assign fetch_read = load_valid_q;
  assign fetch_address = 8'({read_slot_q, word_index[read_slot_q][2:1]});
  assign fetch_bank = word_index[read_slot_q][0];
  assign captured_word = capture_bank_q ? fetch_data[1] : fetch_data[0];

  // Free slot for the next header

  // Headers are at least two beats apart, so a free slot found one cycle late is never stale.
  always_comb begin
    first_free = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!busy[s]) begin
        first_free = SLOT_W'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_slot_q <= '0;
      free_any_q <= 1'b0;
      busy_count_q <= '0;
    end else begin
      free_slot_q <= first_free;
      free_any_q <= ~&busy;
      busy_count_q <= busy_count_q + 6'(header_valid) - 6'(|last_done);
    end
  end

  assign free_slot = free_slot_q;
  assign free_any = free_any_q;
  assign busy_count = busy_count_q;

  // Wake

  always_ff @(posedge clk) begin
    if (rst) begin
      wake_valid_q <= 1'b0;
      wake_token_q <= '0;
    end else begin
      wake_valid_q <= |last_done;
      if (|last_done) begin
        wake_token_q <= token[done_slot];
      end
    end
  end

  assign wake_valid = wake_valid_q;
  assign wake_token = wake_token_q;

endmodule
