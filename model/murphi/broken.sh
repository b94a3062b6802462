#!/usr/bin/env bash
# Usage: broken.sh OUT_DIR RUMUR_COMMAND CC_COMMAND TIME_LIMIT
#
# A bug whose edit does not apply, a run that passes and a time-out all count
# as failures of this script.
set -u

out=$1
rumur=$2
cc=$3
limit=$4
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
failures=0

# config.sh must refuse a model in which one of its edits finds no line
sed 's/^  TAGS: 3;/  TAGS: 5;/' "$here/pipeline.m" > "$out/config-check.m"
if "$here/config.sh" queue "$out/config-check.m" > /dev/null 2> "$out/config-check.log"; then
    echo "config-check: FAILED, config.sh took a model with five tags"
    failures=$((failures + 1))
else
    echo "config-check: $(cat "$out/config-check.log")"
fi

# The runs at three queue entries and four tags
for config in queue stale; do
    if ! "$here/config.sh" $config "$here/pipeline.m" > "$out/pipeline_$config.m"; then
        echo "pipeline_$config: FAILED, the configuration does not build"
        exit 1
    fi
done

# Builds the copy $out/NAME.m from MODEL with the sed edits given
build_copy() {
    local name=$1 model=$2
    shift 2
    local copy=$out/$name.m log=$out/$name.log source=$here/$model.m

    [ -f "$source" ] || source=$out/$model.m
    sed "$@" "$source" > "$copy"
    if cmp -s "$copy" "$source"; then
        echo "$name: FAILED, the edit did not apply"
        return 1
    fi
    if ! $rumur --output "$out/$name.c" "$copy" > "$log" 2>&1 \
        || ! $cc -o "$out/$name.bin" "$out/$name.c" -lpthread >> "$log" 2>&1; then
        echo "$name: FAILED, the copy does not build (log $log)"
        return 1
    fi
}

variant() {
    local name=$1 model=$2 expected=$3
    shift 3
    local log=$out/$name.log status=0

    if ! build_copy "$name" "$model" "$@"; then
        failures=$((failures + 1))
        return
    fi
    timeout "$limit" "$out/$name.bin" > "$log" 2>&1 || status=$?
    local message
    message=$(grep -A2 -E 'error trace for the error|liveness property .* violated' "$log" \
              | grep -oE "$expected" | head -1)
    if [ "$status" -eq 0 ] || [ "$status" -eq 124 ] || [ -z "$message" ]; then
        echo "$name: FAILED, expected '$expected' (exit $status, log $log)"
        failures=$((failures + 1))
        return
    fi
    local steps
    steps=$(grep -c '^Rule .* fired\.$' "$log")
    echo "$name: $message, length $steps"
}

# A copy that must search every state without error and miss the cover
uncovered() {
    local name=$1 model=$2 cover=$3
    shift 3
    local log=$out/$name.log status=0

    if ! build_copy "$name" "$model" "$@"; then
        failures=$((failures + 1))
        return
    fi
    timeout "$limit" "$out/$name.bin" > "$log" 2>&1 || status=$?
    if [ "$status" -eq 0 ] || [ "$status" -eq 124 ] \
       || grep -q 'error trace for the error\|liveness property .* violated' "$log" \
       || ! grep -qF "cover \"$cover\" not hit" "$log" \
       || [ "$(grep -c '" not hit' "$log")" -ne 1 ]; then
        echo "$name: FAILED, expected only '$cover' not hit (exit $status, log $log)"
        failures=$((failures + 1))
        return
    fi
    echo "$name: cover \"$cover\" not hit"
}

# Messages between the block and the texture unit
variant link-tag-twice link 'free list holds exactly the unused tags|tag taken while another request holds it' \
    -e 's/^    t := free_list\[0\];/    t := free_list[free_count - 1];/'
variant link-free-at-return link "written beat carries another request's data" \
    -e '/^procedure return_arrives/,/^end;/s/^  outstanding\[t\] := false;/&\n  users[t] := users[t] - 1;\n  free_list[free_count] := t;\n  free_count := free_count + 1;/' \
    -e '/^rule "write back"/,/^end;/{/^  users\[t\] := users\[t\] - 1;/d;/^  free_list\[free_count\] := t;/d;/^  free_count := free_count + 1;/d}'
variant link-grant-dropped link 'gradient pair split by another beat' \
    -e 's/^    & (pair_open -> pair_slot = s)$/    \& true/' \
    -e 's/^    revision := r;/    revision := A0;/'
variant link-beat-skipped link 'beats of a clause out of order|gradient beat without its coordinate beat|gradient pair split by another beat' \
    -e 's/^    clauses\[s\].sent := b + 1;/    clauses[s].sent := b + 2;/' \
    -e 's/^    revision := r;/    revision := A0;/'
variant link-early-wake link 'clause woken before its last beat was written' \
    -e 's/^  if clauses\[s\].remaining = 0 then/  if clauses[s].remaining = 1 then/'
variant link-credits-busy link 'credits are conserved' \
    -e 's/^    !enable & credits = credits_setting & v != credits_setting/    !enable \& v != credits_setting/'
variant link-one-credit link '"every clause is woken" violated' \
    -e 's/^  CREDITS_MIN: 2;/  CREDITS_MIN: 1;/'

variant link-b0-pair-one-credit link 'in B0 an open pair never waits' \
    -e 's/^  if revision = B0 then return 2; else return 1; end;/  return 1;/'
variant link-second-reuses-tag link 'tag taken while another request holds it' \
    -e 's/^  pair_slot: Slot;/&\n  pair_tag: Tag;/' \
    -e 's/^    t := free_list\[0\];/    if pair_open then t := pair_tag; else t := free_list[0]; end;/' \
    -e 's/^      pair_slot := s;/&\n      pair_tag := t;/'
variant link-last-credit-resent link 'beats of a clause out of order' \
    -e 's/^    clauses\[s\].sent := b + 1;/    if credits > 0 | request.pair then clauses[s].sent := b + 1; end;/'
variant link-pair-both-completions link 'completion and data beat confused' \
    -e 's/^    descriptors\[t\].second := request.second;/    descriptors[t].second := request.pair;/'
variant link-wake-at-send link 'write-back for a clause that is not in flight' \
    -e 's/^    clauses\[s\].sent := b + 1;/&\n    if b + 1 = clauses[s].total then clauses[s].busy := false; end;/'

# A texture unit that keeps its entries by tag, as decision 2 forbids
variant link-texture-entries-by-tag link 'texture unit holds an entry for this tag' \
    -e '/^  texture_entries: Credit;/a\  entry_of: array [Tag] of boolean;' \
    -e '/^  texture_entries := 0;/a\  for t: Tag do entry_of[t] := false; end;' \
    -e 's/^    texture_entries := texture_entries + 1;/    if entry_of[t] then error "texture unit holds an entry for this tag"; end;\n    entry_of[t] := true;\n&/' \
    -e 's/^rule "texture returns credit"/ruleset t: Tag do rule "texture returns credit"/' \
    -e 's/^  texture_entries > held_coordinates()/  entry_of[t] \& !(texture[t].waiting \& texture[t].hold)/' \
    -e '/^  texture_entries := texture_entries - 1;/i\  entry_of[t] := false;' \
    -e '/^  credit_arrives();/{n;s/^end;/end; end;/}'

# A texture unit that misbehaves
variant link-credit-twice link 'credit beyond the configured count' \
    -e '/^rule "texture returns credit"/,/^end;/s/^  credit_arrives();/&\n&/'
variant link-answer-kept link 'return on a tag with nothing outstanding' \
    -e '/^  rule "texture answers"/,/^  end;/{/^    undefine texture\[t\];/d;/^    texture\[t\].waiting := false;/d}'

# Issue, return and write-back pipeline
variant pipeline-tag-twice pipeline 'free list holds exactly the unused tags|tag taken while another request holds it' \
    -e 's/^      issue_tag := free_list\[0\];/      issue_tag := free_list[free_count - 1];/'
variant pipeline-queue-wrong-entry pipeline "written beat carries another request's data" \
    -e 's/^\(          descriptor_ram\[e\.[a-z]*_tag\]\.token := \)e\.descriptor;/\1queue[queue_count - 1].descriptor;/'
variant pipeline-newest-first pipeline 'writes of a clause out of return order' \
    -e 's/^      picked_tag := returned\[0\];/      picked_tag := returned[returned_count - 1];/' \
    -e 's/^      pop_tag(returned, returned_count);/      returned_count := returned_count - 1;/'
variant pipeline-grant-dropped pipeline "gradient pair split by another slot's beat|gradient beat waits for more than a credit or a return slot" \
    -e '/-- The grant stays on the slot/{n;s/if issue_first then/if false then/}' \
    -e 's/^\(    if KEEP_SECOND_TAG then revision := A0; else revision := \)r;/\1A0;/'
variant pipeline-early-wake pipeline 'clause woken before its last beat was written' \
    -e 's/^      if clauses\[s\].remaining = 0 then/      if clauses[s].remaining = 1 then/'
variant pipeline-overflow-added pipeline 'credits never exceed CREDITS|credits are conserved' \
    -e 's/^    credit_added := credit_in & credits < credits_setting;/    credit_added := credit_in;/'
variant pipeline-credits-busy pipeline 'credits are conserved' \
    -e 's/^    credits_write := sequencer = 4 & !enable & credits = credits_setting$/    credits_write := sequencer = 4 \& !enable/'
variant pipeline-credits-held-pick pipeline 'credits are conserved' \
    -e 's/^                     & !picked;/                     ;/'
variant pipeline-enable-splits-pair pipeline 'B0 gradient pair split by a stall' \
    -e '/^      if issue_second then$/{n;s/^        issue_go := credits >= 1/        issue_go := enable_now \& credits >= 1/}' \
    -e 's/^\(    if KEEP_SECOND_TAG then revision := A0; else revision := \)r;/\1B0;/'
variant pipeline-one-credit pipeline '"every clause is woken" violated' \
    -e 's/^  CREDITS_MIN: 2;/  CREDITS_MIN: 1;/'
variant pipeline-second-reuses-tag pipeline 'tag taken while another request holds it' \
    -e 's/^      issue_tag := free_list\[0\];/      if issue_second then issue_tag := queue[queue_write].first_tag; else issue_tag := free_list[0]; end;/'
variant pipeline-outstanding-at-write pipeline 'a tag is outstanding exactly while its answer is owed' \
    -e '/^      outstanding\[return_tag\] := false;/d' \
    -e 's/^      users\[head.tag\] := users\[head.tag\] - 1;/&\n      outstanding[head.tag] := false;/'
variant pipeline-drop-when-buffer-full pipeline 'return on a tag with nothing outstanding' \
    -e 's/^    return_write := return_in & outstanding\[return_tag\];/    return_write := return_in \& outstanding[return_tag] \& write_count < BUFFER;/'
variant pipeline-pick-on-answers pipeline 'picked slot is not ready' \
    -e '/^      for i: Slot do/,/^      end;/s/^        if !issue_candidate & ready(s) then/        if !issue_candidate \& clauses[s].busy \& clauses[s].sent < clauses[s].total \& clauses[s].rows_missing = 0 then/'
variant pipeline-pair-preempted pipeline "gradient pair split by another slot's beat" \
    -e 's/^    if picked then$/    if picked \& !(enable_now \& ready(slot_after(picked_slot))) then/'
variant pipeline-beat-from-written pipeline 'beats of a clause out of order' \
    -e 's/^      issue_beat := clauses\[issue_slot\].sent;/      issue_beat := clauses[issue_slot].written;/'
variant pipeline-wake-at-send pipeline 'write for a clause that is not in flight' \
    -e 's/^      clauses\[issue_slot\].sent := issue_beat + 1;/&\n      if issue_beat + 1 = clauses[issue_slot].total then clauses[issue_slot].busy := false; end;/'

# Shared queue entry of a gradient pair
variant pipeline-freed-second-live pipeline 'queue entry freed with a live descriptor' \
    -e 's/^    pop := queue_count > 0 & !head_waiting & !first_left & !second_left;/    pop := queue_count > 0 \& !head_waiting \& !first_left;/'
variant pipeline-head-clears-both pipeline 'a sent descriptor is in exactly one place' \
    -e 's/^    head_second := queue\[0\].second_live & !head_first;/    head_second := queue[0].second_live;/'
variant pipeline-pair-first-kept pipeline 'no tag is in two live places' \
    -e 's/^      if first_match\[i\] | (store & head_first & i = 0) then/      if first_match[i] | (store \& head_first \& i = 0 \& !pair_first(clauses[queue[i].descriptor.slot].shape, queue[i].descriptor.beat)) then/'
variant pipeline-room-second-kept pipeline "issue's count of queue room adds up" \
    -e 's/^    queue_joined_late := (issue_go & issue_second ? 1 : 0);/    queue_joined_late := 0;/'
variant pipeline-second-pointer-stuck pipeline 'queue pointers agree with the count' \
    -e '/^        second_wait := false;/{n;/^        queue_write := (queue_write + 1) % QUEUE;/d}'
variant pipeline-second-after-advance pipeline 'only entries in the queue hold live descriptors' \
    -e '/^        queue\[queue_write\].second_tag := issue_tag;/{N;N;N;s/^\(.*\)\n\(.*\)\n\(.*\)\n\(.*\)$/\4\n\1\n\2\n\3/}'
variant pipeline-pair-pushed-second-live pipeline 'only the newest entry waits for its second tag' \
    -e 's/^        queue\[queue_write\].first_live := true;/&\n        if issue_first then queue[queue_write].second_live := true; end;/'
variant pipeline-pair-pushed-plain pipeline 'gradient beat without an entry waiting for it' \
    -e '/^        queue_count := queue_count + 1;/{n;s/^        if issue_first then/        if false then/}'
variant pipeline-completion-free-at-return pipeline "a live queued descriptor's tag is in use" \
    -e 's/^      outstanding\[return_tag\] := false;/&\n      if !texture_data[return_tag].valid then\n        users[return_tag] := users[return_tag] - 1;\n        free_list[free_count] := return_tag;\n        free_count := free_count + 1;\n      end;/' \
    -e 's/^      users\[head.tag\] := users\[head.tag\] - 1;/      if !head.descriptor.empty then\n&/' \
    -e 's/^      free_count := free_count + 1;/&\n      end;/'
variant pipeline-no-bypass pipeline 'descriptor read before it was written' \
    -e 's/^      first_match\[i\] := pick & /      first_match[i] := false \& /' \
    -e 's/^      second_match\[i\] := pick & /      second_match[i] := false \& /'
variant pipeline-first-written-empty pipeline 'data beat written as a completion' \
    -e 's/^          descriptor_ram\[e.first_tag\].empty := false;/          descriptor_ram[e.first_tag].empty := e.second_live;/'
variant pipeline-second-written-full pipeline 'completion written as a data beat' \
    -e 's/^          descriptor_ram\[e.second_tag\].empty := true;/          descriptor_ram[e.second_tag].empty := false;/'

# Second tags at three entries and four tags. A match on a second tag whose
# live bit is clear needs a tag that a freed entry still holds, so these run
# where freed entries keep them.
variant pipeline-stale-match-in-use pipeline_stale 'returned tag matches more than one queued descriptor' \
    -e 's/^      second_match\[i\] := pick & queue\[i\].second_live & /      second_match[i] := pick \& (queue[i].first_live | queue[i].second_live) \& !isundefined(queue[i].second_tag) \& /'
variant pipeline-stale-match-waiting pipeline_stale 'data beat written as a completion' \
    -e 's/^      second_match\[i\] := pick & queue\[i\].second_live & /      second_match[i] := pick \& (queue[i].second_live | second_wait \& i = queue_write \& !isundefined(queue[i].second_tag)) \& /'
variant pipeline-taken-second-kept pipeline_queue 'a sent descriptor is in exactly one place' \
    -e 's/^      if second_match\[i\] | (store & head_second & i = 0) then/      if store \& head_second \& i = 0 then/' \
    -e 's/^    second_left := queue\[0\].second_live & !second_match\[0\] & /    second_left := queue[0].second_live \& /'

# The covers that need three entries, or stale second tags, are missed
# without them
uncovered pipeline-queue-two-entries pipeline_queue 'write-back takes one descriptor as the head writes the other' \
    -e 's/^  QUEUE: 3;/  QUEUE: 2;/'
uncovered pipeline-stale-tags-cleared pipeline_stale 'a stale second tag meets its tag again' \
    -e 's/^  KEEP_SECOND_TAG: true;/  KEEP_SECOND_TAG: false;/'

if [ "$failures" -ne 0 ]; then
    echo "$failures broken variants were not caught"
    exit 1
fi
