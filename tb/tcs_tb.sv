// Top-level testbench of tcs
module tcs_tb #(
  parameter int WAVE_SLOTS = 32
);
  import tcs_model_pkg::*;
  import tcs_bench_pkg::*;

  real    sclk_period = 1.25;
  real    fclk_period = 1.0;
  string  test = "workload";
  string  revision = "A0";
  longint seed = 1;
  longint cycle_limit = 12000;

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
  logic          scan_en = 0;
  logic [63:0]   scan_in = '0;
  logic [63:0]   scan_out;

  // A netlist has no parameters, so the slot count reaches the block only in
  // a build of the RTL for another count.
`ifdef TCS_BENCH_WAVE_SLOTS
  tcs #(
    .WAVE_SLOTS (WAVE_SLOTS)
  ) dut (
`else
  tcs dut (
`endif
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
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  tcs_environment env;

  bit feeding = 0;
  int live_limit = 0;
  int refused_cycles = 0;

  // Sampling and driving

  always @(posedge sclk) begin
    sample_t s;
    s.srst_n = srst_n;
    s.unknown = $isunknown({seq_in_ready, rf_rd_req_valid, rf_wr_valid, tex_req_valid, seq_wake_valid,
                            seq_rsp_valid});
    s.seq_in_valid = seq_in_valid;
    s.seq_in_ready = seq_in_ready;
    s.seq_in_data = seq_in_data;
    s.seq_wake_valid = seq_wake_valid;
    s.seq_wake_data = seq_wake_data;
    s.seq_rsp_valid = seq_rsp_valid;
    s.seq_rsp_data = seq_rsp_data;
    s.rf_rd_req_valid = rf_rd_req_valid;
    s.rf_rd_req_ready = rf_rd_req_ready;
    s.rf_rd_req_addr = rf_rd_req_addr;
    s.rf_rd_valid = rf_rd_valid;
    s.rf_wr_valid = rf_wr_valid;
    s.rf_wr_ready = rf_wr_ready;
    s.rf_wr_addr = rf_wr_addr;
    s.rf_wr_mask = rf_wr_mask;
    s.rf_wr_data = rf_wr_data;
    s.tex_req_valid = tex_req_valid;
    s.tex_req_data = tex_req_data;
    s.tex_credit = tex_credit;
    s.tex_ret_valid = tex_ret_valid;
    if (seq_in_valid && !seq_in_ready)
      refused_cycles++;
    env.sclk_edge(s);
  end

  // Inputs change a quarter period after the edge, clear of any clock-gate
  // or clock-tree delta in the block.
  always @(posedge sclk) begin
    #(sclk_period / 4.0);
    seq_in_valid = env.sequencer.valid;
    seq_in_data = env.sequencer.data;
    rf_rd_req_ready = env.register_file.rd_req_ready;
    rf_rd_valid = env.register_file.rd_valid;
    rf_rd_data = env.register_file.rd_data;
    rf_wr_ready = env.register_file.wr_ready;
    tex_credit = env.texture.credit;
    tex_ret_valid = env.texture.ret_valid;
    tex_ret_data = env.texture.ret_data;
  end

  always @(posedge fclk)
    env.passthrough.observe(frst_n, fab_in, fab_out);

  always @(posedge fclk) begin
    #(fclk_period / 4.0);
    fab_in = env.passthrough.random.fabric();
  end

  always @(negedge sclk)
    if (feeding && !env.board.in_reset && env.sequencer.queue.size() < 6
        && env.generator.live.size() < (live_limit > 0 ? live_limit : env.model.wave_slots + 4))
      env.sequencer.push_clause(env.generator.make());

  // Helpers

  function automatic longint name_hash(string name);
    longint hash = 1469598103;
    for (int i = 0; i < name.len(); i++)
      hash = (hash ^ longint'(name[i])) * 1099511628211;
    return hash;
  endfunction

  function automatic logic [31:0] levels(int credits, int free, int busy);
    return {2'b00, 6'(busy), 7'h00, 9'(free), 1'b0, 7'(credits)};
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge sclk);
  endtask

  task automatic fatal(string message);
    bench_error(message);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic settle(int limit = 6000);
    longint start = now;
    while (!env.board.idle()) begin
      if (now - start > limit) begin
        bench_error($sformatf("traffic did not drain in %0d cycles: %0d clauses made, %0d in flight, %0d texture entries, %0d returns to write, %0d reads, %0d responses outstanding",
                              limit, env.generator.live.size(), env.board.flights.num(), env.texture.pending.size(), env.board.pending_writes,
                              env.board.reads_outstanding, env.board.responses.size()));
        return;
      end
      cycles(1);
    end
  endtask

  task automatic settle_responses(int limit);
    for (int i = 0; i < limit && (env.board.responses.size() > 0 || env.sequencer.busy()); i++)
      cycles(1);
    if (env.board.responses.size() > 0 || env.sequencer.busy())
      bench_error("a configuration read was not answered");
  endtask

  task automatic release_resets();
    srst_n = 0;
    frst_n = 0;
    cycles(12);
    srst_n = 1;
    @(negedge fclk);
    frst_n = 1;
    while (env.board.in_reset)
      cycles(1);
  endtask

  task automatic start();
    release_resets();
    env.sequencer.push_read(REG_ID);
    env.sequencer.push_read(REG_CONTROL);
    env.sequencer.push_read(REG_CREDITS);
    env.sequencer.push_read(REG_STATUS);
    env.sequencer.push_read(REG_LEVELS, 1, levels(CREDITS_RESET, RET_SLOTS, 0));
    settle(400);
    if (env.model.wave_slots == 0)
      fatal("ID was not read back");
  endtask

  // A return of a tag that is not outstanding is dropped and changes
  // nothing, so with the block idle every tag is returned once. A tag taken
  // as outstanding would show as a write, a count or a wrong LEVELS read.
  task automatic sweep_returns();
    if (!env.board.idle())
      bench_error("the block was not idle before the sweep of spurious returns");
    env.texture.sweep_left = RET_SLOTS;
    while (env.texture.sweep_left > 0)
      cycles(1);
  endtask

  task automatic finish_quiet();
    feeding = 0;
    settle();
    sweep_returns();
    cycles(40);
    env.sequencer.push_read(REG_LEVELS, 1, levels(env.model.credits, RET_SLOTS, 0));
    env.sequencer.push_read(REG_STATUS);
    settle(400);
  endtask

  task automatic finish_run();
    $display("checked: %0d clauses, %0d request beats (%0d gradient pairs), %0d register-file writes, %0d wakes, %0d returns, %0d spurious returns, %0d register-file reads, %0d configuration responses, %0d pass-through cycles (%0d in reset)",
             env.board.clauses, env.board.beats, env.board.pairs, env.board.writes, env.board.wakes,
             env.board.returns, env.board.spurious, env.board.reads, env.board.responses_checked,
             env.passthrough.exact_checks, env.passthrough.zero_checks);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // Every cycle of a window is a gather row write, a beat's row read or idle,
  // and a fetch needs bound of them, so the window holds length / bound fetch
  // times. The ports give the work within GATHER_BACKLOG accesses, which sets
  // the error printed beside the figure.
  task automatic measure(string condition, int length, int bound, output real figure);
    int work;
    int idle;
    real error;
    env.board.gather_from = now + GATHER_WRITE_LAG;
    env.board.gather_to = env.board.gather_from + length;
    env.board.gather_writes = 0;
    env.board.gather_reads = 0;
    cycles(length + GATHER_WRITE_LAG + GATHER_READ_LEAD);

    work = env.board.gather_writes + env.board.gather_reads;
    idle = length - work;
    if (work <= GATHER_BACKLOG) begin
      figure = 1.0e9;
      bench_error($sformatf("%s: no gather work in the %0d-cycle window", condition, length));
      return;
    end
    figure = real'(bound) * length / work;
    error = real'(bound) * length * GATHER_BACKLOG / (real'(work) * (work - GATHER_BACKLOG));
    $display("%s: %0.2f cycles per fetch (within %0.4f), %0d row writes, %0d beat reads, %0d to %0d idle gather cycles, in %0d cycles",
             condition, figure, error, env.board.gather_writes, env.board.gather_reads,
             idle > GATHER_BACKLOG ? idle - GATHER_BACKLOG : 0, idle + GATHER_BACKLOG, length);
    if (work > length + GATHER_BACKLOG)
      bench_error($sformatf("%s: %0d gather accesses in %0d cycles of a single-port SRAM", condition, work, length));
    if (error >= FIGURE_RESOLUTION / 2)
      bench_error($sformatf("%s: the window leaves the figure %0.4f uncertain, not under half of %0.2f", condition,
                            error, FIGURE_RESOLUTION));
  endtask

  task automatic wait_credits_home();
    for (int i = 0; i < 400 && env.board.credit_state() != CREDITS_HOME; i++)
      cycles(1);
    if (env.board.credit_state() != CREDITS_HOME)
      bench_error("the credits did not come home with issue disabled");
  endtask

  task automatic load_credits(int count);
    env.sequencer.push_write(REG_CONTROL, 0);
    cycles(10);
    wait_credits_home();
    env.sequencer.push_write(REG_CREDITS, count);
    env.sequencer.push_read(REG_CREDITS, 1, count);
    env.sequencer.push_read(REG_LEVELS, 1, levels(count, 0, 0), 32'h7F);
    env.sequencer.push_write(REG_CONTROL, 1);
  endtask

  // Runs

  // Sustained fetches at random latencies, then at one even and one odd latency
  task automatic run_workload(int gradient_percent, int words, int bound, string figure);
    real random_latency;
    real even_latency;
    real odd_latency;
    real worst;
    int length = bound * SUSTAINED_WINDOW_PER_CYCLE;
    cycle_limit = 3 * length + 6000;
    start();
    env.generator.gradient_percent = gradient_percent;
    env.generator.words_min = words / 2;
    env.generator.words_max = words;
    env.generator.full_mask_percent = 90;
    env.texture.latency_min = 6;
    env.texture.latency_max = 40;
    env.texture.credit_delay_min = 2;
    env.texture.credit_delay_max = 6;
    feeding = 1;
    cycles(500);
    measure("random return latencies", length, bound, random_latency);

    env.texture.latency_min = 14;
    env.texture.latency_max = 14;
    env.texture.credit_delay_min = 3;
    env.texture.credit_delay_max = 3;
    cycles(300);
    measure("return latency 14", length, bound, even_latency);

    env.texture.latency_min = 15;
    env.texture.latency_max = 15;
    cycles(300);
    measure("return latency 15", length, bound, odd_latency);

    worst = random_latency;
    if (even_latency > worst)
      worst = even_latency;
    if (odd_latency > worst)
      worst = odd_latency;
    finish_quiet();
    $display("FIGURE %s %0.2f", figure, worst);
  endtask

  task automatic run_latency();
    tcs_clause clause;
    tcs_flight flight;
    logic [7:0] held;
    int hold_index;
    bit done;
    cycle_limit = 6000;
    start();
    env.texture.manual = 1;
    env.texture.latency_min = 1;
    env.texture.latency_max = 1;
    env.generator.words_min = 1;
    env.generator.words_max = 1;
    env.generator.full_mask_percent = 100;
    env.generator.empty_components_percent = 0;
    for (int probe = 0; probe < 6; probe++) begin
      env.generator.gradient_percent = probe % 2 == 1 ? 100 : 0;
      clause = env.generator.make();
      env.sequencer.push_clause(clause);
      done = 0;
      for (int i = 0; i < 600 && !done; i++) begin
        cycles(1);
        done = env.board.flights.exists(clause.token)
               && env.board.flights[clause.token].next_beat == env.board.flights[clause.token].beats_total;
      end
      if (!done)
        fatal("the latency probe clause was not sent");
      flight = env.board.flights[clause.token];
      case (probe)
        0, 1: hold_index = flight.beats_total - 1;
        2, 3: hold_index = 0;
        default: hold_index = env.random.range(0, flight.beats_total - 1);
      endcase
      held = flight.tags[hold_index];
      foreach (flight.tags[i])
        if (i != hold_index)
          env.texture.release_tag(flight.tags[i]);
      done = 0;
      for (int i = 0; i < 600 && !done; i++) begin
        cycles(1);
        done = flight.returns == flight.beats_total - 1 && env.board.pending_writes == 0;
      end
      if (!done)
        fatal("the returns ahead of the latency probe did not drain");
      cycles(30);
      flight.probe = 1;
      env.texture.release_tag(held);
      done = 0;
      for (int i = 0; i < 100 && !done; i++) begin
        cycles(1);
        done = !env.board.flights.exists(clause.token);
      end
      if (!done)
        fatal("the latency probe clause was not woken");
    end
    env.texture.manual = 0;
    finish_quiet();
    if (env.board.probes != 6)
      bench_error("not every latency probe was measured");
    if (env.board.wake_latency_most > 8)
      bench_error($sformatf("wake came %0d cycles after the last return, more than 8", env.board.wake_latency_most));
    $display("FIGURE wake_latency_cycles %0d", env.board.wake_latency_most);
  endtask

  // Every clause's next beat or pair gathered with issue disabled, then the
  // read port stopped and the credits returned one at a time at the smallest
  // CREDITS, so the count sits at 0, 1 and 2 while plain beats and pairs
  // compete for each credit. The watch starts with the first beat, once issue
  // is surely enabled.
  task automatic credits_one_at_a_time();
    int clause_count = env.model.wave_slots / 2;
    int beats_before;
    feeding = 0;
    settle();
    load_credits(CREDITS_MIN);
    env.sequencer.push_write(REG_CONTROL, 0);
    env.generator.gradient_percent = 50;
    env.generator.words_min = 1;
    env.generator.words_max = 2;
    for (int i = 0; i < clause_count; i++)
      env.sequencer.push_clause(env.generator.make());
    wait_taken(clause_count);
    wait_gathered();
    env.register_file.read_stall_until = now + 100000;
    env.texture.credit_allowance = 0;
    env.board.watch_gathered();
    if (env.board.gathered.num() != clause_count)
      fatal($sformatf("%0d of %0d clauses were gathered for the credit trickle", env.board.gathered.num(), clause_count));

    beats_before = env.board.beats;
    env.sequencer.push_write(REG_CONTROL, 1);
    for (int i = 0; i < 100 && env.board.beats == beats_before; i++)
      cycles(1);
    env.board.wait_watch = 1;
    for (int i = 0; i < 200 && env.board.gathered.num() > 0; i++) begin
      cycles(12);
      env.texture.credit_allowance++;
    end
    if (env.board.gathered.num() > 0)
      bench_error($sformatf("%0d gathered clauses did not send as credits came back one at a time",
                            env.board.gathered.num()));
    env.board.wait_watch = 0;
    env.texture.credit_allowance = -1;
    env.register_file.read_stall_until = now;
    settle();
  endtask

  // Shared descriptor-queue entries

  // Tags of filler beats whose returns are held, so that every return slot
  // is out and each one released lets exactly one beat leave
  logic [7:0] fillers[$];

  function automatic int credits_free();
    return env.texture.capacity - env.texture.entries_used;
  endfunction

  // Tags neither at the texture unit nor waiting for write-back. In B0 the
  // tag of P in stale_second_tag stays free after that case.
  function automatic int free_tags();
    return RET_SLOTS - env.texture.pending.size() - env.board.return_order.size();
  endfunction

  function automatic tcs_clause directed_clause(string kinds);
    tcs_clause clause;
    env.generator.words_min = kinds.len();
    env.generator.words_max = kinds.len();
    env.generator.word_kinds = kinds;
    env.generator.full_mask_percent = 100;
    env.generator.empty_components_percent = 0;
    clause = env.generator.make();
    env.generator.word_kinds = "";
    return clause;
  endfunction

  task automatic take_directed(tcs_clause clause);
    env.sequencer.push_clause(clause);
    for (int i = 0; i < 400 && (env.sequencer.busy() || !env.board.flights.exists(clause.token)); i++)
      cycles(1);
    if (!env.board.flights.exists(clause.token))
      fatal("a directed clause was not taken");
  endtask

  // Every return slot out on plain filler beats, their returns held and
  // every credit home. Credits then come back only when granted.
  task automatic hold_every_tag();
    feeding = 0;
    settle();
    env.texture.manual = 1;
    env.texture.latency_min = 1;
    env.texture.latency_max = 1;
    env.texture.credit_delay_min = 1;
    env.texture.credit_delay_max = 3;
    env.generator.gradient_percent = 0;
    env.generator.full_mask_percent = 100;
    env.generator.empty_components_percent = 0;
    for (int i = 0; i < RET_SLOTS / 32; i++)
      push_words(4);
    for (int i = 0; i < 3000 && env.texture.pending.size() < RET_SLOTS; i++)
      cycles(1);
    if (env.texture.pending.size() != RET_SLOTS)
      fatal($sformatf("only %0d filler beats went out, not %0d", env.texture.pending.size(), RET_SLOTS));
    for (int i = 0; i < 100 && env.texture.entries_used > 0; i++)
      cycles(1);
    env.texture.credit_allowance = 0;
    cycles(ISSUE_LAG + 2);
    fillers.delete();
    foreach (env.texture.pending[i])
      fillers.push_back(env.texture.pending[i].tag);
  endtask

  // Credits granted one at a time until the block holds count of them
  task automatic credits_up_to(int count);
    if (credits_free() >= count)
      return;
    env.texture.credit_allowance = count - credits_free();
    for (int i = 0; i < 100 && env.texture.credit_allowance > 0; i++)
      cycles(1);
    if (env.texture.credit_allowance > 0)
      fatal($sformatf("the texture model could not return credits up to %0d", count));
    cycles(ISSUE_LAG + 2);
  endtask

  // Filler returns released, each freeing one tag, and exactly count beats
  // must leave on them
  task automatic send_on_fillers(int tags, int count, string what);
    int target = env.board.beats + count;
    for (int i = 0; i < tags; i++)
      env.texture.release_tag(fillers.pop_front());
    // One slot gathers one beat or pair at a time, so a run of beats of one
    // clause takes about ten cycles a beat.
    for (int i = 0; i < 60 + 16 * tags && env.board.beats < target; i++)
      cycles(1);
    cycles(12);
    if (env.board.beats != target)
      fatal($sformatf("%s: %0d beats left, not %0d", what, env.board.beats - target + count, count));
  endtask

  // The last beat at the pins was the second beat of a pair of flight
  function automatic bit after_pair(tcs_flight flight);
    return flight.edges.size() > 0 && flight.next_beat % 2 == 0 && env.board.last_beat_edge == flight.edges[$];
  endfunction

  task automatic release_every_tag();
    env.texture.manual = 0;
    env.texture.credit_allowance = -1;
    fillers.delete();
    settle();
  endtask

  // A pair's first beat takes the last free tag T and, in A0, its second
  // beat waits for a tag. The texture unit answers T first, write-back frees
  // it, and the second beat takes T, so the entry holds T twice. The
  // completion on T must count as the second beat's and write nothing. In B0
  // the pair waits whole for two tags.
  task automatic pair_on_one_tag();
    tcs_clause clause;
    tcs_flight flight;
    logic [7:0] tag;
    $display("case pair_on_one_tag at sclk cycle %0d", now);
    clause = directed_clause("g");
    take_directed(clause);
    wait_gathered();
    flight = env.board.flights[clause.token];
    credits_up_to(2);
    if (env.model.revision == REVISION_B0) begin
      send_on_fillers(1, 0, "B0 pair with one free tag");
      send_on_fillers(1, 2, "B0 pair with two free tags");
    end else begin
      send_on_fillers(1, 1, "pair on the last free tag");
      tag = flight.tags[0];
      if (!env.board.pair_open)
        fatal("the pair on the last free tag did not split");
      if (!env.texture.answer_early(tag, env.predictor.register_value(clause.gradient_address(0, 0))))
        fatal("the first beat of the split pair was not waiting at the texture unit");
      for (int i = 0; i < 60 && flight.next_beat < 2; i++)
        cycles(1);
      if (flight.next_beat != 2 || flight.tags[1] != tag)
        fatal($sformatf("the second beat did not take the first beat's tag %h once it was freed", tag));
      if (flight.writes_done != 1)
        bench_error("the first beat of the pair on one tag was not written before its tag came back");
      $display("pair on tag %h twice, completion released at sclk cycle %0d", tag, now);
      env.texture.release_tag(tag);
      cycles(30);
      if (flight.returns != 2 || flight.writes_done != 1)
        bench_error($sformatf("after the completion on tag %h, %0d returns and %0d writes, not 2 and 1",
                              tag, flight.returns, flight.writes_done));
    end
    // In A0 the completion's tag already took the next pair's first beat.
    credits_up_to(14);
    if (env.model.revision == REVISION_B0)
      send_on_fillers(14, 14, "the rest of the pair-on-one-tag word");
    else
      send_on_fillers(13, 13, "the rest of the pair-on-one-tag word");
  endtask

  // Entry places are reused in ring order. A clause of a gradient, a plain
  // and a gradient word puts pair A in some place, the plain beat P after it
  // and pair B sixteen entries after A, in A's place. P takes A's second tag
  // and is answered while B's entry holds that tag as its stale second tag,
  // and in A0 while B's second beat waits for a credit. P must be written as
  // its own, and B's clause must complete.
  task automatic stale_second_tag();
    tcs_clause clause;
    tcs_flight flight;
    logic [7:0] second;
    int pair_credits;
    int writes_before;
    $display("case stale_second_tag at sclk cycle %0d", now);
    clause = directed_clause("gpg");
    take_directed(clause);
    wait_gathered();
    flight = env.board.flights[clause.token];
    credits_up_to(17);
    send_on_fillers(16, 16, "the first gradient word");
    second = flight.tags[15];
    cycles(10);

    // A's completion frees its second tag for P
    env.texture.release_tag(second);
    for (int i = 0; i < 40 && flight.next_beat < 17; i++)
      cycles(1);
    if (flight.next_beat != 17 || flight.tags[16] != second)
      fatal($sformatf("the plain beat after pair A did not take A's second tag %h", second));

    // Fifteen entries after A, then B
    pair_credits = env.model.revision == REVISION_B0 ? 2 : 1;
    credits_up_to(21 + pair_credits);
    if (credits_free() != 21 + pair_credits)
      fatal($sformatf("%0d credits free before the entries up to pair B, not %0d", credits_free(), 21 + pair_credits));
    send_on_fillers(21, 21, "the entries between pairs A and B");
    if (env.model.revision == REVISION_B0)
      send_on_fillers(2, 2, "pair B");
    else begin
      send_on_fillers(1, 1, "pair B on the last credit");
      if (!env.board.pair_open)
        fatal("pair B did not wait for a credit");
    end

    $display("pair A on tags %h and %h, P on %h, pair B on %h, return of P released at sclk cycle %0d",
             flight.tags[14], flight.tags[15], flight.tags[16], flight.tags[38], now);
    writes_before = flight.writes_done;
    env.texture.release_tag(second);
    for (int i = 0; i < 40 && flight.writes_done == writes_before; i++)
      cycles(1);
    if (flight.writes_done != writes_before + 1)
      bench_error($sformatf("the return of P on tag %h was not written", second));
    if (env.model.revision == REVISION_A0) begin
      if (!env.board.pair_open)
        fatal("pair B left before the return of P");
      credits_up_to(1);
      for (int i = 0; i < 40 && flight.next_beat < 40; i++)
        cycles(1);
      if (flight.next_beat != 40)
        fatal("the second beat of pair B did not leave");
    end
  endtask

  // The last beat of a plain word is followed by a pair, whose second beat in
  // A0 waits for a credit while the word load of the plain slot and a new
  // clause's header and word beat reach the fetch-word SRAMs. The second
  // header must still be the first's. Round-robin between two slots
  // alternates, and the gradient clause has sixteen pairs, so the plain
  // slot's eighth beat is always followed by a pair.
  task automatic second_header_under_loads();
    tcs_clause plain;
    tcs_clause gradient;
    tcs_flight plain_flight;
    tcs_flight gradient_flight;
    int pair_credits;
    int intake_before;
    int gradient_before;
    int beats_before;
    int beats_start;
    $display("case second_header_under_loads at sclk cycle %0d", now);
    beats_start = env.board.beats;
    plain = directed_clause("pp");
    gradient = directed_clause("gg");
    take_directed(plain);
    take_directed(gradient);
    wait_gathered();
    plain_flight = env.board.flights[plain.token];
    gradient_flight = env.board.flights[gradient.token];
    // The first beat or pair, whichever round-robin takes. A pair takes two
    // tags before it is whole, and in B0 the tag of P is still free here.
    beats_before = -1;
    for (int step = 0; step < 6 && (env.board.beats == beats_start || env.board.pair_open || free_tags() > 0); step++) begin
      credits_up_to(2);
      if (free_tags() == 0 || env.board.beats == beats_before)
        env.texture.release_tag(fillers.pop_front());
      beats_before = env.board.beats;
      cycles(25);
    end

    // Then the clauses alternate.
    for (int step = 0; step < 30 && !(plain_flight.next_beat == 7 && after_pair(gradient_flight)); step++) begin
      credits_up_to(2);
      if (after_pair(gradient_flight))
        send_on_fillers(1, 1, "a plain beat between pairs");
      else
        send_on_fillers(2, 2, "a pair between plain beats");
    end
    if (!(plain_flight.next_beat == 7 && after_pair(gradient_flight)))
      fatal("the plain slot's last beat of its first word was not next after a pair");

    pair_credits = env.model.revision == REVISION_B0 ? 2 : 1;
    credits_up_to(1 + pair_credits);
    intake_before = env.board.intake_in_split;
    gradient_before = gradient_flight.next_beat;
    send_on_fillers(2 + pair_credits - 1, 1 + pair_credits, "the plain word's last beat and a pair");
    if (plain_flight.edges[7] > gradient_flight.edges[gradient_before])
      fatal("the pair left before the plain word's last beat");
    env.sequencer.push_clause(directed_clause("p"));
    cycles(30);
    if (env.model.revision == REVISION_A0) begin
      if (!env.board.pair_open)
        fatal("the pair after the plain word's last beat did not wait for a credit");
      if (env.board.intake_in_split == intake_before)
        fatal("no intake beat was taken while the pair waited");
      credits_up_to(1);
      send_on_fillers(1, 1, "the second beat after the word load");
    end
  endtask

  // Write-back clears a completion's live bit when it takes the completion
  // from the descriptor queue. With every return slot out, the returns of
  // twenty fillers arrive while rf_wr_ready is low, and write-back picks two
  // of them and stops. Once rf_wr_ready is high it picks the other eighteen,
  // one a cycle, each reading the descriptor SRAMs, so the queue can write
  // only in the cycle of a return beat. The first two tags freed take pair X,
  // the first pair of a clause of a gradient and a plain word, into the
  // queue's head entry, and X's completion on its second tag T is answered at
  // once. The queue writes X's first descriptor in the cycle of that return,
  // and write-back picks T behind the eighteen and takes the completion from
  // the head entry, which then leaves the queue. Tags are taken in the order
  // they were freed, so T goes to beat 20 of the clause, a plain beat twelve
  // entries after X. Its return must be written as its own: had the entry
  // kept T's live bit, write-back would take the plain beat's descriptor from
  // X's entry, with no thread active.
  task automatic completion_from_head();
    tcs_clause clause;
    tcs_flight flight;
    logic [7:0] second;
    int backlog = 20;
    int returns_before;
    int writes_before;
    int writes_seen;
    int behind = -1;
    bit released = 0;
    int idle;
    longint write_edges[$];
    $display("case completion_from_head at sclk cycle %0d", now);
    clause = directed_clause("gp");
    take_directed(clause);
    wait_gathered();
    flight = env.board.flights[clause.token];
    if (free_tags() != 0 || flight.next_beat != 0)
      fatal($sformatf("%0d free tags and %0d beats sent before the backlog of returns, not 0 and 0",
                      free_tags(), flight.next_beat));

    // The backlog, with rf_wr_ready low
    env.register_file.write_stall_until = NEVER;
    returns_before = env.board.returns;
    for (int i = 0; i < backlog; i++)
      env.texture.release_tag(fillers.pop_front());
    for (int i = 0; i < 100 && env.board.returns - returns_before < backlog; i++)
      cycles(1);
    cycles(8);
    if (env.board.returns - returns_before != backlog || env.board.pending_writes != backlog
        || flight.next_beat != 0)
      fatal($sformatf("the backlog of %0d returns did not wait for rf_wr_ready: %0d returns, %0d waiting, %0d beats sent",
                      backlog, env.board.returns - returns_before, env.board.pending_writes, flight.next_beat));

    // X leaves on the first two tags freed, and its completion is answered
    // at once. A write-back pick in a cycle writes the port two edges later.
    // From X's first beat to the last write of the backlog, the port may
    // idle only for the completion's return beat, or the queue would have
    // written X's second descriptor before the completion's pick, and the
    // completion's return must come while the backlog still waits.
    env.register_file.write_stall_until = now;
    writes_seen = env.board.writes;
    for (int i = 0; i < 80 && (!released || env.board.pending_writes > 0); i++) begin
      cycles(1);
      if (env.board.writes != writes_seen)
        write_edges.push_back(now);
      writes_seen = env.board.writes;
      if (flight.returns > 0 && behind < 0)
        behind = env.board.pending_writes;
      if (!released && flight.next_beat >= 2) begin
        released = 1;
        second = flight.tags[1];
        env.texture.release_tag(second);
        $display("pair X on tags %h and %h, completion released at sclk cycle %0d with %0d returns waiting",
                 flight.tags[0], second, now, env.board.pending_writes);
        if (env.board.pending_writes < 8)
          fatal($sformatf("only %0d returns of the backlog still wait behind X's completion", env.board.pending_writes));
      end
    end
    if (!released)
      fatal("pair X did not leave on the first two tags that write-back freed");
    if (env.board.pending_writes > 0 || write_edges.size() == 0)
      fatal("the backlog of returns was not written");
    idle = int'(write_edges[$] - flight.edges[0]);
    foreach (write_edges[i])
      if (write_edges[i] > flight.edges[0])
        idle--;
    $display("X's completion came back with %0d returns of the backlog waiting, and the write port idled %0d times from X's first beat to the last of them",
             behind, idle);
    if (behind < 4 || idle > 1)
      fatal("write-back did not keep the descriptor SRAMs from the queue until X's completion was picked");

    // Beat 20 takes T once the tags freed before it are taken.
    for (int i = 0; i < 600 && flight.next_beat <= backlog; i++)
      cycles(1);
    if (flight.next_beat <= backlog || flight.tags[backlog] != second)
      fatal($sformatf("beat %0d of the clause did not take tag %h of X's completion", backlog, second));
    cycles(6);
    writes_before = flight.writes_done;
    $display("plain beat on tag %h, twelve entries after X, released at sclk cycle %0d", second, now);
    env.texture.release_tag(second);
    for (int i = 0; i < 40 && flight.writes_done == writes_before; i++)
      cycles(1);
    if (flight.writes_done != writes_before + 1)
      bench_error($sformatf("the return of the plain beat on tag %h, which X's completion freed, was not written", second));

    // The rest of the clause leaves, on T and two fillers, so that no tag
    // is free after the case.
    for (int i = 0; i < 100 && flight.next_beat < backlog + 2; i++)
      cycles(1);
    send_on_fillers(2, 2, "the last two beats of the completion case");
    if (flight.next_beat != flight.beats_total || free_tags() != 0)
      fatal($sformatf("%0d of %0d beats sent and %0d tags free after the completion case", flight.next_beat,
                      flight.beats_total, free_tags()));
  endtask

  task automatic shared_entry_cases();
    hold_every_tag();
    completion_from_head();
    pair_on_one_tag();
    stale_second_tag();
    second_header_under_loads();
    release_every_tag();
  endtask

  // In B0 a pair needs two credits and two return slots, so the texture
  // model never holds the block to fewer than two credits there, and a pair
  // waiting at the pick keeps the last return slot free.
  task automatic run_pairs();
    int fewest_credits = env.model.revision == REVISION_B0 ? CREDITS_MIN : 1;
    cycle_limit = 14000;
    start();
    env.generator.gradient_percent = 50;
    env.generator.words_min = 1;
    env.generator.words_max = 4;
    env.texture.latency_min = 4;
    env.texture.latency_max = 30;
    feeding = 1;

    env.texture.credit_limit = fewest_credits;
    cycles(700);
    env.texture.credit_limit = 2;
    cycles(700);

    env.texture.credit_limit = -1;
    env.texture.credit_delay_min = 1;
    env.texture.credit_delay_max = 3;
    env.generator.words_min = 6;
    env.generator.words_max = 8;
    env.texture.free_slot_target = 1;
    cycles(900);
    if (env.texture.most_pending < RET_SLOTS - fewest_credits + 1)
      bench_error($sformatf("return slots never ran down: at most %0d beats were outstanding", env.texture.most_pending));
    env.texture.free_slot_target = 2;
    cycles(700);

    // Answers in back-to-back cycles, and returns in bursts that hold the
    // return SRAMs and so fill the descriptor queue
    env.texture.free_slot_target = 0;
    env.generator.words_min = 1;
    env.generator.words_max = 4;
    env.register_file.read_latency_min = 1;
    env.register_file.read_latency_max = 1;
    env.texture.burst_returns = 1;
    env.texture.latency_min = 2;
    env.texture.latency_max = 12;
    cycles(900);

    // Credits one every two cycles, with plain slots taking each as it comes
    env.texture.burst_returns = 0;
    env.texture.credit_gap = 2;
    env.texture.credit_limit = fewest_credits;
    env.generator.gradient_percent = 15;
    env.generator.words_min = 2;
    env.generator.words_max = 8;
    cycles(900);
    env.texture.credit_gap = 1;
    env.texture.credit_limit = -1;

    shared_entry_cases();
    credits_one_at_a_time();
    finish_quiet();
    $display("gradient pairs: %0d, of which %0d waited between their beats for a credit or a return slot",
             env.board.pairs, env.board.pair_gaps);
    if (env.board.pairs < 200)
      bench_error($sformatf("only %0d gradient pairs were sent", env.board.pairs));
  endtask

  task automatic run_stalls();
    tcs_clause clause;
    tcs_flight flight;
    bit done;
    cycle_limit = 8000;
    start();
    env.generator.words_min = 1;
    env.generator.words_max = 1;
    env.generator.full_mask_percent = 100;
    env.generator.empty_components_percent = 0;
    env.texture.latency_min = 2;
    env.texture.latency_max = 6;

    // One plain word, with the read port stopped after its first request
    env.register_file.stall_after = 1;
    env.register_file.stall_length = 400;
    clause = env.generator.make();
    env.sequencer.push_clause(clause);
    cycles(300);
    if (!env.board.flights.exists(clause.token))
      fatal("the stalled clause was woken during the read stall");
    flight = env.board.flights[clause.token];
    if (flight.writes_done < 1 || flight.next_beat >= flight.beats_total)
      bench_error($sformatf("the read stall did not hold the clause in mid-clause (%0d beats sent, %0d written)",
                            flight.next_beat, flight.writes_done));
    settle(1000);

    // Eight words with no credit returned, so issue stops between words 3 and 4
    env.generator.words_min = 8;
    env.generator.words_max = 8;
    env.texture.hold_credits = 1;
    clause = env.generator.make();
    env.sequencer.push_clause(clause);
    cycles(400);
    if (!env.board.flights.exists(clause.token))
      fatal("the clause was woken while its credits were held");
    flight = env.board.flights[clause.token];
    if (flight.next_beat != CREDITS_RESET || flight.writes_done != CREDITS_RESET)
      bench_error($sformatf("the credit stall did not hold the clause between words (%0d beats sent, %0d written)",
                            flight.next_beat, flight.writes_done));
    env.texture.hold_credits = 0;
    settle(1000);

    // Both stalls again under mixed traffic
    env.generator.words_min = 1;
    env.generator.words_max = 8;
    env.generator.gradient_percent = 30;
    env.generator.full_mask_percent = 70;
    env.generator.empty_components_percent = 5;
    feeding = 1;
    for (int round = 0; round < 4; round++) begin
      cycles(250);
      if (round % 2 == 0)
        env.register_file.read_stall_until = now + 300;
      else
        env.texture.hold_credits = 1;
      cycles(300);
      env.texture.hold_credits = 0;
    end
    finish_quiet();
  endtask

  task automatic run_backpressure();
    cycle_limit = 8000;
    start();
    env.generator.gradient_percent = 30;
    env.generator.words_min = 1;
    env.generator.words_max = 8;
    env.generator.full_mask_percent = 60;
    env.sequencer.idle_percent = 40;
    feeding = 1;
    env.register_file.read_ready.set(50, 1);
    env.register_file.write_ready.set(50, 1);
    cycles(1200);
    env.register_file.read_ready.set(60, 12);
    env.register_file.write_ready.set(35, 20);
    cycles(1200);
    env.register_file.read_ready.set(85, 3);
    env.register_file.write_ready.set(15, 4);
    cycles(800);
    env.register_file.read_ready.set(100, 1);
    env.register_file.write_ready.set(100, 1);
    env.sequencer.idle_percent = 10;
    finish_quiet();
    if (refused_cycles == 0)
      bench_error("seq_in_ready never held a beat back");
  endtask

  // Format and register-rule checks of the model itself, then directed and
  // random clauses with returns in any order and spurious returns.
  task automatic check_model();
    logic [127:0] returned;
    logic [127:0] placed;
    tcs_clause directed[$];
    bit legal[$];
    tcs_clause first;
    tcs_clause second;
    string reason;
    for (int k = 0; k < 4; k++)
      returned[32*k +: 32] = 32'h1111_1111 * (k + 1);
    placed = tcs_predictor::place(returned, 4'b1010, 2'd0);
    if (placed[63:32] != returned[31:0] || placed[127:96] != returned[63:32])
      bench_error("packed format with mask 1010 does not give y = r[0] and w = r[1]");
    placed = tcs_predictor::place(returned, 4'b1111, 2'd1);
    if (placed != returned)
      bench_error("in-place format does not keep every component");
    placed = tcs_predictor::place(returned, 4'b1111, 2'd2);
    if (placed != {4{returned[31:0]}})
      bench_error("broadcast x does not repeat r[0]");
    placed = tcs_predictor::place(returned, 4'b1111, 2'd3);
    if (placed != {4{returned[127:96]}})
      bench_error("broadcast w does not repeat r[3]");

    env.generator.read_directed("tests/cases/ooo.clauses", directed, legal);
    if (directed.size() == 0)
      bench_error("no directed clauses were read");
    foreach (directed[i]) begin
      reason = clause_conflict(directed[i], directed[i]);
      if ((reason == "") != legal[i])
        bench_error($sformatf("directed clause %0d is marked %s, but the model finds %s", i,
                              legal[i] ? "legal" : "illegal", reason == "" ? "no conflict" : reason));
    end

    first = directed[0];
    second = new();
    second.wavefront = first.wavefront;
    second.word_count = 1;
    second.words[0] = first.words[0];
    second.words[0].coordinate = first.words[0].destination;
    second.words[0].destination = first.words[0].coordinate;
    second.words[0].components = 4'h0;
    if (clause_conflict(first, second) == "")
      bench_error("the model allows a clause to read what another clause of its wavefront writes");
    second.wavefront = first.wavefront + 1;
    if (clause_conflict(first, second) != "")
      bench_error("the model forbids clauses of different wavefronts to share registers");

    foreach (directed[i])
      if (legal[i]) begin
        env.generator.adopt(directed[i]);
        env.sequencer.push_clause(directed[i]);
      end
  endtask

  task automatic run_ooo();
    cycle_limit = 9000;
    start();
    env.texture.latency_min = 1;
    env.texture.latency_max = 120;
    env.texture.spurious_percent = 25;
    env.texture.flag_noise_percent = 5;
    env.register_file.write_ready.set(70, 4);
    check_model();
    settle(2000);

    env.generator.wavefronts = 3;
    env.generator.share_percent = 40;
    env.generator.gradient_percent = 30;
    env.generator.words_min = 1;
    env.generator.words_max = 4;
    env.generator.full_mask_percent = 60;
    feeding = 1;
    cycles(1500);

    // No credits, so every tag that is not outstanding can be returned
    env.texture.credit_limit = 0;
    cycles(400);
    env.texture.credit_limit = -1;

    // Issue disabled, for the same reason. In B0 a pair can hold the pick
    // with one credit left, which keeps the block from ever running dry above.
    // Half the slots stay free, so that the write enabling issue is taken.
    live_limit = env.model.wave_slots / 2;
    for (int i = 0; i < 2000 && env.generator.live.size() > live_limit; i++)
      cycles(1);
    env.sequencer.push_write(REG_CONTROL, 0);
    cycles(300);
    env.sequencer.push_write(REG_CONTROL, 1);
    live_limit = 0;
    env.texture.latency_min = 1;
    env.texture.latency_max = 4;
    cycles(600);
    env.texture.spurious_percent = 0;
    env.register_file.write_ready.set(100, 1);
    finish_quiet();
    $display("spurious returns: %0d duplicates, %0d more of answered tags, %0d of tags not outstanding",
             env.texture.duplicates, env.texture.answered_again, env.texture.never_sent);
    if (env.texture.duplicates == 0 || env.texture.answered_again == 0 || env.texture.never_sent == 0)
      bench_error("not every kind of spurious return was sent");
  endtask

  task automatic run_full();
    int refused_before;
    bit done;
    cycle_limit = 10000;
    start();
    load_credits(CREDITS_MAX);
    settle(400);

    // Every wavefront slot busy and every return slot out
    env.texture.hold_returns = 1;
    env.texture.credit_delay_min = 1;
    env.texture.credit_delay_max = 4;
    env.generator.words_min = 2;
    env.generator.words_max = 2;
    env.generator.full_mask_percent = 100;
    for (int i = 0; i < env.model.wave_slots - 1; i++)
      env.sequencer.push_clause(env.generator.make());
    for (int i = 0; i < 3000 && env.texture.pending.size() < RET_SLOTS; i++)
      cycles(1);
    if (env.texture.pending.size() != RET_SLOTS)
      fatal($sformatf("only %0d beats went out, not %0d", env.texture.pending.size(), RET_SLOTS));
    cycles(60);
    env.sequencer.push_read(REG_LEVELS, 1,
                            levels(env.texture.capacity - env.texture.entries_used, 0, env.model.wave_slots - 1));
    settle_responses(200);

    // The last slot taken, more clauses than intake can buffer wait for it
    env.sequencer.push_clause(env.generator.make());
    cycles(40);
    refused_before = refused_cycles;
    for (int i = 0; i < 4; i++)
      env.sequencer.push_clause(env.generator.make());
    cycles(200);
    if (refused_cycles - refused_before < 150)
      bench_error("seq_in_ready stayed high with every wavefront slot busy");
    env.texture.hold_returns = 0;
    env.texture.latency_min = 1;
    env.texture.latency_max = 30;
    settle(4000);

    // Slow answers, and a gradient pair waiting in every slot, fill the
    // gather buffer
    env.register_file.read_latency_min = 120;
    env.register_file.read_latency_max = 160;
    env.generator.gradient_percent = 100;
    env.generator.words_min = 1;
    env.generator.words_max = 2;
    feeding = 1;
    cycles(500);
    feeding = 0;
    if (env.board.most_reads_outstanding != GATHER_ROWS)
      bench_error($sformatf("the gather buffer never filled: at most %0d reads were outstanding",
                            env.board.most_reads_outstanding));
    env.register_file.read_latency_min = 1;
    env.register_file.read_latency_max = 4;
    finish_quiet();
  endtask

  // Plain one-word clauses until count of them are in flight, with no credit
  // returned. Clauses that complete on the credits the block still held are
  // replaced, until the block holds no credit and no return is owed, so that
  // none of the count can complete.
  task automatic hold_slots(int count);
    bit steady = 0;
    env.texture.credit_allowance = 0;
    for (int round = 0; round < 8 && !steady; round++) begin
      for (int i = env.board.clauses_in_flight; i < count; i++)
        push_words(1);
      for (int i = 0; i < 2000 && (env.sequencer.busy() || credits_free() > 0 || env.texture.pending.size() > 0
                                   || env.board.pending_writes > 0); i++)
        cycles(1);
      cycles(16);
      steady = env.board.clauses_in_flight == count && credits_free() == 0 && env.texture.pending.size() == 0;
    end
    if (!steady)
      fatal($sformatf("%0d clauses held in flight, not %0d", env.board.clauses_in_flight, count));
  endtask

  // A clause takes the last free wavefront slot, and its last word beat comes
  // gap idle cycles after the beat before it. It needs no slot, so it must be
  // taken within LAST_WORD_WAIT edges, while a header offered behind it must
  // wait until a clause completes. Gives the edges that the beat waited, and
  // whether it was still waiting when the held clauses were let go. The run
  // goes through every case before it fails on the waits.
  task automatic last_word_case(int words, int gap, output longint waited, output bit stuck);
    tcs_clause clause;
    tcs_clause behind;
    string kinds = "";
    int slots = env.model.wave_slots;
    int patience = 4 * (words + 1) + gap + 40;
    hold_slots(slots - 1);
    env.sequencer.push_read(REG_LEVELS, 1, levels(0, 0, slots - 1), 32'h3F00_007F);
    settle_responses(40);

    for (int w = 0; w < words; w++)
      kinds = {kinds, "p"};
    clause = directed_clause(kinds);
    behind = directed_clause("p");
    env.sequencer.timed_taken = 0;
    env.board.full_watch = 1;
    env.sequencer.push_clause(clause, gap, 1);
    env.sequencer.push_clause(behind);
    for (int i = 0; i < patience && !env.sequencer.timed_taken; i++)
      cycles(1);
    cycles(20);
    if (env.board.clauses_in_flight != slots)
      fatal($sformatf("%0d clauses in flight after the header of the %0d-word clause, not all %0d slots",
                      env.board.clauses_in_flight, words, slots));
    stuck = !env.sequencer.timed_taken;
    if (env.sequencer.timed_taken && !env.board.flights.exists(clause.token))
      bench_error($sformatf("the %0d-word clause in the last free slot was not taken whole", words));

    // Everything drains, which takes the beat if it still waits.
    env.board.full_watch = 0;
    env.texture.credit_allowance = -1;
    settle();
    if (!env.sequencer.timed_taken)
      fatal($sformatf("the last word beat of the %0d-word clause was not taken after the held clauses drained", words));
    waited = env.sequencer.timed_wait;
    if (stuck)
      $display("last word beat of a %0d-word clause after a gap of %0d: not taken in %0d cycles with every slot busy, taken %0d cycles after it was offered, once a clause completed",
               words, gap, patience, waited);
    else
      $display("last word beat of a %0d-word clause after a gap of %0d: taken %0d cycles after it was offered", words,
               gap, waited);
  endtask

  task automatic run_last_word();
    int cases = 0;
    int stalled = 0;
    int stuck_cases = 0;
    longint waited;
    bit stuck;
    longint longest = 0;
    cycle_limit = 64'(56) * (40 * WAVE_SLOTS + 800);
    start();
    if (env.model.wave_slots != WAVE_SLOTS)
      fatal($sformatf("ID gives %0d wavefront slots, but the testbench was built for %0d", env.model.wave_slots,
                      WAVE_SLOTS));
    env.sequencer.idle_percent = 0;
    env.texture.latency_min = 2;
    env.texture.latency_max = 10;
    for (int words = 1; words <= 8; words++)
      for (int gap = 0; gap <= 6; gap++) begin
        last_word_case(words, gap, waited, stuck);
        cases++;
        if (waited > LAST_WORD_WAIT)
          stalled++;
        if (stuck)
          stuck_cases++;
        if (waited > longest)
          longest = waited;
      end
    env.sequencer.idle_percent = 10;
    finish_quiet();
    $display("last word beat at %0d wavefront slots: %0d of %0d cases waited more than %0d cycles, %0d of them until a clause completed, the longest %0d cycles",
             env.model.wave_slots, stalled, cases, LAST_WORD_WAIT, stuck_cases, longest);
    if (stalled > 0)
      bench_error($sformatf("the last word beat of a clause in the last free slot waited more than %0d cycles in %0d of %0d cases",
                            LAST_WORD_WAIT, stalled, cases));
  endtask

  // Three credits and two gradient clauses, with no credit returned: in A0
  // the second pair's first beat takes the last credit and its second beat
  // waits. Issue is disabled while it waits, and once credits come back the
  // second beat must still leave, and nothing after it. A B0 pair never
  // splits, so there the pair waits whole and leaves after issue is enabled.
  task automatic disable_inside_pair();
    bit split = 0;
    load_credits(3);
    settle(400);
    env.texture.hold_credits = 1;
    env.generator.gradient_percent = 100;
    env.generator.full_mask_percent = 100;
    push_words(1);
    push_words(1);
    for (int i = 0; i < 300 && !split; i++) begin
      cycles(1);
      split = env.board.pair_open && now - env.board.pair_edge >= 3;
    end
    if (split != (env.model.revision == REVISION_A0))
      bench_error($sformatf("with one credit left a gradient pair %s", split ? "split" : "did not split"));
    env.sequencer.push_write(REG_CONTROL, 0);
    while (env.sequencer.busy())
      cycles(1);
    cycles(ISSUE_GRACE + 10);
    env.texture.hold_credits = 0;
    cycles(40);
    if (env.board.pair_open)
      bench_error("the second beat of a pair did not leave after issue was disabled between its beats");
    env.sequencer.push_write(REG_CONTROL, 1);
    settle();
    load_credits(CREDITS_RESET);
    settle(400);
  endtask

  task automatic run_config();
    int writes_before;
    int clauses_before;
    bit seen_first;
    bit seen_second;
    cycle_limit = 9000;
    start();
    env.generator.gradient_percent = 20;
    env.generator.words_min = 1;
    env.generator.words_max = 6;
    // A header waiting for a slot would hold back the write that enables
    // issue again, so half the slots stay free here.
    live_limit = env.model.wave_slots / 2;
    feeding = 1;
    cycles(200);

    env.sequencer.push_read(REG_ID);
    env.sequencer.push_read(REG_CONTROL);
    env.sequencer.push_read(REG_CREDITS);
    env.sequencer.push_read(REG_LEVELS);
    env.sequencer.push_read(8'h05);
    env.sequencer.push_read(8'h7F);
    env.sequencer.push_read(8'hFF);
    env.sequencer.push_write(REG_LEVELS, 32'hFFFF_FFFF);
    env.sequencer.push_write(REG_ID, 32'h1234_5678);
    env.sequencer.push_write(8'h10, 32'hFFFF_FFFF);
    env.sequencer.push_read(REG_ID);
    env.sequencer.push_read(8'h10);
    env.sequencer.push_write(REG_CONTROL, 32'hFFFF_FFFF);
    env.sequencer.push_read(REG_CONTROL);
    env.sequencer.push_write(REG_CREDITS, 8);
    env.sequencer.push_read(REG_CREDITS);
    cycles(200);

    // Word beats between clauses, with clauses in flight, are taken and
    // ignored. Each names a register, so one taken as a read would answer
    // ahead of the reads after it.
    env.sequencer.push_stray(REG_ID);
    env.sequencer.push_read(REG_CONTROL);
    env.sequencer.push_stray(REG_STATUS);
    env.sequencer.push_stray(REG_CREDITS);
    env.sequencer.push_read(REG_CREDITS);
    env.sequencer.push_read(REG_ID);
    cycles(100);
    if (env.board.strays_in_traffic != 3)
      bench_error($sformatf("%0d of 3 word beats outside a clause were taken with clauses in flight",
                            env.board.strays_in_traffic));

    // Disabled with credits held: CREDITS ignored, clauses still taken and
    // returns still written
    env.texture.latency_min = 100;
    env.texture.latency_max = 160;
    env.texture.hold_credits = 1;
    cycles(30);
    env.sequencer.push_write(REG_CONTROL, 0);
    cycles(60);
    writes_before = env.board.writes;
    clauses_before = env.board.clauses;
    env.sequencer.push_clause(env.generator.make());
    env.sequencer.push_clause(env.generator.make());
    env.sequencer.push_write(REG_CREDITS, 4);
    env.sequencer.push_read(REG_CREDITS);
    env.sequencer.push_read(REG_LEVELS, 1, levels(CREDITS_RESET - env.texture.entries_used, 0, 0), 32'h7F);
    env.sequencer.push_read(REG_CONTROL);
    cycles(200);
    if (env.board.writes == writes_before)
      bench_error("no return was written back while issue was disabled");
    if (env.board.clauses == clauses_before)
      bench_error("no clause was taken while issue was disabled");
    env.texture.latency_min = 4;
    env.texture.latency_max = 30;
    env.texture.hold_credits = 0;
    wait_credits_home();
    env.sequencer.push_write(REG_CREDITS, 1);
    env.sequencer.push_write(REG_CREDITS, 0);
    env.sequencer.push_write(REG_CREDITS, 65);
    env.sequencer.push_write(REG_CREDITS, 127);
    env.sequencer.push_read(REG_CREDITS);
    env.sequencer.push_write(REG_CREDITS, CREDITS_MIN);
    env.sequencer.push_read(REG_CREDITS);
    env.sequencer.push_read(REG_LEVELS, 1, levels(CREDITS_MIN, 0, 0), 32'h7F);
    env.sequencer.push_write(REG_CONTROL, 1);

    env.generator.gradient_percent = 40;
    cycles(500);

    // Issue stopped and started at every phase of a stream of gradient pairs
    env.generator.gradient_percent = 100;
    cycles(100);
    for (int round = 0; round < 12; round++) begin
      env.sequencer.push_write(REG_CONTROL, 0);
      cycles(12 + round);
      env.sequencer.push_write(REG_CONTROL, 1);
      cycles(9 + (3 * round) % 11);
    end
    env.generator.gradient_percent = 40;
    load_credits(CREDITS_MAX);
    cycles(400);
    load_credits(CREDITS_RESET);
    cycles(200);
    feeding = 0;
    settle();
    cycles(30);
    disable_inside_pair();

    // Enabled with every credit home, CREDITS is still ignored
    env.sequencer.push_write(REG_CREDITS, 8);
    env.sequencer.push_read(REG_CREDITS);
    env.sequencer.push_read(REG_LEVELS, 1, levels(CREDITS_RESET, RET_SLOTS, 0));
    settle(400);

    // One credit too many
    env.texture.extra_credit = 1;
    cycles(20);
    env.sequencer.push_read(REG_STATUS);
    env.sequencer.push_read(REG_STATUS);
    env.sequencer.push_read(REG_LEVELS, 1, levels(CREDITS_RESET, RET_SLOTS, 0));
    settle(400);

    // A STATUS read meeting a new overflow: the event shows in exactly one
    // of two reads, whichever side of the clear it lands on.
    for (int offset = 0; offset < 10; offset++) begin
      env.board.captured.delete();
      env.sequencer.push_read(REG_STATUS, 1, 0, 32'hFFFF_FFFE);
      while (env.sequencer.busy())
        cycles(1);
      cycles(offset);
      env.texture.extra_credit = 1;
      cycles(20);
      env.sequencer.push_read(REG_STATUS, 1, 0, 32'hFFFF_FFFE);
      settle(400);
      env.model.overflow = 0;
      if (env.board.captured.size() != 2)
        bench_error("STATUS reads were not captured");
      else begin
        seen_first = env.board.captured[0][0];
        seen_second = env.board.captured[1][0];
        if (seen_first == seen_second)
          bench_error($sformatf("an overflow %0d cycles after a STATUS read showed in %s of the two reads", offset,
                                seen_first ? "both" : "neither"));
      end
    end

    // A return of a tag that is not outstanding, from three edges before the
    // edge that takes a STATUS read to three after it. In B0 it shows in that
    // read up to the edge of the read and in the next read after it, and each
    // read clears it. A0 reads zero in both.
    env.sequencer.idle_percent = 0;
    for (int offset = -3; offset <= 3; offset++) begin
      longint taken;
      env.board.captured.delete();
      taken = now + 6;
      env.texture.spurious_edge = taken + offset;
      cycles(4);
      env.sequencer.push_read(REG_STATUS, 1, 0, 32'hFFFF_FFFD);
      while (env.sequencer.busy())
        cycles(1);
      if (env.board.last_read_taken != taken)
        bench_error($sformatf("the STATUS read was taken at edge %0d, not at edge %0d", env.board.last_read_taken, taken));
      cycles(10);
      env.sequencer.push_read(REG_STATUS, 1, 0, 32'hFFFF_FFFD);
      settle(400);
      if (env.board.captured.size() != 2)
        bench_error("STATUS reads around a spurious return were not captured");
      else if (env.board.captured[0][1] != (env.model.revision == REVISION_B0 && offset <= 0)
               || env.board.captured[1][1] != (env.model.revision == REVISION_B0 && offset > 0))
        bench_error($sformatf("a spurious return %0d edges from a STATUS read gave STATUS[1] %b and then %b", offset,
                              env.board.captured[0][1], env.board.captured[1][1]));
    end
    env.sequencer.idle_percent = 10;
    finish_quiet();
  endtask

  // Waits until no read has been taken for 20 cycles and every answer is in,
  // which with issue disabled means that every slot holds the rows of its
  // next beat or pair.
  task automatic wait_gathered();
    int reads_before = -1;
    for (int i = 0; i < 30 && (env.board.reads != reads_before || env.board.reads_outstanding > 0); i++) begin
      reads_before = env.board.reads;
      cycles(20);
    end
  endtask

  // Beats that the clauses in flight send next: one, or two for a pair
  function automatic int next_beats();
    tcs_flight flight;
    int word;
    int group;
    bit second;
    int count = 0;
    foreach (env.board.flights[token]) begin
      flight = env.board.flights[token];
      if (flight.next_beat == flight.beats_total)
        continue;
      flight.clause.locate(flight.next_beat, word, group, second);
      count += flight.clause.words[word].gradient ? 2 : 1;
    end
    return count;
  endfunction

  // Issue picks a ready slot in every cycle. With every clause's next beat or
  // pair gathered while issue was disabled, the read port stopped so that no
  // answer takes the gather SRAMs, and credits, return slots and descriptor
  // room to spare, the beats leave in consecutive cycles once it is enabled.
  task automatic send_gathered(int expected);
    int span;
    env.register_file.read_stall_until = now + 300;
    env.board.window_start = now + 1;
    env.board.window_end = now + 1 + expected + 40;
    env.board.window_beats = 0;
    env.sequencer.push_write(REG_CONTROL, 1);
    cycles(expected + 41);
    span = int'(env.board.window_last - env.board.window_first) + 1;
    if (env.board.window_beats != expected)
      bench_error($sformatf("%0d beats left in the issue burst, not the %0d gathered", env.board.window_beats, expected));
    else if (span != expected)
      bench_error($sformatf("the %0d beats of the issue burst took %0d cycles", expected, span));
  endtask

  // Returns held back until the burst arrive in every cycle of it, and so
  // keep write-back off the descriptor SRAMs.
  task automatic issue_burst(int clause_count, int held_clauses);
    // Clauses whose returns are held
    env.texture.hold_returns = held_clauses > 0;
    for (int i = 0; i < held_clauses; i++)
      env.sequencer.push_clause(env.generator.make());
    for (int i = 0; i < 2000 && (env.sequencer.busy() || !env.board.all_sent()); i++)
      cycles(1);
    if (!env.board.all_sent())
      fatal("the clauses with held returns were not sent");

    // Clauses gathered with issue disabled
    env.sequencer.push_write(REG_CONTROL, 0);
    for (int i = 0; i < clause_count; i++)
      env.sequencer.push_clause(env.generator.make());
    for (int i = 0; i < 600 && (env.sequencer.busy() || env.board.flights.num() < clause_count + held_clauses); i++)
      cycles(1);
    wait_gathered();
    if (env.board.flights.num() != clause_count + held_clauses || env.board.reads_outstanding > 0)
      fatal("the clauses of the issue burst were not taken and gathered");

    env.texture.hold_returns = 0;
    send_gathered(next_beats());
    env.register_file.read_stall_until = now;
  endtask

  task automatic push_words(int words);
    env.generator.words_min = words;
    env.generator.words_max = words;
    env.sequencer.push_clause(env.generator.make());
  endtask

  task automatic wait_taken(int count);
    for (int i = 0; i < 800 && (env.sequencer.busy() || env.board.flights.num() < count); i++)
      cycles(1);
    if (env.board.flights.num() != count)
      fatal($sformatf("%0d clauses were taken, not %0d", env.board.flights.num(), count));
  endtask

  // Every clause with beats left sends its next beat or pair in one burst,
  // so that clauses taken together stay in step from burst to burst.
  task automatic issue_round();
    env.register_file.read_stall_until = now;
    wait_gathered();
    send_gathered(next_beats());
    env.sequencer.push_write(REG_CONTROL, 0);
    cycles(20);
  endtask

  // Word loads asked for by many slots at once. Headers take the lowest free
  // slot, so a clause's slot is its place in the order sent. Slot first is
  // gathered while the slots below it still hold clauses that have sent every
  // beat, so issue keeps its pick. Clauses in every slot below it then join,
  // and all move in step, one burst each, starting at slot first and wrapping
  // round to slot 0. In the eighth burst slot first, the low ten slots and
  // slot other end their first word. The load of slot first waits for the
  // fetch-word SRAMs until the burst is over, and the others ask for theirs
  // behind it, below the load pointer.
  task automatic word_loads_together();
    int slots = env.model.wave_slots;
    int first = slots - 4;
    int other = slots - 6;
    env.generator.gradient_percent = 0;
    env.generator.full_mask_percent = 100;
    env.texture.latency_min = 30;
    env.texture.latency_max = 50;

    send_holding_returns(first, 1);
    env.sequencer.push_write(REG_CONTROL, 0);
    push_words(2);
    push_words(1);
    wait_taken(first + 2);
    wait_gathered();
    env.texture.hold_returns = 0;
    for (int i = 0; i < 3000 && env.board.flights.num() > 2; i++)
      cycles(1);
    if (env.board.flights.num() != 2)
      fatal("the clauses below slot first did not complete with issue disabled");

    for (int s = 0; s < first; s++)
      push_words(s < 10 || s == other ? 2 : 1);
    wait_taken(first + 2);
    for (int round = 0; round < 8; round++)
      issue_round();
    env.sequencer.push_write(REG_CONTROL, 1);
    env.register_file.read_stall_until = now;
    settle();
  endtask

  // Write-back works through a backlog of returns while sixteen beats leave
  // in a burst, so it reads the descriptor SRAMs in every cycle and all
  // sixteen descriptors wait in the queue. The return of one beat of the
  // burst then comes at once, and write-back takes its descriptor from the
  // queue with older entries still waiting ahead of it.
  task automatic descriptor_from_queue(int early);
    int returns_before;
    env.generator.gradient_percent = 0;
    env.generator.full_mask_percent = 100;
    env.texture.manual = 1;
    env.texture.latency_min = 1;
    env.texture.latency_max = 1;

    send_holding_returns(5, 1);
    env.texture.hold_returns = 0;
    env.sequencer.push_write(REG_CONTROL, 0);
    for (int i = 0; i < 16; i++)
      push_words(1);
    wait_taken(21);
    wait_gathered();

    returns_before = env.board.returns;
    foreach (env.texture.pending[i])
      env.texture.pending[i].released = 1;
    for (int i = 0; i < 200 && env.board.returns - returns_before < 40; i++)
      cycles(1);
    if (env.board.returns - returns_before != 40)
      fatal("the backlog of returns did not arrive");
    env.register_file.read_stall_until = now + 300;
    env.sequencer.push_write(REG_CONTROL, 1);
    for (int i = 0; i < 100 && env.texture.pending.size() < 16; i++)
      cycles(1);
    if (env.texture.pending.size() != 16)
      fatal("the burst behind the backlog of returns was not sent");
    env.texture.pending[early - 1].released = 1;
    cycles(60);
    env.texture.manual = 0;
    env.register_file.read_stall_until = now;
    settle();
  endtask

  // Gradient pairs queued behind a backlog of returns, as above. The credits
  // run out inside the eleventh pair, so in A0 the newest entry waits for its
  // second tag behind older queued entries while write-back goes on, and a
  // clause's header and word beat are taken during the run of pairs. The
  // completion of the fourth pair and the answer of the sixth pair's first
  // beat then come at once, and write-back takes both from the queue.
  task automatic pairs_from_queue();
    int clause_count = 12;
    int sent_beats;
    int span;
    int writes_before;
    tcs_clause clauses[$];
    tcs_flight fourth;
    tcs_flight sixth;
    $display("case pairs_from_queue at sclk cycle %0d", now);
    env.generator.gradient_percent = 0;
    env.generator.full_mask_percent = 100;
    env.generator.empty_components_percent = 0;
    env.texture.manual = 1;
    env.texture.latency_min = 1;
    env.texture.latency_max = 1;
    env.texture.credit_allowance = 0;

    // Sixty-four held returns, and every credit taken by them
    send_holding_returns(8, 1);
    env.texture.hold_returns = 0;
    env.sequencer.push_write(REG_CONTROL, 0);
    for (int i = 0; i < clause_count; i++) begin
      clauses.push_back(directed_clause("g"));
      env.sequencer.push_clause(clauses[i]);
    end
    wait_taken(8 + clause_count);
    wait_gathered();

    foreach (env.texture.pending[i])
      env.texture.pending[i].released = 1;
    for (int i = 0; i < 200 && env.texture.pending.size() > 0; i++)
      cycles(1);
    if (env.texture.pending.size() != 0)
      fatal("the backlog of returns did not arrive");
    credits_up_to(21);
    if (credits_free() != 21)
      fatal($sformatf("%0d credits free before the run of pairs, not 21", credits_free()));

    sent_beats = env.model.revision == REVISION_B0 ? 20 : 21;
    env.register_file.read_stall_until = now + 300;
    env.board.window_start = now + 1;
    env.board.window_end = now + 1 + sent_beats + 30;
    env.board.window_beats = 0;
    env.board.window_intake = 0;
    env.sequencer.push_write(REG_CONTROL, 1);
    env.sequencer.push_clause(directed_clause("pp"));
    for (int i = 0; i < sent_beats + 30 && env.board.window_beats < sent_beats; i++)
      cycles(1);

    // Released while write-back still works through the backlog
    writes_before = env.board.writes;
    fourth = env.board.flights[clauses[3].token];
    sixth = env.board.flights[clauses[5].token];
    $display("completion of the fourth pair on %h and answer of the sixth pair on %h released at sclk cycle %0d",
             fourth.tags[1], sixth.tags[0], now);
    env.texture.release_tag(fourth.tags[1]);
    env.texture.release_tag(sixth.tags[0]);
    cycles(20);
    if (env.board.writes == writes_before)
      bench_error("write-back stopped after the run of pairs, with the newest queue entry short of its second tag in A0");

    while (now < env.board.window_end)
      cycles(1);
    span = int'(env.board.window_last - env.board.window_first) + 1;
    if (env.board.window_beats != sent_beats)
      fatal($sformatf("%0d beats left in the run of pairs, not %0d", env.board.window_beats, sent_beats));
    if (span != sent_beats)
      bench_error($sformatf("the %0d beats of the run of pairs took %0d cycles", sent_beats, span));
    if (env.board.window_intake < 2)
      fatal("no header and word beat were taken during the run of pairs");
    if (env.model.revision == REVISION_A0 && !env.board.pair_open)
      fatal("the eleventh pair did not wait for a credit");

    credits_up_to(1);
    env.texture.manual = 0;
    env.texture.credit_allowance = -1;
    env.register_file.read_stall_until = now;
    settle();
  endtask

  task automatic run_burst();
    cycle_limit = 12000;
    start();
    load_credits(CREDITS_MAX);

    // Enough traffic that every tag after it comes from the ring macro
    env.generator.gradient_percent = 30;
    env.generator.words_min = 1;
    env.generator.words_max = 4;
    env.texture.latency_min = 2;
    env.texture.latency_max = 20;
    live_limit = 6;
    feeding = 1;
    cycles(800);
    feeding = 0;
    settle();
    if (env.board.beats < RET_SLOTS)
      bench_error($sformatf("only %0d beats were sent before the issue bursts", env.board.beats));

    // The bursts' own returns come long after them.
    env.generator.words_max = 1;
    for (int round = 0; round < 3; round++) begin
      env.texture.latency_min = 120;
      env.texture.latency_max = 160;
      issue_burst(env.model.wave_slots - 8 - 8 * round, 8 * round);
      env.texture.latency_min = 2;
      env.texture.latency_max = 20;
      settle();
    end

    word_loads_together();

    // The return of the tenth beat lets the queue write its head once, so
    // eight live entries stand ahead of the one taken. Each case sends 56
    // beats, so the second finds the queue head in the other half of the
    // queue.
    descriptor_from_queue(10);
    descriptor_from_queue(10);
    pairs_from_queue();
    finish_quiet();
  endtask

  // Spurious returns in mid-traffic, which set STATUS[1] in B0, then an sclk
  // reset alone, which clears it, and a STATUS read in the first cycle after
  // the reset, at edge 4 after srst_n is first sampled high. A spurious return
  // sampled at that same edge shows in the read.
  task automatic pulse_sclk_reset(int low_cycles, bit drop_at_first_edge);
    int spurious_before = env.board.spurious;
    longint first_edge;
    env.texture.spurious_percent = 30;
    cycles(60);
    env.texture.spurious_percent = 0;
    if (env.board.spurious == spurious_before)
      bench_error("no spurious return came before the sclk reset");
    feeding = 0;
    srst_n = 0;
    cycles(low_cycles);
    srst_n = 1;
    first_edge = now + 5;
    env.sequencer.idle_percent = 0;
    env.sequencer.push_read(REG_STATUS, 1, 0, 32'hFFFF_FFFD);
    if (drop_at_first_edge)
      env.texture.spurious_edge = first_edge;
    env.sequencer.push_clause(env.generator.make());
    env.sequencer.push_read(REG_CONTROL);
    env.sequencer.push_read(REG_CREDITS);
    env.sequencer.push_read(REG_STATUS);
    while (env.board.in_reset)
      cycles(1);
    cycles(2);
    env.sequencer.idle_percent = 10;
    if (env.board.first_read_taken != first_edge)
      bench_error($sformatf("the first read after the sclk reset was taken at edge %0d, not in the first cycle at edge %0d",
                            env.board.first_read_taken, first_edge));
  endtask

  task automatic sclk_reset_alone(int low_cycles);
    feeding = 0;
    srst_n = 0;
    cycles(low_cycles);
    srst_n = 1;
    while (env.board.in_reset)
      cycles(1);
  endtask

  // Clauses sent in full with their returns held. Released together, the
  // returns arrive in consecutive cycles.
  task automatic send_holding_returns(int clause_count, int words);
    env.texture.hold_returns = 1;
    for (int i = 0; i < clause_count; i++)
      push_words(words);
    wait_taken(clause_count);
    for (int i = 0; i < 4000 && !env.board.all_sent(); i++)
      cycles(1);
    if (!env.board.all_sent())
      fatal("the clauses with held returns were not sent");
  endtask

  // A reset while write-back works through the last row of the tag ring,
  // with every tag returned in one burst since the reset before. After it,
  // the eight returns of one word arrive together, so write-back falls a row
  // behind the arriving tags before it has read any row of the ring.
  task automatic reset_in_last_ring_row();
    int writes_before;
    env.generator.gradient_percent = 0;
    env.generator.full_mask_percent = 100;
    env.generator.empty_components_percent = 0;
    env.texture.latency_min = 1;
    env.texture.latency_max = 1;
    sclk_reset_alone(3);
    writes_before = env.board.writes;
    send_holding_returns(RET_SLOTS / 64, 8);
    env.texture.hold_returns = 0;
    for (int i = 0; i < 2000 && env.board.writes - writes_before < RET_SLOTS - 4; i++)
      cycles(1);
    if (env.board.writes - writes_before < RET_SLOTS - 4)
      fatal("the returned tags were not written back");
    env.register_file.write_stall_until = now + 1000;
    cycles(10);
    sclk_reset_alone(3);
    send_holding_returns(1, 1);
    env.texture.hold_returns = 0;
    settle(400);
  endtask

  task automatic run_reset_sclk();
    cycle_limit = 10000;
    start();
    load_credits(16);
    env.generator.gradient_percent = 30;
    env.generator.words_min = 1;
    env.generator.words_max = 8;
    env.register_file.write_ready.set(60, 3);
    feeding = 1;
    cycles(600);
    pulse_sclk_reset(6, 0);
    env.register_file.write_ready.set(60, 3);
    feeding = 1;
    cycles(500);
    pulse_sclk_reset(1, 1);
    env.register_file.write_ready.set(20, 10);
    feeding = 1;
    cycles(500);
    pulse_sclk_reset(30, 0);
    env.register_file.write_ready.set(100, 1);
    feeding = 1;
    cycles(400);
    feeding = 0;
    settle();
    reset_in_last_ring_row();
    finish_quiet();
    if (env.board.resets != 6)
      bench_error($sformatf("%0d sclk resets seen, not 6", env.board.resets));
  endtask

  task automatic run_reset_fclk();
    int lengths[4] = '{1, 3, 8, 20};
    cycle_limit = 6000;
    start();
    env.generator.gradient_percent = 30;
    env.generator.words_min = 1;
    env.generator.words_max = 8;
    feeding = 1;
    foreach (lengths[i]) begin
      cycles(env.random.range(150, 300));
      @(negedge fclk);
      frst_n = 0;
      repeat (lengths[i]) @(negedge fclk);
      frst_n = 1;
    end
    cycles(300);
    finish_quiet();
    if (env.passthrough.resets != 5 || env.passthrough.zero_checks == 0)
      bench_error("the fclk resets were not all seen");
  endtask

  // Scan shift at 100 MHz on both clocks, with scan_en high and both resets
  // inactive. The scoreboard is parked in its reset state, because the
  // functional ports carry nothing while the chains shift. A random fill finds
  // each chain's delay and polarity at scan_out, then an alternating pattern
  // toggles every scan flop at every edge, long enough to fill and drain the
  // longest chain twice over. The RTL ties scan_out low, so the chains are
  // compared only when +scan_chains=N says how many the netlist has.
  task automatic run_shift();
    localparam int LONGEST = 512;
    localparam int FILL = LONGEST + 64;
    localparam int TOGGLE = 2 * LONGEST;
    int chains = 0;
    int delay[64];
    bit invert[64];
    int found = 0;
    int compared = 0;
    int moved = 0;
    logic [63:0] sent[$];
    logic [63:0] seen[$];

    void'($value$plusargs("scan_chains=%d", chains));
    if (chains < 0 || chains > 64)
      fatal($sformatf("+scan_chains=%0d, but the block has 64 scan ports", chains));
    sclk_period = 10.0;
    fclk_period = 10.0;
    cycle_limit = FILL + TOGGLE + 100;
    srst_n = 1;
    frst_n = 1;
    scan_en = 1;
    env.board.in_reset = 1;
    env.board.first_low = NEVER;
    env.board.last_low = NEVER - 8;

    // Random fill
    $display("FIGURE shift_fill_ns %0.1f", $realtime);
    for (int k = 0; k < FILL + TOGGLE; k++) begin
      @(negedge sclk);
      if (k == FILL)
        $display("FIGURE shift_toggle_ns %0.1f", $realtime);
      seen.push_back(scan_out);
      if (scan_out !== '0)
        moved++;
      if (k < FILL)
        scan_in = {env.random.next(), env.random.next()};
      else
        scan_in = k % 2 ? '1 : '0;
      sent.push_back(scan_in);
    end
    $display("FIGURE shift_end_ns %0.1f", $realtime);

    // Delay and polarity of each chain, from the fill
    for (int chain = 0; chain < chains; chain++) begin
      delay[chain] = 0;
      for (int length = 1; length <= LONGEST && delay[chain] == 0; length++) begin
        bit flip = seen[length][chain] ^ sent[0][chain];
        bit match = 1;
        for (int k = length; k < FILL && match; k++)
          match = seen[k][chain] === (sent[k - length][chain] ^ flip);
        if (match) begin
          delay[chain] = length;
          invert[chain] = flip;
        end
      end
      if (delay[chain] == 0) begin
        bench_error($sformatf("scan chain %0d: scan_out follows scan_in at no delay up to %0d shifts", chain, LONGEST));
        continue;
      end
      found++;

      // Every later shift, the toggling ones included
      for (int k = FILL; k < FILL + TOGGLE; k++) begin
        compared++;
        if (seen[k][chain] !== (sent[k - delay[chain]][chain] ^ invert[chain])) begin
          bench_error($sformatf("scan chain %0d: scan_out at shift %0d is not scan_in of %0d shifts before",
                                chain, k, delay[chain]));
          break;
        end
      end
      $display("scan chain %0d: %0d flops%s", chain, delay[chain], invert[chain] ? ", inverting" : "");
    end
    for (int chain = chains; chain < 64; chain++)
      foreach (seen[k])
        if (seen[k][chain] !== 1'b0) begin
          bench_error($sformatf("scan_out[%0d] is not held low, though no chain is expected on it", chain));
          break;
        end
    $display("shift: %0d of %0d chains found, %0d bits compared after the fill, scan_out moved in %0d of %0d shifts",
             found, chains, compared, moved, FILL + TOGGLE);
  endtask

  task automatic watchdog();
    forever begin
      cycles(1);
      if (now > cycle_limit)
        fatal($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      if (!env.board.in_reset && !env.board.idle() && now - env.board.last_activity > 2500)
        fatal($sformatf("watchdog: no transfer for 2500 cycles with %0d clauses made, %0d in flight, %0d beats at the texture unit, %0d of %0d credits taken, %0d returns to write, %0d reads and %0d responses outstanding, %0d beats queued at the sequencer",
                        env.generator.live.size(), env.board.clauses_in_flight, env.texture.pending.size(), env.texture.entries_used,
                        env.texture.capacity, env.board.pending_writes, env.board.reads_outstanding,
                        env.board.responses.size(), env.sequencer.queue.size() + env.sequencer.valid));
    end
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", sclk_period));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("revision=%s", revision));
    env = new(64'(seed) ^ 64'(name_hash(test)), revision == "B0" ? REVISION_B0 : REVISION_A0);
    fork
      forever #(sclk_period / 2.0) sclk = ~sclk;
      begin
        #(0.37);
        forever #(fclk_period / 2.0) fclk = ~fclk;
      end
      watchdog();
    join_none
    $display("test %s, seed %0d, revision %s, sclk period %0.3f ns", test, seed, revision, sclk_period);
    if (revision != "A0" && revision != "B0")
      fatal({"unknown revision ", revision});
    case (test)
      "workload": run_workload(0, 8, 16, "fetch_cycles");
      "gradient": run_workload(100, 4, 32, "gradient_fetch_cycles");
      "latency": run_latency();
      "pairs": run_pairs();
      "stalls": run_stalls();
      "backpressure": run_backpressure();
      "ooo": run_ooo();
      "full": run_full();
      "last_word": run_last_word();
      "config": run_config();
      "reset_sclk": run_reset_sclk();
      "reset_fclk": run_reset_fclk();
      "burst": run_burst();
      "shift": run_shift();
      default: fatal({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
