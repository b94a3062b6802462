// Reference model of tcs at the transaction level
package tcs_model_pkg;

  localparam int RET_SLOTS     = 256;
  localparam int GATHER_ROWS   = 64;
  localparam int CREDITS_RESET = 32;
  localparam int CREDITS_MIN   = 2;
  localparam int CREDITS_MAX   = 64;

  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_CREDITS = 8'h01;
  localparam logic [7:0] REG_STATUS  = 8'h02;
  localparam logic [7:0] REG_LEVELS  = 8'h03;
  localparam logic [7:0] REG_ID      = 8'h04;

  // Bits of LEVELS outside its three fields, which read as zero
  localparam logic [31:0] LEVELS_ZERO_BITS = 32'hC0FE_0080;

  typedef logic [1023:0] lanes_t;
  typedef logic [1087:0] request_t;
  typedef logic [1055:0] return_t;
  typedef logic [159:0]  intake_t;
  typedef logic [16:0]   rf_address_t;

  typedef struct packed {
    logic        gradient;
    logic [4:0]  operation;
    logic [7:0]  resource;
    logic [4:0]  sampler;
    logic [7:0]  coordinate;
    logic [7:0]  gradient_register;
    logic [7:0]  destination;
    logic [3:0]  components;
    logic [1:0]  format;
    logic [14:0] offsets;
  } fetch_word_t;

  typedef struct {
    bit          writes;
    rf_address_t address;
    logic [31:0] mask;
    lanes_t      data;
  } write_t;

  typedef struct {
    logic [7:0]  address;
    logic [31:0] value;
    logic [31:0] care;
  } read_expect_t;

  typedef enum {INTAKE_HEADER, INTAKE_WORDS, INTAKE_CLAUSE, INTAKE_WRITE, INTAKE_READ, INTAKE_IGNORED} intake_kind_t;
  typedef enum {CREDITS_HOME, CREDITS_AWAY, CREDITS_UNKNOWN} credit_state_t;
  typedef enum {REVISION_A0, REVISION_B0} revision_t;
  typedef enum {WRITE_APPLIED, WRITE_IGNORED, WRITE_UNDETERMINED} write_outcome_t;

  // Request header fields
  function automatic logic [7:0] request_tag(request_t beat);
    return beat[1031:1024];
  endfunction

  function automatic logic [7:0] request_threads(request_t beat);
    return beat[1072:1065];
  endfunction

  function automatic bit request_pair(request_t beat);
    return beat[1073];
  endfunction

  function automatic bit request_second(request_t beat);
    return beat[1074];
  endfunction

  function automatic logic [5:0] request_wavefront(request_t beat);
    return beat[1080:1075];
  endfunction

  function automatic logic [2:0] request_group(request_t beat);
    return beat[1083:1081];
  endfunction

  function automatic logic [14:0] request_offsets(request_t beat);
    return beat[1064:1050];
  endfunction

  // One texture clause as the sequencer sends it
  class tcs_clause;
    int unsigned serial;
    int          word_count;
    logic [5:0]  wavefront;
    logic [15:0] token;
    logic [63:0] execution;
    fetch_word_t words[8];

    function int word_beats(int word);
      return words[word].gradient ? 16 : 8;
    endfunction

    function int beat_count();
      int total = 0;
      for (int word = 0; word < word_count; word++)
        total += word_beats(word);
      return total;
    endfunction

    // Beats leave in word order, groups in order, and a gradient word sends
    // the coordinate beat of a group before its gradient beat.
    function void locate(int beat, output int word, output int group, output bit second);
      int rest = beat;
      word = 0;
      while (rest >= word_beats(word)) begin
        rest -= word_beats(word);
        word++;
      end
      if (words[word].gradient) begin
        group  = rest / 2;
        second = rest[0];
      end else begin
        group  = rest;
        second = 0;
      end
    endfunction

    function logic [7:0] thread_mask(int group);
      return execution[8*group +: 8];
    endfunction

    function rf_address_t coordinate_address(int word, int group);
      return {wavefront, words[word].coordinate, 3'(group)};
    endfunction

    function rf_address_t gradient_address(int word, int group);
      return {wavefront, words[word].gradient_register, 3'(group)};
    endfunction
  endclass

  // Register-file contents, texture answers and the writes they lead to
  class tcs_predictor;
    logic [31:0] seed;

    function new(logic [31:0] seed);
      this.seed = seed;
    endfunction

    static function logic [31:0] mix(logic [31:0] value);
      logic [31:0] x;
      x = value;
      x = x ^ (x >> 16);
      x = x * 32'h85EB_CA6B;
      x = x ^ (x >> 13);
      x = x * 32'hC2B2_AE35;
      x = x ^ (x >> 16);
      return x;
    endfunction

    function lanes_t register_value(rf_address_t address);
      lanes_t value;
      logic [31:0] base;
      base = mix(seed ^ {15'h0, address});
      for (int lane = 0; lane < 32; lane++)
        value[32*lane +: 32] = mix(base + lane * 32'h9E37_79B9);
      return value;
    endfunction

    // Each thread's result depends on its own coordinates and gradients and
    // on the fields the texture unit is given, never on the tag.
    function lanes_t texture_answer(request_t beat, lanes_t gradients);
      lanes_t answer;
      logic [31:0] key;
      logic [31:0] hash;
      key = mix(seed ^ 32'h5BD1_E995 ^ {14'h0, beat[1049:1032]}) ^ mix({17'h0, beat[1064:1050]});
      for (int thread = 0; thread < 8; thread++) begin
        hash = key ^ (thread * 32'h27D4_EB2F);
        for (int c = 0; c < 4; c++)
          hash = mix(hash ^ beat[128*thread + 32*c +: 32]);
        for (int c = 0; c < 4; c++)
          hash = mix(hash ^ gradients[128*thread + 32*c +: 32]);
        for (int k = 0; k < 4; k++)
          answer[128*thread + 32*k +: 32] = mix(hash + k * 32'h632B_E5AB);
      end
      return answer;
    endfunction

    // Return formats: packed, in place, broadcast x, broadcast w
    static function logic [127:0] place(logic [127:0] returned, logic [3:0] components, logic [1:0] format);
      logic [127:0] placed;
      int k;
      placed = '0;
      for (int c = 0; c < 4; c++) begin
        case (format)
          2'd0: begin
            k = 0;
            for (int below = 0; below < c; below++)
              k += int'(components[below]);
          end
          2'd1: k = c;
          2'd2: k = 0;
          default: k = 3;
        endcase
        placed[32*c +: 32] = returned[32*k +: 32];
      end
      return placed;
    endfunction

    function request_t expected_request(tcs_clause clause, int word, int group, bit second);
      request_t beat;
      fetch_word_t fetch;
      fetch = clause.words[word];
      beat = '0;
      if (second)
        beat[1023:0] = register_value(clause.gradient_address(word, group));
      else
        beat[1023:0] = register_value(clause.coordinate_address(word, group));
      beat[1036:1032] = fetch.operation;
      beat[1044:1037] = fetch.resource;
      beat[1049:1045] = fetch.sampler;
      beat[1064:1050] = fetch.offsets;
      beat[1072:1065] = clause.thread_mask(group);
      beat[1073]      = fetch.gradient;
      beat[1074]      = second;
      beat[1080:1075] = clause.wavefront;
      beat[1083:1081] = 3'(group);
      beat[1087:1084] = fetch.components;
      return beat;
    endfunction

    // The second beat of a pair is answered by a completion and never writes.
    function write_t expected_write(tcs_clause clause, int word, int group, bit second);
      write_t write;
      fetch_word_t fetch;
      lanes_t gradients;
      lanes_t returned;
      logic [7:0] threads;
      fetch = clause.words[word];
      threads = clause.thread_mask(group);
      write.address = {clause.wavefront, fetch.destination, 3'(group)};
      write.mask = '0;
      write.data = '0;
      for (int thread = 0; thread < 8; thread++)
        for (int c = 0; c < 4; c++)
          write.mask[4*thread + c] = threads[thread] & fetch.components[c] & !second;
      write.writes = (write.mask != 0);
      if (!write.writes)
        return write;
      gradients = fetch.gradient ? register_value(clause.gradient_address(word, group)) : '0;
      returned = texture_answer(expected_request(clause, word, group, 0), gradients);
      for (int thread = 0; thread < 8; thread++)
        write.data[128*thread +: 128] = place(returned[128*thread +: 128], fetch.components, fetch.format);
      return write;
    endfunction

    // Only the data of active threads is compared.
    static function string request_mismatch(request_t got, request_t want);
      logic [7:0] threads;
      if (got[1087:1032] != want[1087:1032])
        return $sformatf("header %h, expected %h", got[1087:1032], want[1087:1032]);
      threads = request_threads(want);
      for (int thread = 0; thread < 8; thread++)
        if (threads[thread] && got[128*thread +: 128] != want[128*thread +: 128])
          return $sformatf("thread %0d data %h, expected %h", thread, got[128*thread +: 128], want[128*thread +: 128]);
      return "";
    endfunction

    static function string write_mismatch(rf_address_t address, logic [31:0] mask, lanes_t data, write_t want);
      if (address != want.address)
        return $sformatf("address %h, expected %h", address, want.address);
      if (mask != want.mask)
        return $sformatf("mask %h at %h, expected %h", mask, address, want.mask);
      for (int lane = 0; lane < 32; lane++)
        if (mask[lane] && data[32*lane +: 32] != want.data[32*lane +: 32])
          return $sformatf("thread %0d component %0d at %h is %h, expected %h",
                           lane / 4, lane % 4, address, data[32*lane +: 32], want.data[32*lane +: 32]);
      return "";
    endfunction
  endclass

  // Register rules of "Ordering and conflicts": no word may read or write a
  // register component that another word of the same clause writes, and the
  // same holds between clauses of one wavefront that are in flight together.
  // A coordinate or gradient read takes all four components.
  function automatic string writes_collide(tcs_clause writer, tcs_clause other, bit same);
    fetch_word_t source;
    fetch_word_t target;
    for (int i = 0; i < writer.word_count; i++) begin
      source = writer.words[i];
      if (source.components == 0)
        continue;
      for (int j = 0; j < other.word_count; j++) begin
        if (same && i == j)
          continue;
        target = other.words[j];
        if (target.coordinate == source.destination)
          return $sformatf("word %0d reads r%0d as coordinates, which word %0d writes", j, target.coordinate, i);
        if (target.gradient && target.gradient_register == source.destination)
          return $sformatf("word %0d reads r%0d as gradients, which word %0d writes", j, target.gradient_register, i);
        if (target.destination == source.destination && (target.components & source.components) != 0)
          return $sformatf("words %0d and %0d both write components %b of r%0d",
                           i, j, target.components & source.components, source.destination);
      end
    end
    return "";
  endfunction

  function automatic string clause_conflict(tcs_clause first, tcs_clause second);
    string reason;
    if (first == second)
      return writes_collide(first, first, 1);
    if (first.wavefront != second.wavefront)
      return "";
    reason = writes_collide(first, second, 0);
    if (reason != "")
      return {"across clauses, ", reason};
    reason = writes_collide(second, first, 0);
    if (reason != "")
      return {"across clauses, ", reason};
    return "";
  endfunction

  function automatic logic [7:0] revision_code(revision_t revision);
    return revision == REVISION_B0 ? 8'hB0 : 8'hA0;
  endfunction

  // Intake decoding and the configuration registers. In B0 a gradient pair
  // leaves only with two credits and two return slots, and STATUS[1] holds
  // the spurious-return flag, whose value depends on the cycle of the read
  // and is settled by the scoreboard.
  class tcs_model;
    revision_t   revision;
    bit          enable;
    int          credits;
    bit          overflow;
    int          wave_slots;
    tcs_clause   assembling;
    int          words_taken;
    int unsigned serial;

    function new(revision_t revision = REVISION_A0);
      this.revision = revision;
      serial = 0;
      wave_slots = 0;
      reset();
    endfunction

    function void reset();
      enable = 1;
      credits = CREDITS_RESET;
      overflow = 0;
      assembling = null;
      words_taken = 0;
    endfunction

    // Until a clause has all its word beats, every beat is taken as words.
    // Outside a clause a word beat (kind 01) is taken and ignored.
    function intake_kind_t take(intake_t beat, output tcs_clause clause, output logic [7:0] address,
                                output logic [31:0] data);
      clause = null;
      address = beat[143:136];
      data = beat[31:0];
      if (assembling != null) begin
        for (int half = 0; half < 2; half++)
          if (words_taken < assembling.word_count) begin
            assembling.words[words_taken] = fetch_word_t'(beat[64*half +: 64]);
            words_taken++;
          end
        clause = assembling;
        if (words_taken == assembling.word_count) begin
          assembling = null;
          return INTAKE_CLAUSE;
        end
        return INTAKE_WORDS;
      end
      case (beat[159:158])
        2'b00: begin
          assembling = new();
          assembling.serial = serial++;
          assembling.word_count = int'(beat[157:155]) + 1;
          assembling.wavefront = beat[154:149];
          assembling.token = beat[148:133];
          assembling.execution = beat[63:0];
          words_taken = 0;
          clause = assembling;
          return INTAKE_HEADER;
        end
        2'b10: return INTAKE_WRITE;
        2'b11: return INTAKE_READ;
        default: return INTAKE_IGNORED;
      endcase
    endfunction

    // A CREDITS write loads only while issue is disabled, every credit is
    // home and the value is from 2 to 64.
    function write_outcome_t write_register(logic [7:0] address, logic [31:0] data, credit_state_t state);
      case (address)
        REG_CONTROL: begin
          enable = data[0];
          return WRITE_APPLIED;
        end
        REG_CREDITS: begin
          if (enable || data < CREDITS_MIN || data > CREDITS_MAX)
            return WRITE_IGNORED;
          if (state == CREDITS_UNKNOWN)
            return WRITE_UNDETERMINED;
          if (state == CREDITS_AWAY)
            return WRITE_IGNORED;
          credits = int'(data);
          return WRITE_APPLIED;
        end
        default: return WRITE_IGNORED;
      endcase
    endfunction

    // LEVELS depends on traffic, so only its unused bits are predicted here.
    function read_expect_t read_register(logic [7:0] address);
      read_expect_t result;
      result.address = address;
      result.value = '0;
      result.care = '1;
      case (address)
        REG_CONTROL: result.value = {31'h0, enable};
        REG_CREDITS: result.value = credits;
        REG_STATUS: begin
          result.value = {30'h0, 1'b0, overflow};
          if (revision == REVISION_B0)
            result.care[1] = 0;
          overflow = 0;
        end
        REG_LEVELS: result.care = LEVELS_ZERO_BITS;
        REG_ID: begin
          result.value = {16'h0, revision_code(revision), 8'(wave_slots)};
          if (wave_slots == 0)
            result.care = 32'hFFFF_FF00;
        end
        default: ;
      endcase
      return result;
    endfunction
  endclass

endpackage
