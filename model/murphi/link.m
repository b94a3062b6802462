-- Messages between tcs and the texture unit

const
  SLOTS: 2;
  TAGS: 3;
  WORDS: 2;
  CREDITS_MIN: 2;
  CREDITS_MAX: 3;
  BEATS: 2 * WORDS;

type
  Slot: scalarset(SLOTS);
  Tag: scalarset(TAGS);
  Index: 0..TAGS-1;
  TagCount: 0..TAGS;
  Credit: 0..CREDITS_MAX;
  CreditSetting: CREDITS_MIN..CREDITS_MAX;
  Beat: 0..BEATS-1;
  BeatCount: 0..BEATS;
  WordCount: 1..WORDS;
  Kind: enum { PLAIN, GRADIENT };
  Revision: enum { A0, B0 };

  -- Identity of the data a beat carries
  Token: record
    slot: Slot;
    beat: Beat;
  end;

  Request: record
    tag: Tag;
    token: Token;
    pair: boolean;
    second: boolean;
  end;

  Answer: record
    tag: Tag;
    token: Token;
    completion: boolean;
  end;

  Clause: record
    busy: boolean;
    words: WordCount;
    kind: array [0..WORDS-1] of Kind;
    total: BeatCount;
    sent: BeatCount;
    remaining: BeatCount;
    written: BeatCount;
  end;

  Descriptor: record
    token: Token;
    second: boolean;
  end;

  Pending: record
    waiting: boolean;
    hold: boolean;
    token: Token;
    second: boolean;
  end;

var
  revision: Revision;
  faulty: boolean;

  -- Block side
  clauses: array [Slot] of Clause;
  enable: boolean;
  credits_setting: CreditSetting;
  credits: Credit;
  free_list: array [Index] of Tag;
  free_count: TagCount;
  outstanding: array [Tag] of boolean;
  descriptors: array [Tag] of Descriptor;
  return_data: array [Tag] of Token;
  returned: array [Index] of Tag;
  returned_count: TagCount;
  pair_open: boolean;
  pair_slot: Slot;
  status_spurious: boolean;

  -- Wires
  request_wire: array [Index] of Request;
  request_count: TagCount;

  -- Texture unit: answers owed by tag, entries by count
  texture: array [Tag] of Pending;
  texture_entries: Credit;
  texture_next: array [Slot] of BeatCount;
  texture_pair_open: boolean;
  texture_pair_slot: Slot;

  -- Requests alive on each tag, from issue to write-back
  users: array [Tag] of 0..2;


-- Beat layout of a clause

function beat_count(c: Clause): BeatCount;
var n: BeatCount;
begin
  n := 0;
  for w: 0..WORDS-1 do
    if w < c.words then
      if c.kind[w] = GRADIENT then n := n + 2; else n := n + 1; end;
    end;
  end;
  return n;
end;

-- True when beat b opens a gradient pair
function is_pair_first(c: Clause; b: Beat): boolean;
var position: BeatCount;
begin
  position := 0;
  for w: 0..WORDS-1 do
    if w < c.words then
      if position = b then return c.kind[w] = GRADIENT; end;
      if c.kind[w] = GRADIENT then position := position + 2; else position := position + 1; end;
    end;
  end;
  return false;
end;

function is_pair_second(c: Clause; b: Beat): boolean;
begin
  return b > 0 & is_pair_first(c, b - 1);
end;

function held_coordinates(): Credit;
var n: Credit;
begin
  n := 0;
  for t: Tag do
    if texture[t].waiting then
      if texture[t].hold then n := n + 1; end;
    end;
  end;
  return n;
end;

function threshold(): Credit;
begin
  if revision = B0 then return 2; else return 1; end;
end;


-- Reset

procedure reset_all();
var n: TagCount;
begin
  for s: Slot do
    undefine clauses[s];
    clauses[s].busy := false;
    texture_next[s] := 0;
  end;
  enable := true;
  credits_setting := CREDITS_MIN;
  credits := CREDITS_MIN;
  n := 0;
  for t: Tag do
    free_list[n] := t;
    n := n + 1;
    outstanding[t] := false;
    undefine descriptors[t];
    undefine return_data[t];
    undefine texture[t];
    texture[t].waiting := false;
    users[t] := 0;
  end;
  undefine returned;
  undefine request_wire;
  free_count := TAGS;
  returned_count := 0;
  pair_open := false;
  undefine pair_slot;
  status_spurious := false;
  request_count := 0;
  texture_entries := 0;
  texture_pair_open := false;
  undefine texture_pair_slot;
end;

ruleset r: Revision; f: boolean do
  startstate "reset"
  begin
    revision := r;
    faulty := f & r = B0;
    reset_all();
  end;
end;


-- Sequencer: new clause into a free slot

ruleset s: Slot; words: WordCount; first: Kind; second: Kind do
  rule "intake"
    !clauses[s].busy & (words = 2 | second = PLAIN)
  ==>
  begin
    clauses[s].busy := true;
    texture_next[s] := 0;
    clauses[s].words := words;
    clauses[s].kind[0] := first;
    if words = 2 then
      clauses[s].kind[1] := second;
    else
      undefine clauses[s].kind[1];
    end;
    clauses[s].total := beat_count(clauses[s]);
    clauses[s].remaining := clauses[s].total;
    clauses[s].sent := 0;
    clauses[s].written := 0;
  end;
end;


-- Configuration packets

rule "write CONTROL"
  true
==>
begin
  enable := !enable;
end;

-- A write that is ignored changes nothing, so only accepted writes are rules
ruleset v: CreditSetting do
  rule "write CREDITS"
    !enable & credits = credits_setting & v != credits_setting
  ==>
  begin
    credits_setting := v;
    credits := v;
  end;
end;

rule "read STATUS"
  status_spurious
==>
begin
  status_spurious := false;
end;


-- Issue one request beat

ruleset s: Slot do
  rule "issue"
    clauses[s].busy & clauses[s].sent < clauses[s].total
    & (pair_open -> pair_slot = s)
    & free_count >= 1 & credits >= 1
    & (!pair_open ->
         enable
         & (is_pair_first(clauses[s], clauses[s].sent) ->
              free_count >= threshold() & credits >= threshold()))
  ==>
  var t: Tag; b: Beat; request: Request;
  begin
    b := clauses[s].sent;
    t := free_list[0];
    for i: 0..TAGS-2 do
      if i + 1 < free_count then free_list[i] := free_list[i + 1]; end;
    end;
    free_count := free_count - 1;
    undefine free_list[free_count];

    assert users[t] = 0 "tag taken while another request holds it";
    users[t] := users[t] + 1;
    outstanding[t] := true;
    credits := credits - 1;

    request.tag := t;
    request.token.slot := s;
    request.token.beat := b;
    request.pair := is_pair_first(clauses[s], b) | is_pair_second(clauses[s], b);
    request.second := is_pair_second(clauses[s], b);
    descriptors[t].token := request.token;
    descriptors[t].second := request.second;

    assert request_count < TAGS "request wire overfilled";
    request_wire[request_count] := request;
    request_count := request_count + 1;

    clauses[s].sent := b + 1;
    if is_pair_first(clauses[s], b) then
      pair_open := true;
      pair_slot := s;
    else
      pair_open := false;
      undefine pair_slot;
    end;
  end;
end;


-- Texture unit takes the oldest request

-- A coordinate beat may be held, answer and credit alike, until its gradient
-- beat arrives, since a real sampler needs both. The choice is made per pair.
ruleset hold: boolean do
  rule "texture takes request"
    request_count > 0
    & (hold -> request_wire[0].pair & !request_wire[0].second)
  ==>
  var request: Request; t: Tag;
  begin
    request := request_wire[0];
    for i: 0..TAGS-2 do
      if i + 1 < request_count then request_wire[i] := request_wire[i + 1]; end;
    end;
    request_count := request_count - 1;
    undefine request_wire[request_count];
    t := request.tag;

    if texture_entries >= credits_setting then
      error "texture unit overflow";
    end;
    if texture[t].waiting then
      error "texture unit got a tag that it still has to answer";
    end;

    -- Order at the texture unit
    if texture_pair_open then
      if !(request.second & request.token.slot = texture_pair_slot) then
        error "gradient pair split by another beat";
      end;
    end;
    if request.second & !texture_pair_open then
      error "gradient beat without its coordinate beat";
    end;
    if request.token.beat != texture_next[request.token.slot] then
      error "beats of a clause out of order";
    end;
    texture_next[request.token.slot] := request.token.beat + 1;

    if request.pair & !request.second then
      texture_pair_open := true;
      texture_pair_slot := request.token.slot;
    else
      texture_pair_open := false;
      undefine texture_pair_slot;
    end;

    texture_entries := texture_entries + 1;
    texture[t].waiting := true;
    texture[t].hold := hold;
    texture[t].token := request.token;
    texture[t].second := request.second;

    -- The gradient beat releases its coordinate beat
    if request.second then
      for u: Tag do
        if texture[u].waiting then
          if texture[u].hold & texture[u].token.slot = request.token.slot then
            texture[u].hold := false;
          end;
        end;
      end;
    end;
  end;
end;

-- Block takes a credit or a return beat

procedure credit_arrives();
begin
  if credits >= credits_setting then
    error "credit beyond the configured count";
  end;
  credits := credits + 1;
end;

procedure return_arrives(answer: Answer);
var t: Tag;
begin
  t := answer.tag;

  -- Dropped, and in B0 counted in STATUS
  if !outstanding[t] then
    if !faulty then
      error "return on a tag with nothing outstanding";
    end;
    status_spurious := true;
    return;
  end;

  if answer.completion != descriptors[t].second then
    error "completion and data beat confused";
  end;
  outstanding[t] := false;
  if answer.completion then
    undefine return_data[t];
  else
    return_data[t] := answer.token;
  end;
  returned[returned_count] := t;
  returned_count := returned_count + 1;
end;


-- Texture unit answers and returns credits

-- The texture unit may wait any time before either, so the wires back to the
-- block hold nothing that the texture unit could not still be holding.

-- A credit may come before or after the answer of its request
rule "texture returns credit"
  texture_entries > held_coordinates()
==>
begin
  texture_entries := texture_entries - 1;
  credit_arrives();
end;

ruleset t: Tag do
  rule "texture answers"
    texture[t].waiting & !texture[t].hold
  ==>
  var answer: Answer;
  begin
    answer.tag := t;
    answer.token := texture[t].token;
    answer.completion := texture[t].second;
    undefine texture[t];
    texture[t].waiting := false;
    return_arrives(answer);
  end;

  -- Faulty configuration: a return that answers no request
  rule "spurious return"
    faulty & !outstanding[t]
  ==>
  var answer: Answer;
  begin
    undefine answer;
    answer.tag := t;
    answer.completion := false;
    return_arrives(answer);
  end;
end;


-- Write-back of the oldest returned beat

rule "write back"
  returned_count > 0
==>
var t: Tag; s: Slot;
begin
  t := returned[0];
  for i: 0..TAGS-2 do
    if i + 1 < returned_count then returned[i] := returned[i + 1]; end;
  end;
  returned_count := returned_count - 1;
  undefine returned[returned_count];

  s := descriptors[t].token.slot;
  if !descriptors[t].second then
    if return_data[t] != descriptors[t].token then
      error "written beat carries another request's data";
    end;
  end;
  if !clauses[s].busy then
    error "write-back for a clause that is not in flight";
  end;

  undefine descriptors[t];
  undefine return_data[t];
  users[t] := users[t] - 1;
  free_list[free_count] := t;
  free_count := free_count + 1;

  clauses[s].written := clauses[s].written + 1;
  clauses[s].remaining := clauses[s].remaining - 1;
  if clauses[s].remaining = 0 then
    if clauses[s].written != clauses[s].total then
      error "clause woken before its last beat was written";
    end;
    clauses[s].busy := false;
    undefine clauses[s].words;
    undefine clauses[s].kind;
    undefine clauses[s].total;
    undefine clauses[s].sent;
    undefine clauses[s].remaining;
    undefine clauses[s].written;
  end;
end;


-- Properties

invariant "a tag is held by at most one request"
  forall t: Tag do users[t] <= 1 end;

invariant "free list holds exactly the unused tags"
  forall t: Tag do
    (users[t] = 0) = (exists i: Index do i < free_count & free_list[i] = t end)
  end;

invariant "credits are conserved"
  credits + texture_entries + request_count = credits_setting;

invariant "in B0 an open pair never waits"
  revision = B0 & pair_open -> credits >= 1 & free_count >= 1;

cover "in A0 an open pair waits for a credit"
  revision = A0 & pair_open & credits = 0;

cover "in A0 an open pair waits for a return slot"
  revision = A0 & pair_open & free_count = 0;

cover "beats of both clauses on the wire at once"
  exists i: Index do exists j: Index do
    i < request_count & j < request_count
    & request_wire[i].token.slot != request_wire[j].token.slot
  end end;

cover "a spurious return is dropped"
  status_spurious;

cover "CREDITS raised to the largest value"
  credits_setting = CREDITS_MAX & request_count = CREDITS_MAX;

liveness "every clause is woken"
  forall s: Slot do !clauses[s].busy end;
