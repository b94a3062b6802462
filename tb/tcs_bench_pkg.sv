// Bus-functional models and scoreboard of the tcs testbench
package tcs_bench_pkg;
  import tcs_model_pkg::*;

  // A gradient pair may wait this many cycles after its last credit or
  // return-slot stall, which covers the path from tex_credit to tex_req_valid.
  localparam int PAIR_STALL_SLACK = 8;

  // Credits sampled and tags freed this many cycles ago or less may not be
  // visible to the issue loop yet.
  localparam int ISSUE_LAG = 4;

  // With two credits and two return slots free, a held beat or pair leaves
  // this many cycles after the credit or freed tag that brought the later
  // count to two, at the latest.
  localparam int ISSUE_WAIT = 4;

  // A return sampled this many edges or more before the edge that samples a
  // STATUS response shows in that response, and a later one in the next.
  localparam int STATUS_READ_CUT = 4;

  // Beats that a clause with work left may see other clauses send, per slot
  localparam int FAIRNESS_BEATS_PER_SLOT = 8;

  // A word beat of a clause already taken needs no wavefront slot. The block
  // registers its valid at the first edge that offers it and can raise its
  // ready flop at the next, so such a beat is taken at most this many edges
  // after the first edge that offers it, even with every slot busy.
  localparam int LAST_WORD_WAIT = 2;

  // Beats that may still leave after CONTROL.enable is written to 0
  localparam int ISSUE_GRACE = 12;

  // Cycles without a return beat after which a return that writes nothing,
  // with no unwritten return ahead of it, is taken as counted. A return beat
  // takes the return SRAMs from write-back, so only such cycles count.
  localparam int SILENT_SLACK = 16;

  // Edges after the last return beat, with rf_wr_ready high, before
  // write-back must send a beat at every edge. The beat holds the return
  // SRAMs in the cycle after it is sampled, and a pick reaches the write port
  // two edges later.
  localparam int DRAIN_LAG = 3;

  // Gather-SRAM work seen at the ports. A request beat at the pins read its
  // gather row exactly GATHER_READ_LEAD edges before. An answer sampled at the
  // pin writes its row GATHER_WRITE_LAG or more edges later, and at any edge at
  // most GATHER_BACKLOG answers sampled that long ago are still unwritten.
  localparam int GATHER_READ_LEAD = 2;
  localparam int GATHER_WRITE_LAG = 2;
  localparam int GATHER_BACKLOG = 2;

  // Figures print to 0.01. A sustained window runs this many cycles for each
  // cycle of the bound, which keeps the GATHER_BACKLOG error under half of
  // that while under 4% of the window is idle.
  localparam real FIGURE_RESOLUTION = 0.01;
  localparam int  SUSTAINED_WINDOW_PER_CYCLE = 440;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  longint      now;
  int unsigned error_count;

  function automatic void bench_error(string message);
    error_count++;
    $display("BENCH FAIL at sclk cycle %0d: %s", now, message);
    $error("%s", message);
  endfunction

  typedef struct {
    bit          srst_n;
    bit          unknown;
    bit          seq_in_valid;
    bit          seq_in_ready;
    intake_t     seq_in_data;
    bit          seq_wake_valid;
    logic [15:0] seq_wake_data;
    bit          seq_rsp_valid;
    logic [31:0] seq_rsp_data;
    bit          rf_rd_req_valid;
    bit          rf_rd_req_ready;
    rf_address_t rf_rd_req_addr;
    bit          rf_rd_valid;
    bit          rf_wr_valid;
    bit          rf_wr_ready;
    rf_address_t rf_wr_addr;
    logic [31:0] rf_wr_mask;
    lanes_t      rf_wr_data;
    bit          tex_req_valid;
    request_t    tex_req_data;
    bit          tex_credit;
    bit          tex_ret_valid;
  } sample_t;

  typedef struct {
    intake_t     beat;
    bit          has_expect;
    logic [31:0] value;
    logic [31:0] care;
    int          gap;
    bit          timed;
  } intake_item_t;

  typedef enum {TAG_FREE, TAG_OUT, TAG_WRITE_PENDING, TAG_SILENT} tag_state_t;

  typedef class tcs_scoreboard;

  class tcs_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function lanes_t lanes();
      lanes_t value;
      for (int i = 0; i < 32; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction

    function intake_t intake();
      intake_t value;
      for (int i = 0; i < 5; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction

    function return_t returned();
      return_t value;
      for (int i = 0; i < 33; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction

    function logic [543:0] fabric();
      logic [543:0] value;
      for (int i = 0; i < 17; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  // Legal random clauses. Reads avoid every register that a live clause of
  // the same wavefront writes, and destinations avoid every register that
  // such a clause reads or writes, unless two words split one destination by
  // disjoint component masks.
  class tcs_clause_generator;
    tcs_random   random;
    tcs_clause   live[$];
    int unsigned serial;
    logic [15:0] token;

    int words_min = 1;
    int words_max = 8;
    int gradient_percent = 0;
    int full_mask_percent = 80;
    int empty_components_percent = 5;
    int share_percent = 10;
    int reuse_percent = 30;
    int wavefronts = 64;
    // "g" or "p" for each word, in order, where a directed case needs them
    string word_kinds = "";

    function new(tcs_random random);
      this.random = random;
      serial = 0;
      token = 16'h0100;
    endfunction

    function void reset();
      live.delete();
    endfunction

    function void retire(logic [15:0] done);
      for (int i = 0; i < live.size(); i++)
        if (live[i].token == done) begin
          live.delete(i);
          return;
        end
    endfunction

    function logic [63:0] make_mask();
      logic [63:0] mask;
      int pick;
      if (random.chance(full_mask_percent))
        return '1;
      if (random.chance(3))
        return '0;
      for (int group = 0; group < 8; group++) begin
        pick = random.range(0, 9);
        if (pick < 6)
          mask[8*group +: 8] = 8'hFF;
        else if (pick < 8)
          mask[8*group +: 8] = 8'h00;
        else
          mask[8*group +: 8] = 8'(random.next());
      end
      return mask;
    endfunction

    function int pick_register(bit [3:0] written[256], bit read[256], bit for_write);
      int candidate;
      for (int attempt = 0; attempt < 64; attempt++) begin
        candidate = random.range(0, 255);
        if (written[candidate] == 0 && !(for_write && read[candidate]))
          return candidate;
      end
      for (int r = 0; r < 256; r++)
        if (written[r] == 0 && !(for_write && read[r]))
          return r;
      return -1;
    endfunction

    function bit fill(tcs_clause clause);
      bit [3:0] written[256];
      bit read[256];
      fetch_word_t fetch;
      int chosen;
      int earlier;
      logic [3:0] spare;
      for (int r = 0; r < 256; r++) begin
        written[r] = 0;
        read[r] = 0;
      end
      foreach (live[i])
        if (live[i].wavefront == clause.wavefront)
          for (int w = 0; w < live[i].word_count; w++) begin
            written[live[i].words[w].destination] |= live[i].words[w].components;
            read[live[i].words[w].coordinate] = 1;
            if (live[i].words[w].gradient)
              read[live[i].words[w].gradient_register] = 1;
          end
      for (int w = 0; w < clause.word_count; w++) begin
        if (w < word_kinds.len())
          fetch.gradient = word_kinds[w] == "g";
        else
          fetch.gradient = random.chance(gradient_percent);
        fetch.operation = 5'(random.next());
        fetch.resource = 8'(random.next());
        fetch.sampler = 5'(random.next());
        fetch.format = 2'(random.next());
        fetch.offsets = {clause.serial[11:0], 3'(w)};
        fetch.components = random.chance(empty_components_percent) ? 4'h0 : 4'(random.range(1, 15));

        if (w > 0 && random.chance(reuse_percent))
          fetch.coordinate = clause.words[random.range(0, w - 1)].coordinate;
        else begin
          chosen = pick_register(written, read, 0);
          if (chosen < 0)
            return 0;
          fetch.coordinate = 8'(chosen);
        end
        read[fetch.coordinate] = 1;
        fetch.gradient_register = 8'(random.next());
        if (fetch.gradient) begin
          chosen = pick_register(written, read, 0);
          if (chosen < 0)
            return 0;
          fetch.gradient_register = 8'(chosen);
          read[fetch.gradient_register] = 1;
        end

        chosen = -1;
        if (w > 0 && fetch.components != 0 && random.chance(share_percent)) begin
          earlier = random.range(0, w - 1);
          spare = ~written[clause.words[earlier].destination];
          if (spare != 0 && !read[clause.words[earlier].destination]) begin
            chosen = clause.words[earlier].destination;
            fetch.components = spare & 4'(random.range(1, 15));
            if (fetch.components == 0)
              fetch.components = spare;
          end
        end
        if (chosen < 0)
          chosen = pick_register(written, read, 1);
        if (chosen < 0)
          return 0;
        fetch.destination = 8'(chosen);
        written[fetch.destination] |= fetch.components;
        clause.words[w] = fetch;
      end
      return 1;
    endfunction

    function tcs_clause make();
      tcs_clause clause;
      clause = new();
      clause.word_count = random.range(words_min, words_max);
      clause.execution = make_mask();
      for (int attempt = 0; attempt < 64; attempt++) begin
        clause.wavefront = 6'(attempt == 0 ? random.range(0, wavefronts - 1) : random.range(0, 63));
        clause.serial = serial;
        if (fill(clause)) begin
          adopt(clause);
          return clause;
        end
      end
      bench_error("the clause generator found no free registers");
      return clause;
    endfunction

    function string conflict(tcs_clause clause);
      string reason;
      reason = clause_conflict(clause, clause);
      if (reason != "")
        return reason;
      foreach (live[i]) begin
        reason = clause_conflict(live[i], clause);
        if (reason != "")
          return reason;
      end
      return "";
    endfunction

    // Every clause sent gets a fresh serial, token and offsets, so that a
    // request beat names its fetch word by its texel offsets.
    function void adopt(tcs_clause clause);
      string reason;
      clause.serial = serial++;
      clause.token = token++;
      for (int w = 0; w < clause.word_count; w++)
        clause.words[w].offsets = {clause.serial[11:0], 3'(w)};
      reason = conflict(clause);
      if (reason != "")
        bench_error({"the bench built a clause outside the register rules: ", reason});
      live.push_back(clause);
    endfunction

    // Directed clauses: "clause WAVEFRONT EXECUTION legal|illegal", then one
    // "word KIND OPERATION RESOURCE SAMPLER COORDINATE GRADIENT DESTINATION
    // COMPONENTS FORMAT" line per fetch word and "end".
    function void read_directed(string path, ref tcs_clause clauses[$], ref bit legal[$]);
      int file;
      string line;
      string kind;
      string verdict;
      int wavefront;
      logic [63:0] execution;
      int operation, resource, sampler, coordinate, gradient, destination, format;
      logic [3:0] components;
      tcs_clause clause;
      fetch_word_t fetch;
      file = $fopen(path, "r");
      if (file == 0) begin
        bench_error({"cannot read ", path});
        return;
      end
      clause = null;
      while (!$feof(file)) begin
        line = "";
        void'($fgets(line, file));
        if (line.len() == 0 || line.substr(0, 0) == "#" || line.substr(0, 0) == "\n")
          continue;
        if (line.substr(0, 5) == "clause") begin
          if ($sscanf(line, "clause %d %h %s", wavefront, execution, verdict) != 3)
            bench_error({"unreadable clause line: ", line});
          clause = new();
          clause.wavefront = 6'(wavefront);
          clause.execution = execution;
          clause.word_count = 0;
          legal.push_back(verdict == "legal");
        end else if (line.substr(0, 3) == "word" && clause != null) begin
          if ($sscanf(line, "word %s %d %d %d %d %d %d %b %d", kind, operation, resource, sampler,
                      coordinate, gradient, destination, components, format) != 9)
            bench_error({"unreadable word line: ", line});
          fetch.gradient = (kind == "g");
          fetch.operation = 5'(operation);
          fetch.resource = 8'(resource);
          fetch.sampler = 5'(sampler);
          fetch.coordinate = 8'(coordinate);
          fetch.gradient_register = 8'(gradient);
          fetch.destination = 8'(destination);
          fetch.components = components;
          fetch.format = 2'(format);
          fetch.offsets = '0;
          clause.words[clause.word_count] = fetch;
          clause.word_count++;
        end else if (line.substr(0, 2) == "end" && clause != null) begin
          clauses.push_back(clause);
          clause = null;
        end
      end
      $fclose(file);
    endfunction
  endclass

  // Sequencer: holds each beat until it is taken, with idle cycles between
  class tcs_sequencer;
    tcs_random    random;
    intake_item_t queue[$];
    intake_item_t current;
    bit           valid;
    bit           offering_junk;
    intake_t      data;
    int           idle_percent = 10;

    // Edges from the first edge that offers a timed beat to the edge that
    // takes it
    longint       offered_edge;
    bit           timed_taken;
    longint       timed_wait;

    function new(tcs_random random);
      this.random = random;
      timed_taken = 0;
      valid = 0;
      offering_junk = 0;
      data = '0;
    endfunction

    function void reset();
      queue.delete();
      valid = 0;
      offering_junk = 0;
    endfunction

    function bit busy();
      return valid || queue.size() > 0;
    endfunction

    function void push(intake_t beat, bit has_expect = 0, logic [31:0] value = '0, logic [31:0] care = '0);
      intake_item_t item;
      item.beat = beat;
      item.has_expect = has_expect;
      item.value = value;
      item.care = care;
      item.gap = 0;
      item.timed = 0;
      queue.push_back(item);
    endfunction

    // Bits that no field names are filled at random. The last word beat can
    // follow the beat before it after gap idle cycles, and be timed.
    function void push_clause(tcs_clause clause, int last_gap = 0, bit time_last = 0);
      intake_t beat;
      beat = random.intake();
      beat[159:158] = 2'b00;
      beat[157:155] = 3'(clause.word_count - 1);
      beat[154:149] = clause.wavefront;
      beat[148:133] = clause.token;
      beat[63:0] = clause.execution;
      push(beat);
      for (int pair = 0; pair < (clause.word_count + 1) / 2; pair++) begin
        beat = random.intake();
        beat[63:0] = clause.words[2*pair];
        if (2*pair + 1 < clause.word_count)
          beat[127:64] = clause.words[2*pair + 1];
        push(beat);
      end
      queue[$].gap = last_gap;
      queue[$].timed = time_last;
    endfunction

    function void push_write(logic [7:0] address, logic [31:0] value);
      intake_t beat;
      beat = random.intake();
      beat[159:158] = 2'b10;
      beat[143:136] = address;
      beat[31:0] = value;
      push(beat);
    endfunction

    // A word beat outside a clause, with a register address where a read
    // has one
    function void push_stray(logic [7:0] address);
      intake_t beat;
      beat = random.intake();
      beat[159:158] = 2'b01;
      beat[143:136] = address;
      push(beat);
    endfunction

    function void push_read(logic [7:0] address, bit has_expect = 0, logic [31:0] value = '0,
                            logic [31:0] care = '1);
      intake_t beat;
      beat = random.intake();
      beat[159:158] = 2'b11;
      beat[143:136] = address;
      push(beat, has_expect, value, care);
    endfunction

    // In reset the sequencer offers junk, which the block must not take and
    // which is withdrawn when the reset ends.
    function void step(bit taken, bit in_reset, bit junk);
      if (taken && current.timed) begin
        timed_taken = 1;
        timed_wait = now - offered_edge;
      end
      if (taken || offering_junk)
        valid = 0;
      offering_junk = 0;
      if (in_reset) begin
        valid = junk && random.chance(50);
        offering_junk = valid;
        data = random.intake();
        return;
      end
      if (!valid && queue.size() > 0 && queue[0].gap > 0)
        queue[0].gap--;
      else if (!valid && queue.size() > 0 && !random.chance(idle_percent)) begin
        current = queue.pop_front();
        valid = 1;
        data = current.beat;
        offered_edge = now + 1;
      end
      if (!valid)
        data = random.intake();
    endfunction
  endclass

  // Ready level held for random runs of cycles
  class tcs_ready_pattern;
    tcs_random random;
    int        percent = 100;
    int        longest_run = 1;
    bit        level;
    int        left;

    function new(tcs_random random);
      this.random = random;
      level = 1;
      left = 0;
    endfunction

    function void set(int percent, int longest_run);
      this.percent = percent;
      this.longest_run = longest_run;
      left = 0;
    endfunction

    function bit next();
      if (left <= 0) begin
        level = random.chance(percent);
        left = random.range(1, longest_run);
      end
      left--;
      return level;
    endfunction
  endclass

  // Register file: answers reads in order after a random latency
  class tcs_register_file;
    tcs_random        random;
    tcs_predictor     predictor;
    tcs_ready_pattern read_ready;
    tcs_ready_pattern write_ready;
    rf_address_t      read_address[$];
    longint           read_due[$];
    int               read_latency_min = 1;
    int               read_latency_max = 4;
    longint           read_stall_until;
    longint           write_stall_until;
    int               stall_after = 0;
    int               stall_length = 0;

    bit     rd_req_ready;
    bit     rd_valid;
    lanes_t rd_data;
    bit     wr_ready;

    function new(tcs_random random, tcs_predictor predictor);
      this.random = random;
      this.predictor = predictor;
      read_ready = new(random);
      write_ready = new(random);
      read_stall_until = 0;
      write_stall_until = 0;
      rd_req_ready = 0;
      rd_valid = 0;
      rd_data = '0;
      wr_ready = 0;
    endfunction

    function void reset();
      read_address.delete();
      read_due.delete();
      read_stall_until = 0;
      write_stall_until = 0;
    endfunction

    function void request(rf_address_t address);
      longint due;
      due = now + random.range(read_latency_min, read_latency_max);
      if (read_due.size() > 0 && due <= read_due[$])
        due = read_due[$] + 1;
      read_address.push_back(address);
      read_due.push_back(due);
      if (stall_after > 0) begin
        stall_after--;
        if (stall_after == 0)
          read_stall_until = now + 1 + stall_length;
      end
    endfunction

    function void step(bit junk);
      rd_valid = 0;
      rd_data = random.lanes();
      if (junk) begin
        rd_valid = random.chance(50);
        rd_req_ready = random.chance(50);
        wr_ready = random.chance(50);
        return;
      end
      if (read_due.size() > 0 && read_due[0] <= now + 1) begin
        rd_valid = 1;
        rd_data = predictor.register_value(read_address[0]);
        void'(read_address.pop_front());
        void'(read_due.pop_front());
      end
      rd_req_ready = read_ready.next() && now + 1 >= read_stall_until;
      wr_ready = write_ready.next() && now + 1 >= write_stall_until;
    endfunction
  endclass

  class tcs_texture_entry;
    logic [7:0] tag;
    request_t   beat;
    lanes_t     gradients;
    longint     due;
    bit         waiting;
    bit         released;
  endclass

  // Texture unit: one entry per credit, returns in any order
  class tcs_texture_unit;
    tcs_random        random;
    tcs_predictor     predictor;
    tcs_scoreboard    board;
    tcs_texture_entry pending[$];
    tcs_texture_entry partner;
    longint           owed[$];
    int               capacity;
    int               entries_used;
    longint           last_credit_edge;
    longint           last_request_edge;
    bit               bursting;
    int               most_pending;

    int latency_min = 4;
    int latency_max = 30;
    int credit_delay_min = 2;
    int credit_delay_max = 8;
    int credit_gap = 1;
    int credit_limit = -1;
    bit hold_credits;
    int credit_allowance = -1;
    longint spurious_edge = -1;
    bit hold_returns;
    bit burst_returns;
    int free_slot_target = 0;
    bit manual;
    int spurious_percent = 0;
    int flag_noise_percent = 0;
    bit extra_credit;

    bit         credit;
    bit         drove_extra;
    bit         ret_valid;
    return_t    ret_data;
    bit         drove_spurious;
    logic [7:0] drove_tag;
    logic [7:0] last_returned;
    int         duplicates;
    int         answered_again;
    int         never_sent;
    int         sweep_left;

    function new(tcs_random random, tcs_predictor predictor);
      this.random = random;
      this.predictor = predictor;
      credit = 0;
      ret_valid = 0;
      ret_data = '0;
      most_pending = 0;
      duplicates = 0;
      answered_again = 0;
      never_sent = 0;
      last_returned = 0;
      drove_tag = 0;
      reset();
    endfunction

    function void reset();
      pending.delete();
      owed.delete();
      partner = null;
      capacity = CREDITS_RESET;
      entries_used = 0;
      last_credit_edge = now;
      last_request_edge = now;
      bursting = 0;
      hold_credits = 0;
      credit_allowance = -1;
      spurious_edge = -1;
      hold_returns = 0;
      extra_credit = 0;
      drove_extra = 0;
      drove_spurious = 0;
      sweep_left = 0;
    endfunction

    function void accept(request_t beat);
      tcs_texture_entry entry;
      if (entries_used >= capacity)
        bench_error($sformatf("request beat sent with no credit: all %0d texture entries are taken", capacity));
      entries_used++;
      last_request_edge = now;
      owed.push_back(now + random.range(credit_delay_min, credit_delay_max));
      entry = new();
      entry.tag = request_tag(beat);
      entry.beat = beat;
      entry.gradients = '0;
      entry.due = now + random.range(latency_min, latency_max);
      entry.waiting = 0;
      entry.released = 0;
      // The coordinate beat of a pair is answered once its gradients are in.
      if (request_pair(beat) && !request_second(beat)) begin
        entry.waiting = 1;
        partner = entry;
      end else if (request_second(beat) && partner != null) begin
        partner.gradients = beat[1023:0];
        partner.waiting = 0;
        if (partner.due <= now)
          partner.due = now + 1;
        partner = null;
      end
      pending.push_back(entry);
      if (pending.size() > most_pending)
        most_pending = pending.size();
    endfunction

    function void release_tag(logic [7:0] tag);
      foreach (pending[i])
        if (pending[i].tag == tag)
          pending[i].released = 1;
    endfunction

    // The coordinate beat of a pair answered before its gradient beat is
    // sent, with the gradients that the register file holds. Returns 0 when
    // no such beat waits on the tag.
    function bit answer_early(logic [7:0] tag, lanes_t gradients);
      foreach (pending[i])
        if (pending[i].tag == tag && pending[i].waiting) begin
          pending[i].gradients = gradients;
          pending[i].waiting = 0;
          pending[i].released = 1;
          if (pending[i].due <= now)
            pending[i].due = now + 1;
          partner = null;
          return 1;
        end
      return 0;
    endfunction

    function void credit_step();
      int earliest;
      if (extra_credit) begin
        credit = 1;
        drove_extra = 1;
        extra_credit = 0;
        return;
      end
      if (hold_credits || credit_allowance == 0 || owed.size() == 0 || now + 1 - last_credit_edge < credit_gap)
        return;
      if (credit_limit >= 0 && capacity - entries_used + 1 > credit_limit)
        return;
      earliest = 0;
      foreach (owed[i])
        if (owed[i] < owed[earliest])
          earliest = i;
      if (owed[earliest] > now + 1)
        return;
      owed.delete(earliest);
      credit = 1;
      last_credit_edge = now + 1;
      if (credit_allowance > 0)
        credit_allowance--;
    endfunction

    function int due_count();
      int count = 0;
      foreach (pending[i])
        if (!pending[i].waiting && pending[i].due <= now + 1 && (!manual || pending[i].released))
          count++;
      return count;
    endfunction

    function void return_step();
      int chosen;
      bit quiet;
      tcs_texture_entry entry;
      logic [7:0] tag;
      // A return of a tag that is not outstanding at a chosen edge, with the
      // block idle or just out of reset
      if (now + 1 == spurious_edge) begin
        ret_valid = 1;
        drove_spurious = 1;
        drove_tag = 8'h3C;
        ret_data[1031:1024] = drove_tag;
        return;
      end
      if (hold_returns)
        return;
      // A sweep returns every tag once, in order, while none is outstanding.
      if (sweep_left > 0) begin
        ret_valid = 1;
        drove_spurious = 1;
        drove_tag = 8'(RET_SLOTS - sweep_left);
        ret_data[1031:1024] = drove_tag;
        sweep_left--;
        return;
      end
      quiet = now - last_request_edge >= 40;
      if (free_slot_target > 0 && !quiet && pending.size() < RET_SLOTS + 1 - free_slot_target)
        return;
      if (burst_returns) begin
        if (!bursting && (due_count() >= 32 || (quiet && due_count() > 0)))
          bursting = 1;
        if (bursting && due_count() == 0)
          bursting = 0;
        if (!bursting)
          return;
      end
      chosen = -1;
      foreach (pending[i])
        if (!pending[i].waiting && pending[i].due <= now + 1 && (!manual || pending[i].released))
          if (chosen < 0 || pending[i].due < pending[chosen].due)
            chosen = i;
      if (chosen >= 0) begin
        entry = pending[chosen];
        pending.delete(chosen);
        ret_valid = 1;
        drove_tag = entry.tag;
        ret_data[1031:1024] = entry.tag;
        if (!request_second(entry.beat))
          ret_data[1023:0] = predictor.texture_answer(entry.beat, entry.gradients);
        ret_data[1032] = request_second(entry.beat) ^ random.chance(flag_noise_percent);
        last_returned = entry.tag;
        return;
      end
      if (spurious_percent > 0 && random.chance(spurious_percent) && board.spurious_tag(tag)) begin
        ret_valid = 1;
        drove_spurious = 1;
        drove_tag = tag;
        ret_data[1031:1024] = tag;
      end
    endfunction

    function void step(bit junk);
      credit = 0;
      drove_extra = 0;
      ret_valid = 0;
      drove_spurious = 0;
      ret_data = random.returned();
      if (junk) begin
        credit = random.chance(50);
        ret_valid = random.chance(50);
        drove_spurious = 1;
        return;
      end
      credit_step();
      return_step();
    endfunction
  endclass

  class tcs_flight;
    tcs_clause  clause;
    int         beats_total;
    int         next_beat;
    int         returns;
    int         writes_expected;
    int         writes_done;
    int         others_since_beat;
    longint     last_return_edge;
    bit         probe;
    int         read_need[rf_address_t];
    logic [7:0] tags[$];
    longint     edges[$];
  endclass

  class tcs_tag_record;
    tag_state_t state;
    longint     freed;
    tcs_flight  flight;
    write_t     expected;
  endclass

  class tcs_return_entry;
    logic [7:0] tag;
    bit         writes;
    write_t     expected;
    tcs_flight  flight;
    longint     head_since;
    bit         counted;
  endclass

  class tcs_response;
    read_expect_t expected;
    longint       taken;
    bit           timed;
    bit           prompt;
  endclass

  // Checks every port of the block against the model, edge by edge
  class tcs_scoreboard;
    tcs_model            model;
    tcs_predictor        predictor;
    tcs_clause_generator generator;
    tcs_sequencer        sequencer;
    tcs_register_file    register_file;
    tcs_texture_unit     texture;

    bit      in_reset;
    longint  first_low;
    longint  last_low;
    bit      have_previous;
    sample_t previous;

    tcs_flight       flights[logic [15:0]];
    tcs_flight       words[logic [14:0]];
    tcs_tag_record   tags[RET_SLOTS];
    tcs_return_entry return_order[$];
    int              pending_writes;
    int              read_need[rf_address_t];
    int              read_done[rf_address_t];
    int              reads_outstanding;
    tcs_response     responses[$];
    logic [31:0]     captured[$];
    int              clauses_in_flight;
    longint          disable_edge;

    longint    credit_edges[$];
    longint    drop_edges[$];
    longint    last_read_taken;
    longint    first_read_taken;
    longint    last_beat_edge;
    longint    two_of_each_since;
    bit        gathered[logic [15:0]];
    bit        wait_watch;
    longint    quiet_return_cycles;
    int        drain_edges;

    // While set, no clause may complete and no header may be taken with
    // every wavefront slot busy.
    bit        full_watch;

    bit        pair_open;
    tcs_flight pair_flight;
    int        pair_word;
    int        pair_group;
    longint    pair_edge;
    longint    last_stall_edge;

    int beats;
    int writes;
    int wakes;
    int returns;
    int spurious;
    int reads;
    int responses_checked;
    int clauses;
    int pairs;
    int pair_gaps;
    int resets;
    int strays;
    int strays_in_traffic;
    int intake_in_split;
    int most_clauses_in_flight;
    int most_reads_outstanding;
    longint last_activity;

    longint window_start;
    longint window_end;
    int     window_beats;
    longint window_first;
    longint window_last;
    int     window_intake;
    int     wake_latency_most;
    int     probes;

    // Gather-SRAM work over the edges (gather_from, gather_to]
    longint gather_from;
    longint gather_to;
    int     gather_writes;
    int     gather_reads;

    function new(tcs_model model, tcs_predictor predictor, tcs_clause_generator generator,
                 tcs_sequencer sequencer, tcs_register_file register_file, tcs_texture_unit texture);
      this.model = model;
      this.predictor = predictor;
      this.generator = generator;
      this.sequencer = sequencer;
      this.register_file = register_file;
      this.texture = texture;
      foreach (tags[i])
        tags[i] = new();
      in_reset = 0;
      first_low = 0;
      last_low = 0;
      full_watch = 0;
      beats = 0;
      writes = 0;
      wakes = 0;
      returns = 0;
      spurious = 0;
      reads = 0;
      responses_checked = 0;
      clauses = 0;
      pairs = 0;
      pair_gaps = 0;
      resets = 0;
      strays = 0;
      strays_in_traffic = 0;
      intake_in_split = 0;
      most_clauses_in_flight = 0;
      most_reads_outstanding = 0;
      window_start = NEVER;
      window_end = NEVER;
      window_beats = 0;
      window_intake = 0;
      window_first = NEVER;
      window_last = NEVER;
      wake_latency_most = -1;
      probes = 0;
      gather_from = NEVER;
      gather_to = NEVER;
      gather_writes = 0;
      gather_reads = 0;
      clear();
    endfunction

    function void clear();
      flights.delete();
      words.delete();
      foreach (tags[i]) begin
        tags[i].state = TAG_FREE;
        tags[i].flight = null;
        tags[i].freed = -NEVER;
      end
      credit_edges.delete();
      drop_edges.delete();
      last_read_taken = -NEVER;
      first_read_taken = -NEVER;
      last_beat_edge = now;
      two_of_each_since = NEVER;
      gathered.delete();
      wait_watch = 0;
      quiet_return_cycles = 0;
      drain_edges = 0;
      return_order.delete();
      pending_writes = 0;
      read_need.delete();
      read_done.delete();
      reads_outstanding = 0;
      responses.delete();
      clauses_in_flight = 0;
      disable_edge = -NEVER;
      pair_open = 0;
      have_previous = 0;
      last_activity = now;
    endfunction

    // The sequencer, the register file and the texture unit share srst_n,
    // so every model and every expectation restarts with the block.
    function void reset_all();
      model.reset();
      generator.reset();
      sequencer.reset();
      register_file.reset();
      texture.reset();
      clear();
      resets++;
    endfunction

    function bit junk_window(longint at);
      return in_reset && at >= first_low + 4 && at <= last_low + 4;
    endfunction

    function bit idle();
      return generator.live.size() == 0 && !sequencer.busy() && flights.num() == 0 && clauses_in_flight == 0
             && responses.size() == 0 && reads_outstanding == 0 && texture.pending.size() == 0
             && pending_writes == 0;
    endfunction

    function bit all_sent();
      foreach (flights[token])
        if (flights[token].next_beat < flights[token].beats_total)
          return 0;
      return 1;
    endfunction

    function credit_state_t credit_state();
      if (texture.entries_used == 0 && !model.enable && now - disable_edge >= 24
          && now - texture.last_credit_edge >= 8 && now - texture.last_request_edge >= 8)
        return CREDITS_HOME;
      if (texture.entries_used > 0 && texture.hold_credits)
        return CREDITS_AWAY;
      return CREDITS_UNKNOWN;
    endfunction

    // A tag can be returned spuriously while its real return waits for
    // write-back, or, while the block can allocate nothing, at any tag that
    // is not outstanding.
    function bit spurious_tag(output logic [7:0] tag);
      logic [7:0] choices[$];
      bit frozen;
      if (tags[texture.last_returned].state == TAG_WRITE_PENDING && random_pick(50)) begin
        tag = texture.last_returned;
        texture.duplicates++;
        return 1;
      end
      frozen = (texture.capacity - texture.entries_used == 0 && now - texture.last_credit_edge >= 8
                && now - texture.last_request_edge >= 8)
               || (!model.enable && now - disable_edge >= 24 && now - texture.last_request_edge >= 8);
      for (int i = 0; i < RET_SLOTS; i++)
        if (tags[i].state == TAG_WRITE_PENDING || (frozen && tags[i].state != TAG_OUT))
          choices.push_back(8'(i));
      if (choices.size() == 0)
        return 0;
      tag = choices[texture.random.range(0, choices.size() - 1)];
      if (tags[tag].state == TAG_WRITE_PENDING)
        texture.answered_again++;
      else
        texture.never_sent++;
      return 1;
    endfunction

    function bit random_pick(int percent);
      return texture.random.chance(percent);
    endfunction

    // Outputs must be low from the fourth edge after srst_n is sampled low to
    // the third after it is sampled high, and inputs are ignored until then.
    // That holds whether or not the sampling edge counts among the three.
    function void observe(sample_t s);
      if (!s.srst_n) begin
        if (!in_reset) begin
          in_reset = 1;
          first_low = now;
          reset_all();
        end
        last_low = now;
      end
      if (in_reset) begin
        if (now >= first_low + 4 && (!s.srst_n || now <= last_low + 4))
          check_quiet_ports(s);
        if (!(s.srst_n && now >= last_low + 5))
          return;
        in_reset = 0;
        last_activity = now;
      end
      if (s.unknown)
        bench_error("a valid or ready output of the block is X or Z");
      if (!s.tex_ret_valid)
        quiet_return_cycles++;
      take_credit(s);
      check_wake(s);
      check_response(s);
      check_request(s);
      check_write(s);
      drain(s);
      take_return(s);
      check_read(s);
      check_intake(s);
      holds(s);
      pair_wait(s);
      issue_wait(s);
      previous = s;
      have_previous = 1;
    endfunction

    function void check_quiet_ports(sample_t s);
      if (s.unknown)
        bench_error("a valid or ready output of the block is X or Z in reset");
      if (s.seq_in_ready || s.rf_rd_req_valid || s.rf_wr_valid || s.tex_req_valid || s.seq_wake_valid
          || s.seq_rsp_valid)
        bench_error($sformatf("port active in reset or in the first cycle after: seq_in_ready %b rf_rd_req_valid %b rf_wr_valid %b tex_req_valid %b seq_wake_valid %b seq_rsp_valid %b",
                              s.seq_in_ready, s.rf_rd_req_valid, s.rf_wr_valid, s.tex_req_valid,
                              s.seq_wake_valid, s.seq_rsp_valid));
    endfunction

    function void take_credit(sample_t s);
      if (!s.tex_credit)
        return;
      if (texture.drove_extra) begin
        model.overflow = 1;
        return;
      end
      texture.entries_used--;
      if (texture.entries_used < 0)
        bench_error("the texture model returned a credit it did not owe");
      credit_edges.push_back(now);
    endfunction

    function void check_wake(sample_t s);
      tcs_flight flight;
      logic [15:0] token;
      bit write_before;
      int latency;
      if (!s.seq_wake_valid)
        return;
      wakes++;
      last_activity = now;
      token = s.seq_wake_data;
      if (!flights.exists(token)) begin
        bench_error($sformatf("wake with token %h, which no clause in flight carries", token));
        return;
      end
      flight = flights[token];
      if (full_watch)
        bench_error($sformatf("clause %h completed while every other clause in flight was held", token));
      if (flight.next_beat != flight.beats_total)
        bench_error($sformatf("clause %h woken after %0d of its %0d request beats", token, flight.next_beat,
                              flight.beats_total));
      else if (flight.returns != flight.beats_total)
        bench_error($sformatf("clause %h woken after %0d of its %0d returns", token, flight.returns,
                              flight.beats_total));
      else if (flight.writes_done != flight.writes_expected)
        bench_error($sformatf("clause %h woken after %0d of its %0d writes", token, flight.writes_done,
                              flight.writes_expected));
      write_before = 0;
      foreach (return_order[i]) begin
        if (return_order[i].writes)
          write_before = 1;
        else if (return_order[i].flight == flight && write_before)
          bench_error($sformatf("clause %h woken before a return that arrived after an unwritten one was counted",
                                token));
      end
      foreach (flight.read_need[address]) begin
        read_need[address] -= flight.read_need[address];
        read_done[address] -= flight.read_need[address];
        if (read_done[address] < 0)
          bench_error($sformatf("clause %h woken before its register-file read of %h", token, address));
        if (read_need[address] == 0) begin
          read_need.delete(address);
          read_done.delete(address);
        end
      end
      if (flight.probe) begin
        latency = int'(now - 1 - flight.last_return_edge);
        probes++;
        if (latency > wake_latency_most)
          wake_latency_most = latency;
        $display("wake of clause %h %0d cycles after its last return", token, latency);
      end
      flights.delete(token);
      for (int w = 0; w < flight.clause.word_count; w++)
        words.delete(flight.clause.words[w].offsets);
      generator.retire(token);
      clauses_in_flight--;
    endfunction

    function void check_response(sample_t s);
      tcs_response response;
      int latency;
      logic [31:0] value;
      if (!s.seq_rsp_valid)
        return;
      last_activity = now;
      if (responses.size() == 0) begin
        bench_error("configuration response with no read outstanding");
        return;
      end
      response = responses.pop_front();
      value = s.seq_rsp_data;
      if (response.expected.address == REG_STATUS)
        status_drops(response.expected);
      // Counted to the edge that samples the response, one more than to the
      // edge after which it is high, which is how the interface counts.
      latency = int'(now - response.taken);
      if (latency < 4 || (response.timed && latency > 6))
        bench_error($sformatf("response to a read of %h came %0d cycles after the read was taken",
                              response.expected.address, latency - 1));
      else if (response.prompt && latency != 4)
        bench_error($sformatf("response to a read of %h came %0d cycles after the read was taken, not 3, with no beat waiting ahead of it",
                              response.expected.address, latency - 1));
      if (((value ^ response.expected.value) & response.expected.care) != 0)
        bench_error($sformatf("read of register %h gave %h, expected %h under mask %h", response.expected.address,
                              value, response.expected.value, response.expected.care));
      if (response.expected.address == REG_LEVELS
          && (int'(value[6:0]) > CREDITS_MAX || int'(value[16:8]) > RET_SLOTS
              || (model.wave_slots > 0 && int'(value[29:24]) > model.wave_slots)))
        bench_error($sformatf("LEVELS reads %h, beyond the credits, return slots or wavefront slots", value));
      if (response.expected.address == REG_STATUS)
        captured.push_back(value);
      if (response.expected.address == REG_ID && model.wave_slots == 0) begin
        model.wave_slots = int'(value[7:0]);
        if (model.wave_slots < 24 || model.wave_slots > 48)
          bench_error($sformatf("ID gives %0d wavefront slots, outside 24 to 48", model.wave_slots));
      end
      responses_checked++;
    endfunction

    // Dropped returns sampled up to STATUS_READ_CUT edges before the
    // response show in STATUS[1] in B0 and are cleared by the read. A0 reads
    // zero there.
    function void status_drops(ref read_expect_t expected);
      bit dropped = 0;
      while (drop_edges.size() > 0 && drop_edges[0] <= now - STATUS_READ_CUT) begin
        dropped = 1;
        void'(drop_edges.pop_front());
      end
      expected.value[1] = model.revision == REVISION_B0 && dropped;
      expected.care[1] = 1;
    endfunction

    // Every clause with beats left has its next beat or pair gathered.
    function void watch_gathered();
      gathered.delete();
      foreach (flights[token])
        if (flights[token].next_beat < flights[token].beats_total)
          gathered[token] = 1;
      two_of_each_since = NEVER;
      last_beat_edge = now;
    endfunction

    // Tags that the block may count as free: neither outstanding nor waiting
    // for write-back. Counted returns are taken as free at once.
    function int free_upper();
      int count = RET_SLOTS;
      foreach (tags[i])
        if (tags[i].state == TAG_OUT || tags[i].state == TAG_WRITE_PENDING)
          count--;
      return count;
    endfunction

    // While wait_watch is set, every clause in gathered has its next beat or
    // pair gathered and nothing else is, so issue always holds a pick. Once
    // two credits and two return slots are free as seen here, that beat or
    // pair must be at the pins ISSUE_WAIT edges later at the latest, plain or
    // pair alike. A credit counts from the edge that samples it, a freed tag
    // only ISSUE_LAG edges after, which leaves the check looser there.
    function void issue_wait(sample_t s);
      bit two_of_each;
      if (!wait_watch)
        return;
      two_of_each = texture.capacity - texture.entries_used >= 2 && RET_SLOTS - tags_in_use() >= 2;
      if (!two_of_each)
        two_of_each_since = NEVER;
      else if (two_of_each_since == NEVER)
        two_of_each_since = now;
      if (gathered.num() == 0 || s.tex_req_valid || two_of_each_since == NEVER)
        return;
      if (now - (last_beat_edge > two_of_each_since ? last_beat_edge : two_of_each_since) == ISSUE_WAIT)
        bench_error($sformatf("no beat within %0d cycles of two credits and two return slots coming free, with %0d gathered clauses waiting",
                              ISSUE_WAIT, gathered.num()));
    endfunction

    function int tags_in_use();
      int count = 0;
      bit write_before = 0;
      foreach (tags[i])
        if (tags[i].state == TAG_OUT || tags[i].state == TAG_WRITE_PENDING
            || (tags[i].state == TAG_FREE && now - tags[i].freed <= ISSUE_LAG))
          count++;
      foreach (return_order[i]) begin
        if (return_order[i].writes)
          write_before = 1;
        else if (write_before || quiet_return_cycles < return_order[i].head_since + SILENT_SLACK + i)
          count++;
      end
      return count;
    endfunction

    function bit stalled();
      while (credit_edges.size() > 0 && now - credit_edges[0] > ISSUE_LAG)
        void'(credit_edges.pop_front());
      return texture.capacity - texture.entries_used - credit_edges.size() <= 0 || tags_in_use() >= RET_SLOTS;
    endfunction

    // A tag whose return writes nothing is free once every earlier return
    // has been written back.
    function bit release_silent(logic [7:0] tag);
      foreach (return_order[i]) begin
        if (return_order[i].writes)
          return 0;
        if (return_order[i].tag == tag) begin
          return_order.delete(i);
          return 1;
        end
      end
      return 0;
    endfunction

    function void check_request(sample_t s);
      request_t beat;
      request_t want;
      logic [7:0] tag;
      logic [14:0] offsets;
      tcs_flight flight;
      tcs_tag_record record;
      int word;
      int group;
      int named_word;
      bit second;
      string why;
      int entries_free;
      int slots_free;
      if (!s.tex_req_valid)
        return;
      beat = s.tex_req_data;
      tag = request_tag(beat);
      offsets = request_offsets(beat);
      beats++;
      last_activity = now;
      if (now >= window_start && now < window_end) begin
        if (window_beats == 0)
          window_first = now;
        window_last = now;
        window_beats++;
      end
      if (now - GATHER_READ_LEAD > gather_from && now - GATHER_READ_LEAD <= gather_to)
        gather_reads++;
      if (!model.enable && now > disable_edge + ISSUE_GRACE && !(pair_open && request_second(beat)))
        bench_error("request beat while CONTROL.enable is 0");
      entries_free = texture.capacity - texture.entries_used;
      slots_free = free_upper();
      texture.accept(beat);

      record = tags[tag];
      if (record.state == TAG_OUT)
        bench_error($sformatf("tag %h sent again while its request is outstanding", tag));
      else if (record.state == TAG_WRITE_PENDING)
        bench_error($sformatf("tag %h sent again before its return was written back", tag));
      else if (record.state == TAG_SILENT && !release_silent(tag))
        bench_error($sformatf("tag %h sent again before its return was counted", tag));

      if (!words.exists(offsets)) begin
        bench_error($sformatf("request beat with header %h names no fetch word in flight", beat[1087:1024]));
        return;
      end
      flight = words[offsets];
      if (flight.next_beat >= flight.beats_total) begin
        bench_error($sformatf("clause %h sent more than its %0d beats", flight.clause.token, flight.beats_total));
        return;
      end
      flight.clause.locate(flight.next_beat, word, group, second);
      named_word = 0;
      for (int w = 0; w < flight.clause.word_count; w++)
        if (flight.clause.words[w].offsets == offsets)
          named_word = w;
      if (named_word != word) begin
        bench_error($sformatf("clause %h sent a beat of word %0d while word %0d was due", flight.clause.token,
                              named_word, word));
        return;
      end
      want = predictor.expected_request(flight.clause, word, group, second);
      why = predictor.request_mismatch(beat, want);
      if (why != "")
        bench_error($sformatf("request beat %0d of clause %h (word %0d, group %0d, %s beat): %s", flight.next_beat,
                              flight.clause.token, word, group, second ? "gradient" : "coordinate", why));

      if (pair_open) begin
        if (!(second && flight == pair_flight && word == pair_word && group == pair_group))
          bench_error($sformatf("beat of clause %h came between the two beats of a gradient pair of clause %h",
                                flight.clause.token, pair_flight.clause.token));
        pairs++;
        if (now > pair_edge + 1)
          pair_gaps++;
        pair_open = 0;
      end else if (second)
        bench_error($sformatf("gradient beat of clause %h without its coordinate beat before it",
                              flight.clause.token));
      // In B0 the block counted two of each before the first beat of a pair,
      // and the texture unit's free entries and the free tags seen here can
      // only be more.
      if (request_pair(beat) && !second && model.revision == REVISION_B0 && (entries_free < 2 || slots_free < 2))
        bench_error($sformatf("gradient pair of clause %h sent with %0d texture entries and at most %0d return slots free",
                              flight.clause.token, entries_free, slots_free));
      last_beat_edge = now;
      if (!(request_pair(beat) && !second))
        gathered.delete(flight.clause.token);
      if (request_pair(beat) && !second) begin
        pair_open = 1;
        pair_flight = flight;
        pair_word = word;
        pair_group = group;
        pair_edge = now;
        last_stall_edge = -NEVER;
      end

      record.state = TAG_OUT;
      record.flight = flight;
      record.expected = predictor.expected_write(flight.clause, word, group, second);
      flight.next_beat++;
      flight.tags.push_back(tag);
      flight.edges.push_back(now);
      fairness(flight);
    endfunction

    // A clause counts only once it holds a wavefront slot, which is when
    // fewer than WAVE_SLOTS clauses taken before it are still in flight.
    function void fairness(tcs_flight flight);
      int limit;
      int unsigned serials[$];
      int unsigned first_waiting;
      tcs_flight other;
      limit = FAIRNESS_BEATS_PER_SLOT * (model.wave_slots > 0 ? model.wave_slots : 32);
      flight.others_since_beat = 0;
      foreach (flights[token])
        serials.push_back(flights[token].clause.serial);
      serials.sort();
      first_waiting = serials.size() > model.wave_slots ? serials[model.wave_slots] : '1;
      foreach (flights[token]) begin
        other = flights[token];
        if (other == flight || other.next_beat >= other.beats_total)
          continue;
        if (other.clause.serial >= first_waiting) begin
          other.others_since_beat = 0;
          continue;
        end
        other.others_since_beat++;
        if (other.others_since_beat == limit + 1)
          bench_error($sformatf("clause %h has waited through %0d beats of other clauses", token, limit));
      end
    endfunction

    function void check_write(sample_t s);
      tcs_return_entry entry;
      string why;
      if (!(s.rf_wr_valid && s.rf_wr_ready))
        return;
      writes++;
      last_activity = now;
      while (return_order.size() > 0 && !return_order[0].writes) begin
        tags[return_order[0].tag].state = TAG_FREE;
        tags[return_order[0].tag].freed = now;
        void'(return_order.pop_front());
      end
      if (return_order.size() == 0) begin
        bench_error($sformatf("write to %h with mask %h, but no return waits for write-back", s.rf_wr_addr,
                              s.rf_wr_mask));
        return;
      end
      entry = return_order.pop_front();
      pending_writes--;
      why = predictor.write_mismatch(s.rf_wr_addr, s.rf_wr_mask, s.rf_wr_data, entry.expected);
      if (why != "")
        bench_error($sformatf("write for tag %h of clause %h, the oldest return waiting: %s", entry.tag,
                              entry.flight.clause.token, why));
      tags[entry.tag].state = TAG_FREE;
      tags[entry.tag].freed = now;
      entry.flight.writes_done++;
      foreach (return_order[i]) begin
        if (return_order[i].writes)
          break;
        if (return_order[i].head_since == NEVER)
          return_order[i].head_since = quiet_return_cycles;
      end
    endfunction

    // With no return beat and rf_wr_ready high, write-back takes the oldest
    // return at every edge. A return that writes nothing leaves the write
    // port idle for that one edge.
    function void drain(sample_t s);
      if (s.tex_ret_valid || !s.rf_wr_ready) begin
        drain_edges = 0;
        return;
      end
      drain_edges++;
      if (drain_edges <= DRAIN_LAG || s.rf_wr_valid)
        return;
      foreach (return_order[i]) begin
        if (return_order[i].writes) begin
          bench_error($sformatf("write port idle with the return of tag %h waiting, %0d edges after the last return beat with rf_wr_ready high",
                                return_order[i].tag, drain_edges));
          return;
        end
        if (!return_order[i].counted) begin
          return_order[i].counted = 1;
          return;
        end
      end
    endfunction

    function void take_return(sample_t s);
      tcs_return_entry entry;
      tcs_tag_record record;
      logic [7:0] tag;
      if (!s.tex_ret_valid)
        return;
      if (texture.drove_spurious) begin
        spurious++;
        drop_edges.push_back(now);
        return;
      end
      tag = texture.drove_tag;
      record = tags[tag];
      if (record.state != TAG_OUT) begin
        bench_error($sformatf("the texture model returned tag %h, which is not outstanding", tag));
        return;
      end
      returns++;
      record.flight.returns++;
      if (record.flight.returns == record.flight.beats_total)
        record.flight.last_return_edge = now;
      entry = new();
      entry.tag = tag;
      entry.writes = record.expected.writes;
      entry.expected = record.expected;
      entry.flight = record.flight;
      entry.head_since = pending_writes == 0 ? quiet_return_cycles : NEVER;
      return_order.push_back(entry);
      if (entry.writes) begin
        pending_writes++;
        record.state = TAG_WRITE_PENDING;
      end else
        record.state = TAG_SILENT;
    endfunction

    function void check_read(sample_t s);
      rf_address_t address;
      if (s.rf_rd_valid && now + GATHER_WRITE_LAG > gather_from && now + GATHER_WRITE_LAG <= gather_to)
        gather_writes++;
      if (s.rf_rd_valid) begin
        reads_outstanding--;
        if (reads_outstanding < 0)
          bench_error("the register-file model answered a read that was never taken");
      end
      if (!(s.rf_rd_req_valid && s.rf_rd_req_ready))
        return;
      reads++;
      last_activity = now;
      reads_outstanding++;
      if (reads_outstanding > most_reads_outstanding)
        most_reads_outstanding = reads_outstanding;
      if (reads_outstanding > GATHER_ROWS)
        bench_error($sformatf("%0d register-file reads outstanding, more than the %0d gather rows",
                              reads_outstanding, GATHER_ROWS));
      address = s.rf_rd_req_addr;
      if (!read_need.exists(address) || read_done[address] >= read_need[address])
        bench_error($sformatf("register-file read of %h, which no clause in flight still needs", address));
      else
        read_done[address]++;
      register_file.request(address);
    endfunction

    function void check_intake(sample_t s);
      tcs_clause clause;
      logic [7:0] address;
      logic [31:0] data;
      intake_kind_t kind;
      if (!(s.seq_in_valid && s.seq_in_ready))
        return;
      last_activity = now;
      if (s.seq_in_data != sequencer.data)
        bench_error("the sequencer model changed its beat while it was offered");
      if (pair_open && now > pair_edge)
        intake_in_split++;
      if (now >= window_start && now < window_end)
        window_intake++;
      kind = model.take(s.seq_in_data, clause, address, data);
      case (kind)
        INTAKE_HEADER: begin
          if (full_watch && clauses_in_flight >= model.wave_slots)
            bench_error($sformatf("clause header taken with all %0d wavefront slots busy", model.wave_slots));
          clauses_in_flight++;
          if (clauses_in_flight > most_clauses_in_flight)
            most_clauses_in_flight = clauses_in_flight;
          if (model.wave_slots > 0 && clauses_in_flight > model.wave_slots + 3)
            bench_error($sformatf("%0d clause headers taken while only %0d wavefront slots exist",
                                  clauses_in_flight, model.wave_slots));
        end
        INTAKE_CLAUSE: admit(clause);
        INTAKE_WRITE: configure(address, data);
        INTAKE_READ: read_later(address);
        INTAKE_IGNORED: begin
          strays++;
          if (clauses_in_flight > 0)
            strays_in_traffic++;
        end
        default: ;
      endcase
    endfunction

    function void admit(tcs_clause clause);
      tcs_flight flight;
      rf_address_t address;
      int word;
      int group;
      bit second;
      write_t write;
      flight = new();
      flight.clause = clause;
      flight.beats_total = clause.beat_count();
      flight.next_beat = 0;
      flight.returns = 0;
      flight.writes_expected = 0;
      flight.writes_done = 0;
      flight.others_since_beat = 0;
      flight.probe = 0;
      for (int beat = 0; beat < flight.beats_total; beat++) begin
        clause.locate(beat, word, group, second);
        if (!second && clause.thread_mask(group) != 0 && clause.words[word].components != 0)
          flight.writes_expected++;
      end
      for (int w = 0; w < clause.word_count; w++)
        for (int g = 0; g < 8; g++) begin
          address = clause.coordinate_address(w, g);
          flight.read_need[address]++;
          if (clause.words[w].gradient) begin
            address = clause.gradient_address(w, g);
            flight.read_need[address]++;
          end
        end
      foreach (flight.read_need[needed]) begin
        if (!read_need.exists(needed)) begin
          read_need[needed] = 0;
          read_done[needed] = 0;
        end
        read_need[needed] += flight.read_need[needed];
      end
      if (flights.exists(clause.token))
        bench_error($sformatf("two clauses in flight carry token %h", clause.token));
      flights[clause.token] = flight;
      for (int w = 0; w < clause.word_count; w++) begin
        if (words.exists(clause.words[w].offsets))
          bench_error($sformatf("two fetch words in flight carry texel offsets %h", clause.words[w].offsets));
        words[clause.words[w].offsets] = flight;
      end
      clauses++;
    endfunction

    function void configure(logic [7:0] address, logic [31:0] data);
      write_outcome_t outcome;
      bit was_enabled;
      was_enabled = model.enable;
      outcome = model.write_register(address, data, credit_state());
      if (outcome == WRITE_UNDETERMINED)
        bench_error("CREDITS written while the credits were neither all home nor held by the texture unit");
      if (was_enabled && !model.enable)
        disable_edge = now;
      if (address == REG_CREDITS && outcome == WRITE_APPLIED)
        texture.capacity = model.credits;
    endfunction

    function void read_later(logic [7:0] address);
      tcs_response response;
      response = new();
      response.expected = model.read_register(address);
      if (sequencer.current.has_expect) begin
        response.expected.value = sequencer.current.value;
        response.expected.care = sequencer.current.care;
      end
      response.taken = now;
      last_read_taken = now;
      if (first_read_taken == -NEVER)
        first_read_taken = now;
      response.timed = model.wave_slots == 0 || clauses_in_flight < model.wave_slots;
      // With no clause in flight every beat taken before the read was a
      // configuration packet, and those never wait in intake.
      response.prompt = clauses_in_flight == 0;
      responses.push_back(response);
    endfunction

    function void holds(sample_t s);
      if (!have_previous)
        return;
      if (previous.rf_rd_req_valid && !previous.rf_rd_req_ready) begin
        if (!s.rf_rd_req_valid)
          bench_error("rf_rd_req_valid fell before the request was taken");
        else if (s.rf_rd_req_addr != previous.rf_rd_req_addr)
          bench_error($sformatf("rf_rd_req_addr changed from %h to %h while rf_rd_req_ready was low",
                                previous.rf_rd_req_addr, s.rf_rd_req_addr));
      end
      if (previous.rf_wr_valid && !previous.rf_wr_ready) begin
        if (!s.rf_wr_valid)
          bench_error("rf_wr_valid fell before the write was taken");
        else if (s.rf_wr_addr != previous.rf_wr_addr || s.rf_wr_mask != previous.rf_wr_mask
                 || ((s.rf_wr_data ^ previous.rf_wr_data) & expand(previous.rf_wr_mask)) != 0)
          bench_error($sformatf("write to %h changed while rf_wr_ready was low", previous.rf_wr_addr));
      end
    endfunction

    static function lanes_t expand(logic [31:0] mask);
      lanes_t bits;
      for (int lane = 0; lane < 32; lane++)
        bits[32*lane +: 32] = {32{mask[lane]}};
      return bits;
    endfunction

    // The second beat of a pair may wait only behind a credit or a return slot.
    function void pair_wait(sample_t s);
      while (credit_edges.size() > 0 && now - credit_edges[0] > ISSUE_LAG)
        void'(credit_edges.pop_front());
      if (!pair_open)
        return;
      if (model.revision == REVISION_B0 && now > pair_edge && !s.tex_req_valid) begin
        bench_error($sformatf("gradient pair of clause %h, group %0d, split: no second beat in the cycle after the first",
                              pair_flight.clause.token, pair_group));
        pair_open = 0;
        return;
      end
      if (stalled())
        last_stall_edge = now;
      if (now > pair_edge && !s.tex_req_valid && now - last_stall_edge > PAIR_STALL_SLACK)
        bench_error($sformatf("gradient pair of clause %h, group %0d, split for %0d cycles with credits and return slots free",
                              pair_flight.clause.token, pair_group, now - pair_edge));
    endfunction
  endclass

  // fab_out against fab_in two fclk edges earlier. Reset is taken to act from
  // the second or third edge after frst_n is sampled low until the second or
  // third edge after it is sampled high, so those two edges accept either.
  class tcs_passthrough;
    tcs_random    random;
    longint       cycle;
    bit           started;
    bit           in_reset;
    longint       first_low;
    longint       last_low;
    longint       episode_first[$];
    longint       episode_last[$];
    logic [543:0] sampled[$];
    int           exact_checks;
    int           zero_checks;
    int           loose_checks;
    int           resets;

    function new(tcs_random random);
      this.random = random;
      cycle = 0;
      started = 0;
      in_reset = 0;
      exact_checks = 0;
      zero_checks = 0;
      loose_checks = 0;
      resets = 0;
    endfunction

    // 0 normal, 1 in reset, 2 either, 3 before the first reset
    function int reset_class(longint at);
      int result;
      if (!started || at < episode_first[0] + 3)
        return 3;
      result = 0;
      foreach (episode_first[i]) begin
        if (at >= episode_first[i] + 3 && (episode_last[i] < 0 || at <= episode_last[i] + 2))
          return 1;
        if (at == episode_first[i] + 2 || (episode_last[i] >= 0 && at == episode_last[i] + 3))
          result = 2;
      end
      return result;
    endfunction

    function void observe(bit frst_n, logic [543:0] fab_in, logic [543:0] fab_out);
      int newer;
      int older;
      logic [543:0] passed;
      cycle++;
      if (!frst_n) begin
        if (!in_reset) begin
          in_reset = 1;
          started = 1;
          resets++;
          episode_first.push_back(cycle);
          episode_last.push_back(-1);
        end
        episode_last[episode_last.size() - 1] = -1;
        last_low = cycle;
      end else if (in_reset) begin
        in_reset = 0;
        episode_last[episode_last.size() - 1] = last_low;
      end
      sampled.push_back(fab_in);
      if (sampled.size() > 3)
        void'(sampled.pop_front());
      if (sampled.size() < 3)
        return;
      newer = reset_class(cycle - 1);
      older = reset_class(cycle - 2);
      passed = sampled[0];
      if (newer == 3 || older == 3)
        return;
      if (newer == 1 || older == 1) begin
        zero_checks++;
        if (fab_out != '0)
          bench_error("fab_out is not zero while the fclk domain is in reset");
      end else if (newer == 0 && older == 0) begin
        exact_checks++;
        if (fab_out != passed)
          bench_error($sformatf("fab_out at fclk cycle %0d is not fab_in of two edges before", cycle));
      end else begin
        loose_checks++;
        if (fab_out != '0 && fab_out != passed)
          bench_error($sformatf("fab_out at fclk cycle %0d near a reset is neither zero nor fab_in of two edges before",
                                cycle));
      end
    endfunction
  endclass

  class tcs_environment;
    tcs_random           random;
    tcs_model            model;
    tcs_predictor        predictor;
    tcs_clause_generator generator;
    tcs_sequencer        sequencer;
    tcs_register_file    register_file;
    tcs_texture_unit     texture;
    tcs_scoreboard       board;
    tcs_passthrough      passthrough;

    function new(logic [63:0] seed, revision_t revision);
      tcs_random stream;
      random = new(seed);
      model = new(revision);
      predictor = new(random.next());
      stream = new({random.next(), random.next()});
      generator = new(stream);
      stream = new({random.next(), random.next()});
      sequencer = new(stream);
      stream = new({random.next(), random.next()});
      register_file = new(stream, predictor);
      stream = new({random.next(), random.next()});
      texture = new(stream, predictor);
      board = new(model, predictor, generator, sequencer, register_file, texture);
      texture.board = board;
      stream = new({random.next(), random.next()});
      passthrough = new(stream);
    endfunction

    function void sclk_edge(sample_t s);
      bit junk;
      now++;
      board.observe(s);
      junk = board.junk_window(now + 1);
      texture.step(junk);
      register_file.step(junk);
      sequencer.step(s.seq_in_valid && s.seq_in_ready, !s.srst_n, junk);
    endfunction
  endclass

endpackage
