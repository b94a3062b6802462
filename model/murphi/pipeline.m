-- Issue, return and write-back pipeline of tcs, one rule firing per sclk cycle

-- config.sh turns this into the run at three queue entries and four tags in
-- a smaller environment (QUEUE_RUN), and into that run with the second tags
-- of freed entries kept as the flops keep them (KEEP_SECOND_TAG). Lines that
-- begin with --queue or --stale are built only into those runs, since their
-- covers cannot be hit here.
const
  QUEUE_RUN: false;
  KEEP_SECOND_TAG: false;
  SLOTS: 2;
  TAGS: 3;
  QUEUE: 2;
  BUFFER: 2;
  CREDITS_MIN: 2;
  CREDITS_MAX: 3;
  BEATS: 3;

type
  Slot: scalarset(SLOTS);
  Tag: scalarset(TAGS);
  TagIndex: 0..TAGS-1;
  TagCount: 0..TAGS;
  QueueIndex: 0..QUEUE-1;
  QueueCount: 0..QUEUE;
  Credit: 0..CREDITS_MAX;
  CreditSetting: CREDITS_MIN..CREDITS_MAX;
  Beat: 0..BEATS-1;
  BeatCount: 0..BEATS;
  Revision: enum { A0, B0 };

  -- Clauses of one plain word (P), or of a plain and a gradient word (PG),
  -- each word for one thread group
  Shape: enum { P, PG };

  -- Sequencer beats: none, a clause of each shape, or a write to CONTROL or
  -- CREDITS
  SequencerInput: 0..4;

  -- Identity of the thread data of one beat
  Token: record
    slot: Slot;
    beat: Beat;
  end;

  -- Return data: a completion carries no thread data
  Data: record
    valid: boolean;
    token: Token;
  end;

  Descriptor: record
    token: Token;
    empty: boolean;
  end;

  Clause: record
    busy: boolean;
    shape: Shape;
    total: BeatCount;
    sent: BeatCount;
    rows_needed: 1..2;
    rows: 0..2;
    rows_missing: 0..2;
    remaining: BeatCount;
    written: BeatCount;
    arrived: BeatCount;
  end;

  GatherAnswer: record
    valid: boolean;
    slot: Slot;
  end;

  WriteBeat: record
    tag: Tag;
    descriptor: Descriptor;
    data: Data;
  end;

  -- A plain beat's descriptor, or both of a pair's: the second is the
  -- first with no thread active, written at its own tag
  QueueEntry: record
    first_tag: Tag;
    second_tag: Tag;
    descriptor: Token;
    first_live: boolean;
    second_live: boolean;
  end;

var
  revision: Revision;

  -- Configuration
  enable: boolean;
  credits_setting: CreditSetting;

  -- Slot table
  clauses: array [Slot] of Clause;

  -- Register-file answers on their way into the gather RAM
  answer_pin: GatherAnswer;
  places: array [0..1] of Slot;
  place_count: 0..2;

  -- Issue
  issue_pointer: Slot;
  picked: boolean;
  picked_slot: Slot;
  credits: Credit;
  free_list: array [TagIndex] of Tag;
  free_count: TagCount;
  outstanding: array [Tag] of boolean;
  -- The ring is kept turned so that its head is place 0
  queue: array [QueueIndex] of QueueEntry;
  queue_write: QueueIndex;
  queue_count: QueueCount;
  second_wait: boolean;
  queue_room: QueueCount;
  queue_freed_late: 0..1;
  queue_joined_late: 0..1;
  descriptor_ram: array [Tag] of Descriptor;

  -- Return
  return_ram: array [Tag] of Data;
  arrival: array [Tag] of BeatCount;
  returned: array [TagIndex] of Tag;
  returned_count: TagCount;

  -- Write-back
  write_buffer: array [0..BUFFER-1] of WriteBeat;
  write_count: 0..BUFFER;

  -- Texture unit
  texture_waiting: array [Tag] of boolean;
  texture_data: array [Tag] of Data;
  texture_entries: Credit;

  -- Observers at the texture request pins
  users: array [Tag] of 0..2;
  pins_next: array [Slot] of BeatCount;
  pins_pair_open: boolean;

  -- The request register's header, kept from a pair's first beat for its
  -- second
  pair_header: Token;


-- Beat layout of a clause

function shape_beats(shape: Shape): BeatCount;
begin
  if shape = P then return 1; else return 3; end;
end;

function pair_first(shape: Shape; b: BeatCount): boolean;
begin
  return shape = PG & b = 1;
end;

function pair_second(shape: Shape; b: BeatCount): boolean;
begin
  return b > 0 & pair_first(shape, b - 1);
end;

function input_shape(input: SequencerInput): Shape;
begin
  if input = 1 then return P; else return PG; end;
end;

function threshold(): Credit;
begin
  if revision = B0 then return 2; else return 1; end;
end;

function ready(s: Slot): boolean;
begin
  alias c: clauses[s] do
    return c.busy & c.sent < c.total & c.rows = c.rows_needed;
  end;
end;

-- Round-robin over two slots: the other slot comes next
function slot_after(s: Slot): Slot;
begin
  for other: Slot do
    if other != s then return other; end;
  end;
  return s;
end;

function answer_slot(sequencer: SequencerInput; s: Slot): Slot;
begin
  if sequencer >= 1 & sequencer <= 2 then return slot_after(s); end;
  return s;
end;

-- An entry that holds a plain beat, or a pair's first beat alone, and a
-- second tag left from the pair that held it before
function stale_second(i: QueueIndex; t: Tag): boolean;
begin
  alias e: queue[i] do
    return e.first_live & !e.second_live & !isundefined(e.second_tag)
           & e.second_tag = t
           & (second_wait & i = queue_write
              | !pair_first(clauses[e.descriptor.slot].shape, e.descriptor.beat));
  end;
end;

-- The next beat or pair of a slot waits for its gather rows, which the
-- queue run has at hand at once
procedure start_next_beat(s: Slot);
begin
  alias c: clauses[s] do
    c.rows := 0;
    if c.sent < c.total then
      if pair_first(c.shape, c.sent) then c.rows_needed := 2; else c.rows_needed := 1; end;
      c.rows_missing := c.rows_needed;
      if QUEUE_RUN then
        c.rows := c.rows_needed;
        c.rows_missing := 0;
      end;
    else
      undefine c.rows_needed;
      c.rows_missing := 0;
    end;
  end;
end;


-- FIFO helpers

procedure pop_tag(var list: array [TagIndex] of Tag; var count: TagCount);
begin
  for i: 0..TAGS-2 do
    if i + 1 < count then list[i] := list[i + 1]; end;
  end;
  count := count - 1;
  undefine list[count];
end;

-- Reset

procedure reset_all();
var n: 0..TAGS;
begin

  enable := true;
  credits_setting := CREDITS_MIN;

  for s: Slot do
    undefine clauses[s];
    clauses[s].busy := false;
    pins_next[s] := 0;
  end;

  undefine answer_pin;
  answer_pin.valid := false;
  undefine places;
  place_count := 0;

  for s: Slot do issue_pointer := s; end;
  picked := false;
  undefine picked_slot;
  credits := CREDITS_MIN;
  n := 0;
  for t: Tag do
    free_list[n] := t;
    n := n + 1;
    outstanding[t] := false;
    undefine descriptor_ram[t];
    undefine return_ram[t];
    undefine arrival[t];
    texture_waiting[t] := false;
    undefine texture_data[t];
    users[t] := 0;
  end;
  free_count := TAGS;
  undefine queue;
  for i: QueueIndex do
    queue[i].first_live := false;
    queue[i].second_live := false;
  end;
  queue_write := 0;
  queue_count := 0;
  second_wait := false;
  queue_room := QUEUE;
  queue_freed_late := 0;
  queue_joined_late := 0;

  undefine returned;
  returned_count := 0;

  undefine write_buffer;
  write_count := 0;

  texture_entries := 0;
  pins_pair_open := false;
  undefine pair_header;
end;

ruleset r: Revision do
  startstate "reset"
  begin
    if KEEP_SECOND_TAG then revision := A0; else revision := r; end;
    reset_all();
  end;
end;


-- One sclk cycle

-- Fixed delays are folded: the request beat is at the pins in its issue
-- cycle, a return beat is checked in the cycle it arrives, and a picked
-- write-back beat enters the write buffer directly. The texture unit's free
-- choice of latency covers the stages that are left out.
-- The slot parameter names the slot that takes a new clause, if there is one
-- this cycle, and otherwise the slot that gets a register-file answer.
ruleset sequencer: SequencerInput; slot: Slot; rf_answer: boolean;
        credit_in: boolean; return_in: boolean; return_tag: Tag; write_ready: boolean do
  rule "cycle"
    (return_in -> texture_waiting[return_tag])
    & (!return_in -> free_count = 0 | return_tag = free_list[0])
    & (write_ready -> write_count > 0 & !write_buffer[0].descriptor.empty)
    & (sequencer >= 1 & sequencer <= 2 -> !clauses[slot].busy)
    & (rf_answer -> clauses[answer_slot(sequencer, slot)].busy
                    & clauses[answer_slot(sequencer, slot)].rows_missing > 0)
    & (sequencer = 0 | sequencer > 2 -> rf_answer | slot = issue_pointer)
    & (sequencer = 4 -> revision = A0)
    & (QUEUE_RUN -> (sequencer = 0 | sequencer = 2) & (credit_in -> texture_entries > 0))
  ==>
  var
    return_write: boolean;
    pick: boolean;
    picked_tag: Tag;
    picked_descriptor: Descriptor;
    leaving: boolean;
    head: WriteBeat;
    forced_write: boolean;
    pair_gather_free: boolean;
    enable_now: boolean;
    first_match: array [QueueIndex] of boolean;
    second_match: array [QueueIndex] of boolean;
    matches: 0..QUEUE;
    desc_read: boolean;
    head_first: boolean;
    head_second: boolean;
    head_waiting: boolean;
    head_taken: boolean;
    store: boolean;
    first_left: boolean;
    second_left: boolean;
    pop: boolean;
    left: QueueEntry;
    issue_slot: Slot;
    issue_candidate: boolean;
    issue_go: boolean;
    issue_second: boolean;
    issue_first: boolean;
    issue_tag: Tag;
    issue_beat: Beat;
    issue_token: Token;
    credit_added: boolean;
    credit_owed: boolean;
    credits_write: boolean;
    found: boolean;
    s: Slot;
  begin
    ----------------------------------------------------------------
    -- Decisions from the registers at the start of the cycle

    return_write := return_in & outstanding[return_tag];

    leaving := write_count > 0
               & (write_buffer[0].descriptor.empty | write_ready);

    -- A head that leaves at this edge counts as room
    pick := !return_write & returned_count > 0
            & write_count - (leaving ? 1 : 0) < BUFFER;

    credit_owed := credit_in & texture_entries > 0;

    -- CREDITS is taken only while issue is disabled, every credit is back and
    -- issue holds no pick. A held pick still leaves while issue is disabled,
    -- and the counter load would lose its credit in the same cycle.
    credits_write := sequencer = 4 & !enable & credits = credits_setting
                     & !picked;

    -- A waiting answer gives way to an issue read unless both places are
    -- full and another answer sits in the pin register. A pair needs the
    -- gather RAM in this cycle and the next, so at most one answer may wait.
    forced_write := place_count = 2 & answer_pin.valid;
    pair_gather_free := place_count + (answer_pin.valid ? 1 : 0) <= 1;

    -- A CONTROL write acts on the pick in the cycle it is decoded
    enable_now := enable;
    if sequencer = 3 then enable_now := !enable; end;

    -- Issue: a held pick, the open pair among them, keeps its slot, and only
    -- a new pick needs the enable
    issue_second := false;
    issue_first := false;
    issue_candidate := false;
    if picked then
      issue_slot := picked_slot;
      issue_candidate := true;
    elsif enable_now then
      s := issue_pointer;
      for i: Slot do
        if !issue_candidate & ready(s) then
          issue_slot := s;
          issue_candidate := true;
        end;
        s := slot_after(s);
      end;
    end;

    issue_go := false;
    if issue_candidate then
      assert ready(issue_slot) "picked slot is not ready";
      issue_beat := clauses[issue_slot].sent;
      issue_second := pair_second(clauses[issue_slot].shape, issue_beat);
      if issue_second then
        issue_go := credits >= 1 & free_count >= 1
                    & queue_room >= 1 & !forced_write;
      else
        issue_first := pair_first(clauses[issue_slot].shape, issue_beat);
        if issue_first then
          issue_go := credits >= threshold() & free_count >= threshold()
                      & queue_room >= 2 & pair_gather_free;
        else
          issue_go := credits >= 1 & free_count >= 1
                      & queue_room >= 1 & !forced_write;
        end;
      end;
    end;
    if issue_go then
      issue_tag := free_list[0];
    end;

    -- Gradient pairs at the pins
    if pins_pair_open then
      if !issue_go then
        if revision = B0 then
          error "B0 gradient pair split by a stall";
        end;
        if credits >= 1 & free_count >= 1 then
          error "gradient beat waits for more than a credit or a return slot";
        end;
      elsif !issue_second | issue_slot != pair_header.slot then
        error "gradient pair split by another slot's beat";
      end;
    end;

    ----------------------------------------------------------------
    -- Write-back: the buffer head leaves the write port

    if leaving then
      head := write_buffer[0];
      for i: 0..BUFFER-2 do
        if i + 1 < write_count then write_buffer[i] := write_buffer[i + 1]; end;
      end;
      write_count := write_count - 1;
      undefine write_buffer[write_count];

      s := head.descriptor.token.slot;
      if !clauses[s].busy then
        error "write for a clause that is not in flight";
      end;
      if head.data.valid & head.descriptor.empty then
        error "data beat written as a completion";
      end;
      if !head.data.valid & !head.descriptor.empty then
        error "completion written as a data beat";
      end;
      if head.data.token != head.descriptor.token then
        error "written beat carries another request's data";
      end;
      if arrival[head.tag] != clauses[s].written then
        error "writes of a clause out of return order";
      end;

      users[head.tag] := users[head.tag] - 1;
      undefine arrival[head.tag];
      free_list[free_count] := head.tag;
      free_count := free_count + 1;

      clauses[s].written := clauses[s].written + 1;
      clauses[s].remaining := clauses[s].remaining - 1;
      if clauses[s].remaining = 0 then
        if clauses[s].written != clauses[s].total | clauses[s].sent != clauses[s].total then
          error "clause woken before its last beat was written";
        end;
        -- Wake, and the slot takes a header from the next cycle
        clauses[s].busy := false;
        undefine clauses[s].shape;
        undefine clauses[s].total;
        undefine clauses[s].sent;
        undefine clauses[s].rows_needed;
        undefine clauses[s].rows;
        undefine clauses[s].rows_missing;
        undefine clauses[s].remaining;
        undefine clauses[s].written;
        undefine clauses[s].arrived;
      end;
    end;

    -- Pick the oldest returned tag and match it against both tags of every
    -- entry, each under its own live bit. A descriptor still queued is taken
    -- from the queue, and the macro is then left to the queue's head.
    matches := 0;
    for i: QueueIndex do
      first_match[i] := pick & queue[i].first_live & queue[i].first_tag = returned[0];
      second_match[i] := pick & queue[i].second_live & queue[i].second_tag = returned[0];
    end;
    if pick then
      picked_tag := returned[0];
      pop_tag(returned, returned_count);
      for i: QueueIndex do
        if first_match[i] | second_match[i] then
          matches := matches + 1;
          picked_descriptor.token := queue[i].descriptor;
          picked_descriptor.empty := !first_match[i];
        end;
      end;
      if matches > 1 then
        error "returned tag matches more than one queued descriptor";
      end;
--stale cover "a stale second tag meets its tag again"
--stale   exists i: QueueIndex do stale_second(i, picked_tag) end;
      if matches = 0 then
        if isundefined(descriptor_ram[picked_tag].empty) then
          error "descriptor read before it was written";
        end;
        picked_descriptor := descriptor_ram[picked_tag];
      end;

      write_buffer[write_count].tag := picked_tag;
      write_buffer[write_count].descriptor := picked_descriptor;
      write_buffer[write_count].data := return_ram[picked_tag];
      write_count := write_count + 1;
      undefine return_ram[picked_tag];
      undefine descriptor_ram[picked_tag];
    end;
    desc_read := pick & matches = 0;

    -- The queue's head writes its first descriptor, then its second, in any
    -- cycle in which write-back does not read the macro, and leaves once
    -- both are written or taken. An entry that waits for its second tag
    -- stays at the head.
    head_first := queue[0].first_live;
    head_second := queue[0].second_live & !head_first;
    head_waiting := second_wait & queue_write = 0;
    if head_first then
      head_taken := first_match[0];
    else
      head_taken := second_match[0];
    end;
    store := queue_count > 0 & (head_first | head_second) & !desc_read & !head_taken;
    first_left := queue[0].first_live & !first_match[0] & !(store & head_first);
    second_left := queue[0].second_live & !second_match[0] & !(store & head_second);
    pop := queue_count > 0 & !head_waiting & !first_left & !second_left;

--queue cover "write-back takes one descriptor as the head writes the other"
--queue   store & head_first & second_match[0];
    cover "write-back goes on while the head waits for a second tag"
      revision = A0 & pins_pair_open & !issue_go & queue_count > 0 & head_waiting & pick;

    if store then
      alias e: queue[0] do
        if head_first then
          descriptor_ram[e.first_tag].token := e.descriptor;
          descriptor_ram[e.first_tag].empty := false;
        else
          descriptor_ram[e.second_tag].token := e.descriptor;
          descriptor_ram[e.second_tag].empty := true;
          cover "the second descriptor is written at the first one's tag"
            e.second_tag = e.first_tag;
        end;
      end;
    end;

    for i: QueueIndex do
      if first_match[i] | (store & head_first & i = 0) then
        queue[i].first_live := false;
      end;
      if second_match[i] | (store & head_second & i = 0) then
        queue[i].second_live := false;
      end;
    end;

    -- A free entry goes to the back. Its second tag stays in the flops, since
    -- the next push does not write it. Only the stale run keeps it, because
    -- nothing reads it before the next second push.
    if pop then
      assert !queue[0].first_live & !queue[0].second_live
             "queue entry freed with a live descriptor";
      left := queue[0];
      undefine left.descriptor;
      undefine left.first_tag;
      if !KEEP_SECOND_TAG then undefine left.second_tag; end;
      for j: 0..QUEUE-2 do
        if j + 1 < QUEUE then queue[j] := queue[j + 1]; end;
      end;
      queue[QUEUE - 1] := left;
      queue_write := (queue_write + QUEUE - 1) % QUEUE;
      queue_count := queue_count - 1;
    end;

    ----------------------------------------------------------------
    -- Return: the texture unit's beat, tag check and return RAM write

    if return_in then
      if !return_write then
        error "return on a tag with nothing outstanding";
      end;
      outstanding[return_tag] := false;
      return_ram[return_tag] := texture_data[return_tag];
      texture_waiting[return_tag] := false;
      undefine texture_data[return_tag];

      s := return_ram[return_tag].token.slot;
      arrival[return_tag] := clauses[s].arrived;
      clauses[s].arrived := clauses[s].arrived + 1;
      returned[returned_count] := return_tag;
      returned_count := returned_count + 1;
    end;

    ----------------------------------------------------------------
    -- Gather: an answer write when issue leaves the RAM free, the pin
    -- register into the places, and a new answer at the pin

    if place_count > 0 & !issue_go then
      s := places[0];
      clauses[s].rows := clauses[s].rows + 1;
      if place_count = 2 then places[0] := places[1]; end;
      place_count := place_count - 1;
      undefine places[place_count];
    end;
    if answer_pin.valid then
      assert place_count < 2 "gather answer lost";
      places[place_count] := answer_pin.slot;
      place_count := place_count + 1;
    end;
    undefine answer_pin;
    answer_pin.valid := false;
    if rf_answer then
      s := answer_slot(sequencer, slot);
      answer_pin.valid := true;
      answer_pin.slot := s;
      clauses[s].rows_missing := clauses[s].rows_missing - 1;
    end;

    ----------------------------------------------------------------
    -- Issue: send the beat

    if issue_go then
      pop_tag(free_list, free_count);
      assert users[issue_tag] = 0 "tag taken while another request holds it";
      users[issue_tag] := users[issue_tag] + 1;
      outstanding[issue_tag] := true;

      assert !forced_write "gather RAM read and written in one cycle";

      issue_token.slot := issue_slot;
      issue_token.beat := issue_beat;
      assert ready(issue_slot) "beat sent before its rows were written";

      -- The second beat adds its tag to its pair's entry, which stays the
      -- newest until then
      if issue_second then
        assert second_wait "gradient beat without an entry waiting for it";
        cover "a second beat takes its first beat's tag"
          issue_tag = queue[queue_write].first_tag;
        queue[queue_write].second_tag := issue_tag;
        queue[queue_write].second_live := true;
        second_wait := false;
        queue_write := (queue_write + 1) % QUEUE;
      else
        assert queue_count < QUEUE "descriptor queue overfilled";
        assert !queue[queue_write].first_live & !queue[queue_write].second_live
               "live queue entry overwritten";
        queue[queue_write].first_tag := issue_tag;
        queue[queue_write].descriptor := issue_token;
        queue[queue_write].first_live := true;
        queue_count := queue_count + 1;
        if issue_first then
          second_wait := true;
        else
          queue_write := (queue_write + 1) % QUEUE;
        end;
      end;

      -- The texture unit holds the request from the next cycle. The second
      -- beat's header is the first's, from the request register.
      texture_waiting[issue_tag] := true;
      texture_entries := texture_entries + 1;
      texture_data[issue_tag].valid := !issue_second;
      if issue_second then
        texture_data[issue_tag].token := pair_header;
      else
        texture_data[issue_tag].token := issue_token;
      end;

      -- Order at the pins
      if issue_beat != pins_next[issue_slot] then
        error "beats of a clause out of order";
      end;
      pins_next[issue_slot] := issue_beat + 1;
      pins_pair_open := issue_first;
      undefine pair_header;
      if issue_first then pair_header := issue_token; end;

      clauses[issue_slot].sent := issue_beat + 1;
      if !issue_first then
        start_next_beat(issue_slot);
      end;

      -- The grant stays on the slot for the gradient beat
      if issue_first then
        picked := true;
        picked_slot := issue_slot;
      else
        picked := false;
        undefine picked_slot;
        issue_pointer := slot_after(issue_slot);
      end;
    elsif issue_candidate then
      picked := true;
      picked_slot := issue_slot;
    end;

    -- Issue's count of queue room takes a place for every beat, gets the
    -- second beat's back a cycle after its push, and learns of a freed entry a
    -- cycle late
    queue_room := queue_room + queue_freed_late + queue_joined_late
                  - (issue_go ? 1 : 0);
    queue_freed_late := (pop ? 1 : 0);
    queue_joined_late := (issue_go & issue_second ? 1 : 0);

    ----------------------------------------------------------------
    -- Credits: an arriving credit is judged on the count before the cycle

    -- A credit the texture unit does not owe models the overflow case
    credit_added := credit_in & credits < credits_setting;
    if credit_owed then
      texture_entries := texture_entries - 1;
    end;
    credits := credits + (credit_added ? 1 : 0) - (issue_go ? 1 : 0);

    ----------------------------------------------------------------
    -- Sequencer: a clause, or a configuration packet that acts next cycle

    if sequencer >= 1 & sequencer <= 2 then
      s := slot;
      clauses[s].busy := true;
      clauses[s].shape := input_shape(sequencer);
      clauses[s].total := shape_beats(clauses[s].shape);
      clauses[s].remaining := clauses[s].total;
      clauses[s].sent := 0;
      clauses[s].written := 0;
      clauses[s].arrived := 0;
      start_next_beat(s);
      pins_next[s] := 0;
    elsif sequencer = 3 then
      enable := enable_now;
    elsif credits_write then
      if credits_setting = CREDITS_MIN then
        credits_setting := CREDITS_MAX;
      else
        credits_setting := CREDITS_MIN;
      end;
      credits := credits_setting;
    end;
  end;
end;


-- Properties

invariant "a tag is held by at most one request"
  forall t: Tag do users[t] <= 1 end;

invariant "a tag is outstanding exactly while its answer is owed"
  forall t: Tag do outstanding[t] = texture_waiting[t] end;

invariant "credits are conserved"
  credits + texture_entries = credits_setting;

invariant "credits never exceed CREDITS"
  credits <= credits_setting;

invariant "free list holds exactly the unused tags"
  forall t: Tag do
    (users[t] = 0) = (exists i: TagIndex do i < free_count & free_list[i] = t end)
  end;

cover "in A0 an open gradient pair waits for a credit or a return slot"
  revision = A0 & pins_pair_open & (credits = 0 | free_count = 0);

invariant "issue's count of queue room adds up"
  queue_room + queue_count + queue_freed_late + queue_joined_late = QUEUE;

invariant "queue pointers agree with the count"
  (queue_count - (second_wait ? 1 : 0)) % QUEUE = queue_write;

invariant "only entries in the queue hold live descriptors"
  forall i: QueueIndex do
    (queue[i].first_live | queue[i].second_live)
    -> i < queue_count
  end;

invariant "only the newest entry waits for its second tag"
  second_wait -> queue_count > 0 & !queue[queue_write].second_live;

invariant "a live queued descriptor's tag is in use"
  forall i: QueueIndex do
    (queue[i].first_live -> outstanding[queue[i].first_tag] | users[queue[i].first_tag] = 1)
    & (queue[i].second_live -> outstanding[queue[i].second_tag] | users[queue[i].second_tag] = 1)
  end;

invariant "a sent descriptor is in exactly one place"
  forall t: Tag do
    (exists i: TagIndex do i < returned_count & returned[i] = t end | outstanding[t])
    = (!isundefined(descriptor_ram[t].empty)
       | exists i: QueueIndex do
           queue[i].first_live & queue[i].first_tag = t
           | queue[i].second_live & queue[i].second_tag = t
         end)
  end;

invariant "no tag is in two live places"
  forall t: Tag do
    forall i: QueueIndex do
      forall j: QueueIndex do
        (queue[i].first_live & queue[i].first_tag = t
         -> isundefined(descriptor_ram[t].empty)
            & !(queue[j].second_live & queue[j].second_tag = t)
            & (j != i -> !(queue[j].first_live & queue[j].first_tag = t)))
        & (queue[i].second_live & queue[i].second_tag = t
           -> isundefined(descriptor_ram[t].empty)
              & (j != i -> !(queue[j].second_live & queue[j].second_tag = t)))
      end
    end
  end;

cover "descriptor queue holds two entries"
  queue_count >= 2;

cover "write buffer full"
  write_count = BUFFER;

cover "both slots ready at once"
  forall s: Slot do ready(s) end;

liveness "every clause is woken"
  forall s: Slot do !clauses[s].busy end;
