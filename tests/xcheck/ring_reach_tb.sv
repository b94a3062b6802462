// Return unit alone under random traffic: no ring lookup needs unread ring data
module ring_reach_tb;

  localparam int CYCLES = 1000000;

  logic          clk = 0;
  logic          rst = 1;
  logic          tex_ret_valid = 0;
  logic [1031:0] tex_ret_data = '0;
  logic          sent_valid = 0;
  logic [7:0]    sent_tag = '0;
  logic          return_busy;
  logic          returned_valid;
  logic [7:0]    returned_tag;
  logic          returned_pop;
  logic          tag_take;
  logic [7:0]    free_tag;
  logic          free_ready;
  logic          free_next_ready;
  logic          sram_enable;
  logic          sram_write;
  logic [7:0]    sram_address;
  logic [1023:0] sram_write_data;
  logic          ring_enable;
  logic          ring_write;
  logic [5:0]    ring_address;
  logic [31:0]   ring_write_data;
  logic [31:0]   ring_read_data;

  tcs_return dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .port_block      (rst),
    .tex_ret_valid   (tex_ret_valid),
    .tex_ret_data    (tex_ret_data),
    .sent_valid      (sent_valid),
    .sent_tag        (sent_tag),
    .return_busy     (return_busy),
    .returned_valid  (returned_valid),
    .returned_tag    (returned_tag),
    .returned_pop    (returned_pop),
    .wb_read         (returned_pop),
    .tag_take        (tag_take),
    .free_tag        (free_tag),
    .free_ready      (free_ready),
    .free_next_ready (free_next_ready),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .ring_enable     (ring_enable),
    .ring_write      (ring_write),
    .ring_address    (ring_address),
    .ring_write_data (ring_write_data),
    .ring_read_data  (ring_read_data)
  );

  always #0.625 clk = ~clk;

  // Tag ring macro, 64 rows. Read data is unknown after every edge without a read, as in the
  // four-state bench.
  logic [31:0] ring [64];

  initial
    for (int r = 0; r < 64; r++)
      ring[r] = 'x;

  always @(posedge clk) begin
    if (ring_enable === 1'b1 && ring_write === 1'b1)
      ring[ring_address] <= ring_write_data;
    ring_read_data <= ring_enable === 1'b1 && ring_write === 1'b0 ? ring[ring_address] : 'x;
  end

  // Issue takes a free tag when one is counted free and sends it in the next cycle, the
  // texture unit answers outstanding tags in any order from the second cycle after the send,
  // and write-back picks returned tags and frees them 3 to 8 cycles later, in pick order.
  int          cycle = 0;
  int          free_count = 256;
  logic [7:0]  outstanding [$];
  int          sent_at [$];
  int          free_due [$];
  int          take_rate = 90;
  int          return_rate = 90;
  int          pop_rate = 90;
  int          mode_end = 100;
  bit          take_wanted = 0;
  bit          pop_wanted = 0;
  logic [7:0]  taken_tag;
  int          takes = 0;
  int          returns = 0;
  int          pops = 0;
  int          turns = 0;
  int          unread_lookups = 0;
  int          unknown_cycles = 0;
  int          pick_wait = 0;
  int          pick_wait_longest = 0;

  assign tag_take = free_ready & take_wanted & (free_count > 0);
  assign returned_pop = returned_valid & ~return_busy & pop_wanted;

  always @(posedge clk)
    taken_tag <= free_tag;

  // a place that only unread ring data can answer, as in the four-state bench
  function automatic bit ring_unread(bit stream, logic [7:0] index);
    logic [5:0] row = index[7:2];
    logic [1:0] lane = index[1:0];
    logic [1:0] valid = stream ? dut.gen_stream[1].buffer_valid_q : dut.gen_stream[0].buffer_valid_q;
    logic [1:0][5:0] rows = stream ? dut.gen_stream[1].buffer_row_q : dut.gen_stream[0].buffer_row_q;
    if (!dut.wrapped_q && index >= dut.arrive_q)
      return 0;
    if (row == dut.arrive_q[7:2] && lane < dut.arrive_q[1:0])
      return 0;
    for (int b = 0; b < 2; b++)
      if (valid[b] && rows[b] == row)
        return 0;
    return dut.read_valid_q !== 1'b1 && dut.read_stream_q === stream && dut.read_row_q == row;
  endfunction

  always @(posedge clk) begin
    cycle++;
    #0.1;
    if (!rst) begin
      if (ring_unread(0, dut.pick_q) || ring_unread(0, dut.pick_q + 8'd1) || ring_unread(1, dut.take_q)
          || ring_unread(1, dut.take_q + 8'd1) || ring_unread(1, dut.take_q + 8'd2))
        unread_lookups++;

      // cycles that the pick stream waits for a ring row it wants
      pick_wait = dut.read_wanted[0] === 1'b1 && dut.read_grant[0] !== 1'b1 ? pick_wait + 1 : 0;
      if (pick_wait > pick_wait_longest)
        pick_wait_longest = pick_wait;

      if ($isunknown({returned_valid, free_ready, free_next_ready, ring_enable, sram_enable})
          || (returned_valid && $isunknown(returned_tag)) || (free_ready && $isunknown(free_tag))) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("RING FAIL at cycle %0d: returned_valid %b tag %h, free_ready %b tag %h", cycle, returned_valid,
                   returned_tag, free_ready, free_tag);
      end
    end
  end

  // Sample at the edge and drive 0.3 ns after it. The three rates change at random every 20 to
  // 320 cycles, which sweeps the ring port from idle to a row write, a pick read and a take
  // read in every four cycles.
  always @(posedge clk) begin
    bit took;
    bit popped;
    int ready[$];
    int chosen;
    took = tag_take === 1'b1;
    popped = returned_pop === 1'b1;
    if (dut.hit === 1'b1 && dut.arrive_q == 8'd255)
      turns++;
    #0.3;
    if (!rst) begin
      if (cycle >= mode_end) begin
        take_rate = $urandom_range(100);
        return_rate = $urandom_range(100);
        pop_rate = $urandom_range(100);
        mode_end = cycle + 20 + $urandom_range(300);
      end

      sent_valid = took;
      if (took) begin
        free_count--;
        takes++;
        sent_tag = taken_tag;
        outstanding.push_back(taken_tag);
        sent_at.push_back(cycle);
      end

      if (popped) begin
        pops++;
        free_due.push_back(cycle + 3 + $urandom_range(5));
      end
      while (free_due.size() > 0 && free_due[0] <= cycle) begin
        void'(free_due.pop_front());
        free_count++;
      end

      tex_ret_valid = 0;
      ready.delete();
      for (int i = 0; i < outstanding.size(); i++)
        if (sent_at[i] + 2 <= cycle)
          ready.push_back(i);
      if (ready.size() > 0 && $urandom_range(99) < return_rate) begin
        chosen = ready[$urandom_range(ready.size() - 1)];
        tex_ret_valid = 1;
        tex_ret_data[1031:1024] = outstanding[chosen];
        outstanding.delete(chosen);
        sent_at.delete(chosen);
        returns++;
      end

      take_wanted = $urandom_range(99) < take_rate;
      pop_wanted = $urandom_range(99) < pop_rate;
    end
  end

  initial begin
    repeat (4)
      @(posedge clk);
    #0.4;
    rst = 0;
    repeat (CYCLES)
      @(posedge clk);
    $display("ring unit: %0d cycles, %0d takes, %0d returns, %0d picks, %0d turns, %0d lookups without a read, %0d cycles with an unknown output",
             cycle, takes, returns, pops, turns, unread_lookups, unknown_cycles);
    $display("ring unit: longest wait of the pick stream for a wanted ring row: %0d", pick_wait_longest);
    if (unread_lookups == 0 && unknown_cycles == 0 && turns > 0)
      $display("RING PASS");
    $finish;
  end

endmodule
