// Four-state check: no valid or ready output of tcs is unknown after reset, and no data output
// while its valid is high
module tcs_xcheck_tb;

  logic sclk = 0;
  logic fclk = 0;
  logic srst_n = 0;
  logic frst_n = 0;

  logic          seq_in_valid = 0;
  logic          seq_in_ready;
  logic [159:0]  seq_in_data = '0;
  logic          seq_wake_valid;
  logic [15:0]   seq_wake_data;
  logic          seq_rsp_valid;
  logic [31:0]   seq_rsp_data;
  logic          rf_rd_req_valid;
  logic          rf_rd_req_ready = 0;
  logic [16:0]   rf_rd_req_addr;
  logic          rf_rd_valid = 0;
  logic [1023:0] rf_rd_data = '0;
  logic          rf_wr_valid;
  logic          rf_wr_ready = 0;
  logic [16:0]   rf_wr_addr;
  logic [31:0]   rf_wr_mask;
  logic [1023:0] rf_wr_data;
  logic          tex_req_valid;
  logic [1087:0] tex_req_data;
  logic          tex_credit = 0;
  logic          tex_ret_valid = 0;
  logic [1055:0] tex_ret_data = '0;
  logic [543:0]  fab_in = '0;
  logic [543:0]  fab_out;
  logic [63:0]   scan_out;

  tcs dut (
    .sclk            (sclk),
    .fclk            (fclk),
    .srst_n          (srst_n),
    .frst_n          (frst_n),
    .seq_in_valid    (seq_in_valid),
    .seq_in_ready    (seq_in_ready),
    .seq_in_data     (seq_in_data),
    .seq_wake_valid  (seq_wake_valid),
    .seq_wake_data   (seq_wake_data),
    .seq_rsp_valid   (seq_rsp_valid),
    .seq_rsp_data    (seq_rsp_data),
    .rf_rd_req_valid (rf_rd_req_valid),
    .rf_rd_req_ready (rf_rd_req_ready),
    .rf_rd_req_addr  (rf_rd_req_addr),
    .rf_rd_valid     (rf_rd_valid),
    .rf_rd_data      (rf_rd_data),
    .rf_wr_valid     (rf_wr_valid),
    .rf_wr_ready     (rf_wr_ready),
    .rf_wr_addr      (rf_wr_addr),
    .rf_wr_mask      (rf_wr_mask),
    .rf_wr_data      (rf_wr_data),
    .tex_req_valid   (tex_req_valid),
    .tex_req_data    (tex_req_data),
    .tex_credit      (tex_credit),
    .tex_ret_valid   (tex_ret_valid),
    .tex_ret_data    (tex_ret_data),
    .fab_in          (fab_in),
    .fab_out         (fab_out),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  always #0.625 sclk = ~sclk;

  initial begin
    #0.37;
    forever #0.5 fclk = ~fclk;
  end

  int cycle = 0;
  int checked = 0;
  int wakes = 0;
  int responses = 0;
  int writes = 0;
  int failures = 0;

  // traffic of the first two laps, then of the long lap
  int long_lap = 0;
  int long_start = 0;
  int long_clauses = 0;
  int long_wakes = 0;
  int long_cycles = 0;

  logic [159:0] beats[$];
  int           answer_due[$];
  int           credit_due[$];
  int           return_due[$];
  logic [7:0]   return_tag[$];
  logic         return_data[$];

  function automatic logic [159:0] header(int words, int wavefront, logic [15:0] token);
    logic [159:0] beat = '0;
    beat[157:155] = 3'(words - 1);
    beat[154:149] = 6'(wavefront);
    beat[148:133] = token;
    beat[63:0] = '1;
    return beat;
  endfunction

  function automatic logic [63:0] word(bit gradient, int coordinate, int destination);
    logic [63:0] fetch = '0;
    fetch[63] = gradient;
    fetch[44:37] = 8'(coordinate);
    fetch[36:29] = 8'(coordinate + 1);
    fetch[28:21] = 8'(destination);
    fetch[20:17] = 4'b1111;
    return fetch;
  endfunction

  function automatic logic [159:0] config_read(logic [7:0] address);
    logic [159:0] beat = '0;
    beat[159:158] = 2'b11;
    beat[143:136] = address;
    return beat;
  endfunction

  function automatic void send_clauses(int first_token);
    beats.push_back(config_read(8'h04));
    beats.push_back(header(1, 3, 16'(first_token)));
    beats.push_back({96'h0, word(0, 10, 20)});
    beats.push_back(header(2, 4, 16'(first_token + 1)));
    beats.push_back({32'h0, word(0, 30, 40), word(1, 32, 41)});
    beats.push_back(config_read(8'h03));
  endfunction

  // A clause of 1 to 8 words with random fields, gradient flags, component masks and thread
  // groups, some of them empty.
  function automatic void send_random_clause(logic [15:0] token);
    int words = 1 + $urandom_range(7);
    logic [159:0] head = header(words, $urandom_range(63), token);
    logic [63:0] fetch [8];
    head[63:0] = {$urandom, $urandom};
    for (int g = 0; g < 8; g++)
      if ($urandom_range(5) == 0)
        head[8 * g +: 8] = '0;
    beats.push_back(head);
    for (int w = 0; w < words; w++) begin
      fetch[w] = {$urandom, $urandom};
      fetch[w][63] = $urandom_range(2) == 0;
      if ($urandom_range(7) == 0)
        fetch[w][20:17] = '0;
    end
    for (int w = 0; w < words; w += 2)
      beats.push_back({32'h0, w + 1 < words ? fetch[w + 1] : 64'h0, fetch[w]});
  endfunction

  // The long lap repeats a pattern of 240 cycles. The write port is held low long enough for
  // returns to pile up and then let go, so that write-back picks in every cycle while issue
  // keeps sending. Most beats sent then return late and a few at once, which finds their
  // descriptors still queued. The write port then runs at random, and then mostly high.
  function automatic bit long_write_ready(int t);
    int phase = t % 240;
    if (phase < 50)
      return 0;
    if (phase < 120)
      return 1;
    if (phase < 180)
      return $urandom_range(1) == 1;
    return $urandom_range(4) != 0;
  endfunction

  function automatic int long_return_latency(int t);
    int phase = t % 240;
    if (phase < 40)
      return 1 + $urandom_range(3);
    if (phase < 120)
      return $urandom_range(3) == 0 ? 1 : 80 + $urandom_range(40);
    return $urandom_range(3) != 0 ? 1 + $urandom_range(3) : 5 + $urandom_range(35);
  endfunction

  // Control outputs, from the fourth edge of the first reset on
  always @(posedge sclk) begin
    cycle++;
    if (cycle >= 4) begin
      checked++;
      if ($isunknown({seq_in_ready, rf_rd_req_valid, rf_wr_valid, tex_req_valid, seq_wake_valid, seq_rsp_valid})) begin
        failures++;
        $display("XCHECK FAIL at sclk cycle %0d: seq_in_ready %b rf_rd_req_valid %b rf_wr_valid %b tex_req_valid %b seq_wake_valid %b seq_rsp_valid %b",
                 cycle, seq_in_ready, rf_rd_req_valid, rf_wr_valid, tex_req_valid, seq_wake_valid, seq_rsp_valid);
        $error("control output unknown after reset");
      end
    end
  end

  // Data outputs: known in every cycle in which their valid is high
  always @(posedge sclk) begin
    if (cycle >= 4) begin
      if ((rf_rd_req_valid === 1'b1 && $isunknown(rf_rd_req_addr)) ||
          (rf_wr_valid === 1'b1 && $isunknown({rf_wr_addr, rf_wr_mask})) ||
          (tex_req_valid === 1'b1 && $isunknown(tex_req_data)) ||
          (seq_wake_valid === 1'b1 && $isunknown(seq_wake_data)) ||
          (seq_rsp_valid === 1'b1 && $isunknown(seq_rsp_data))) begin
        failures++;
        $display("XCHECK FAIL at sclk cycle %0d: a data output is unknown while its valid is high", cycle);
        $error("data output unknown with its valid");
      end
      for (int w = 0; w < 32; w++)
        if (rf_wr_valid === 1'b1 && rf_wr_mask[w] === 1'b1 && $isunknown(rf_wr_data[32 * w +: 32])) begin
          failures++;
          $display("XCHECK FAIL at sclk cycle %0d: rf_wr_data word %0d is unknown under its mask", cycle, w);
          $error("write data unknown under its mask");
        end
    end
  end

  // Neighbours: every input is known in every cycle
  always @(posedge sclk) begin
    bit taken;
    bit answer;
    bit credit;
    bit returning;
    logic [7:0] tag;
    logic flag;
    taken = seq_in_valid === 1'b1 && seq_in_ready === 1'b1;
    if (seq_wake_valid === 1'b1) begin
      wakes++;
      if (long_lap)
        long_wakes++;
    end
    if (seq_rsp_valid === 1'b1)
      responses++;
    if (rf_wr_valid === 1'b1 && rf_wr_ready)
      writes++;
    if (rf_rd_req_valid === 1'b1 && rf_rd_req_ready)
      answer_due.push_back(cycle + 2);
    if (tex_req_valid === 1'b1) begin
      if (!long_lap) begin
        credit_due.push_back(cycle + 3);
        return_due.push_back(cycle + 6);
      end else begin
        // credits stay in order, and returns come in any order
        int credit_at;
        credit_at = cycle + 1 + $urandom_range(5);
        credit_due.push_back(credit_due.size() > 0 && credit_due[$] > credit_at ? credit_due[$] : credit_at);
        return_due.push_back(cycle + long_return_latency(cycle - long_start));
      end
      return_tag.push_back(tex_req_data[1031:1024]);
      return_data.push_back(tex_req_data[1074]);
    end
    answer = answer_due.size() > 0 && answer_due[0] <= cycle + 1;
    if (answer)
      void'(answer_due.pop_front());
    credit = credit_due.size() > 0 && credit_due[0] <= cycle + 1;
    if (credit)
      void'(credit_due.pop_front());
    returning = 0;
    if (!long_lap) begin
      returning = return_due.size() > 0 && return_due[0] <= cycle + 1;
      if (returning) begin
        void'(return_due.pop_front());
        tag = return_tag.pop_front();
        flag = return_data.pop_front();
      end
    end else begin
      int due[$];
      int pick;
      due.delete();
      for (int i = 0; i < return_due.size(); i++)
        if (return_due[i] <= cycle + 1)
          due.push_back(i);
      returning = due.size() > 0;
      if (returning) begin
        pick = due[$urandom_range(due.size() - 1)];
        tag = return_tag[pick];
        flag = return_data[pick];
        return_due.delete(pick);
        return_tag.delete(pick);
        return_data.delete(pick);
      end
    end
    #0.3;
    if (!srst_n) begin
      beats.delete();
      answer_due.delete();
      credit_due.delete();
      return_due.delete();
      return_tag.delete();
      return_data.delete();
      taken = 0;
      answer = 0;
      credit = 0;
      returning = 0;
    end
    if (taken)
      void'(beats.pop_front());
    seq_in_valid = beats.size() > 0;
    seq_in_data = beats.size() > 0 ? beats[0] : '0;
    rf_rd_req_ready = srst_n && (!long_lap || $urandom_range(7) != 0);
    rf_rd_valid = answer;
    rf_rd_data = {32{32'(cycle)}};
    rf_wr_ready = long_lap ? long_write_ready(cycle - long_start) : cycle % 3 != 0;
    tex_credit = credit;
    tex_ret_valid = returning;
    tex_ret_data = '0;
    if (returning) begin
      tex_ret_data[1023:0] = {32{32'(cycle * 7)}};
      tex_ret_data[1031:1024] = tag;
      tex_ret_data[1032] = flag;
    end
  end

  // SRAM read data after a cycle without a read
  // Each macro's clock passes through a gate that its chip enable opens, so
  // in a cycle without an access the macro sees no edge and its model holds
  // its read data. The model also makes read data unknown after an edge with
  // the enable low, which the gate no longer lets through. To keep checking
  // that no path uses read data from a cycle without an access, this bench
  // makes a macro's read data unknown 0.1 ns after each sclk edge that did
  // not reach the macro, as an ungated macro's model did, and counts those
  // cycles for each macro. It does the same after a write, where the model
  // gives the old word at the write address: the logic never asks for that
  // word, and a path that took it would see known but stale data.
  int idle_reads = 0;
  int write_reads = 0;
  int idle_cycles [16];

`define TCS_IDLE_READ_X(name, path, index) \
  if (1) begin : idle_``name \
    int seen = 0; \
    int read = 0; \
    always @(posedge dut.path.clk) begin \
      seen = cycle; \
      if (dut.path.ce_in === 1'b1 && dut.path.we_in === 1'b0) \
        read = cycle; \
    end \
    always @(posedge sclk) begin \
      #0.1; \
      if (seen != cycle) begin \
        idle_reads++; \
        idle_cycles[index]++; \
      end else if (read != cycle) begin \
        write_reads++; \
      end \
      if (read != cycle) \
        dut.path.rd_out = 'x; \
    end \
  end

  `TCS_IDLE_READ_X(fetch_sram_0, u_sram_fetch.u_fetch_sram_0, 0)
  `TCS_IDLE_READ_X(fetch_sram_1, u_sram_fetch.u_fetch_sram_1, 1)
  `TCS_IDLE_READ_X(gather_sram_0, u_sram_gather.u_gather_sram_0, 2)
  `TCS_IDLE_READ_X(gather_sram_1, u_sram_gather.u_gather_sram_1, 3)
  `TCS_IDLE_READ_X(gather_sram_2, u_sram_gather.u_gather_sram_2, 4)
  `TCS_IDLE_READ_X(gather_sram_3, u_sram_gather.u_gather_sram_3, 5)
  `TCS_IDLE_READ_X(desc_sram_0, u_sram_desc.u_desc_sram_0, 6)
  `TCS_IDLE_READ_X(desc_sram_1, u_sram_desc.u_desc_sram_1, 7)
  `TCS_IDLE_READ_X(ret_sram_0, u_sram_ret.u_ret_sram_0, 8)
  `TCS_IDLE_READ_X(ret_sram_1, u_sram_ret.u_ret_sram_1, 9)
  `TCS_IDLE_READ_X(ret_sram_2, u_sram_ret.u_ret_sram_2, 10)
  `TCS_IDLE_READ_X(ret_sram_3, u_sram_ret.u_ret_sram_3, 11)
  `TCS_IDLE_READ_X(ret_sram_4, u_sram_ret.u_ret_sram_4, 12)
  `TCS_IDLE_READ_X(ret_sram_5, u_sram_ret.u_ret_sram_5, 13)
  `TCS_IDLE_READ_X(ret_sram_6, u_sram_ret.u_ret_sram_6, 14)
  `TCS_IDLE_READ_X(ret_sram_7, u_sram_ret.u_ret_sram_7, 15)

`undef TCS_IDLE_READ_X

  // Paths into unread SRAM data that the traffic must reach: write-back taking a descriptor
  // from its queue while the descriptor macro was not read, and the write buffer's waiting beat
  // moving to the head while the return macros were not read. The ring lookups count the
  // cycles in which a stream of the tag ring looks up a place in the row last asked for, with
  // no read in flight and the place held nowhere else, so that only unread ring data could
  // answer it.
  int queued_takes = 0;
  int waiting_moves = 0;
  int ring_unread_lookups = 0;
  int ring_turns = 0;

  function automatic bit ring_unread(bit stream, logic [7:0] index);
    logic [5:0] row = index[7:2];
    logic [1:0] lane = index[1:0];
    logic [1:0] valid = stream ? dut.u_return.gen_stream[1].buffer_valid_q : dut.u_return.gen_stream[0].buffer_valid_q;
    logic [1:0][5:0] rows = stream ? dut.u_return.gen_stream[1].buffer_row_q : dut.u_return.gen_stream[0].buffer_row_q;
    if (!dut.u_return.wrapped_q && index >= dut.u_return.arrive_q)
      return 0;
    if (row == dut.u_return.arrive_q[7:2] && lane < dut.u_return.arrive_q[1:0])
      return 0;
    for (int b = 0; b < 2; b++)
      if (valid[b] && rows[b] == row)
        return 0;
    return dut.u_return.read_valid_q !== 1'b1 && dut.u_return.read_stream_q === stream
           && dut.u_return.read_row_q == row;
  endfunction

  always @(posedge sclk) begin
    #0.5;
    if (srst_n && cycle >= 4) begin
      if (dut.u_writeback.read_valid_q === 1'b1 && dut.u_writeback.read_queued_q === 1'b1
          && idle_desc_sram_0.read != cycle)
        queued_takes++;
      if (dut.u_writeback.head_load === 1'b1 && dut.u_writeback.behind_valid_q === 1'b1
          && idle_ret_sram_0.read != cycle)
        waiting_moves++;
      if (ring_unread(0, dut.u_return.pick_q) || ring_unread(0, dut.u_return.pick_q + 8'd1)
          || ring_unread(1, dut.u_return.take_q) || ring_unread(1, dut.u_return.take_q + 8'd1)
          || ring_unread(1, dut.u_return.take_q + 8'd2))
        ring_unread_lookups++;
      if (dut.u_return.hit === 1'b1 && dut.u_return.arrive_q == 8'd255)
        ring_turns++;
    end
  end

  always @(posedge fclk)
    #0.2 fab_in = {17{32'(cycle)}};

  initial begin
    #12.8;
    srst_n = 1;
    frst_n = 1;
    #1.3;
    send_clauses(16'h0100);
    #300;
    srst_n = 0;
    frst_n = 0;
    #7.5;
    srst_n = 1;
    #2.1;
    frst_n = 1;
    send_clauses(16'h0200);
    #300;

    // Long lap: enough clauses for more than a full turn of the tag ring, with returns in any
    // order and the write port held back at times
    srst_n = 0;
    frst_n = 0;
    #7.5;
    srst_n = 1;
    frst_n = 1;
    @(posedge sclk);
    #0.4;
    long_lap = 1;
    long_start = cycle;
    long_clauses = 80;
    for (int c = 0; c < long_clauses; c++)
      send_random_clause(16'h0300 + 16'(c));
    while (long_wakes < long_clauses && cycle - long_start < 20000 && failures == 0)
      @(posedge sclk);
    long_cycles = cycle - long_start;
    #50;
    if (long_wakes != long_clauses) begin
      failures++;
      $display("XCHECK FAIL: the long lap woke %0d of %0d clauses", long_wakes, long_clauses);
      $error("long lap incomplete");
    end

    if (wakes < 4 || responses < 4 || writes == 0) begin
      failures++;
      $display("XCHECK FAIL: the traffic did not complete (%0d wakes, %0d responses, %0d writes)", wakes, responses,
               writes);
      $error("traffic incomplete");
    end
    if (queued_takes == 0) begin
      failures++;
      $display("XCHECK FAIL: write-back never took a queued descriptor in a cycle without a descriptor read");
      $error("queued descriptor path not reached");
    end
    if (waiting_moves == 0) begin
      failures++;
      $display("XCHECK FAIL: the waiting beat never moved to the head in a cycle without a return-data read");
      $error("waiting beat path not reached");
    end
    for (int m = 0; m < 16; m++)
      if (idle_cycles[m] == 0) begin
        failures++;
        $display("XCHECK FAIL: SRAM %0d saw no cycle without an access, so its idle read data was never checked", m);
        $error("idle read data never checked");
      end
    $display("checked %0d cycles, %0d wakes, %0d responses, %0d writes, %0d idle SRAM cycles", checked, wakes,
             responses, writes, idle_reads);
    $display("paths reached: %0d queued descriptor takes, %0d waiting beat moves, %0d ring lookups without a read; %0d SRAM cycles after a write",
             queued_takes, waiting_moves, ring_unread_lookups, write_reads);
    $display("long lap: %0d cycles, %0d clauses, %0d turns of the tag ring", long_cycles, long_clauses, ring_turns);
    if (failures == 0)
      $display("XCHECK PASS");
    $finish;
  end

endmodule
