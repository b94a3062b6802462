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

variant() {
    local name=$1 model=$2 expected=$3
    shift 3
    local copy=$out/$name.m log=$out/$name.log status=0

    sed "$@" "$here/$model.m" > "$copy"
    if cmp -s "$copy" "$here/$model.m"; then
        echo "$name: FAILED, the edit did not apply"
        failures=$((failures + 1))
        return
    fi
    if ! $rumur --output "$out/$name.c" "$copy" > "$log" 2>&1 \
        || ! $cc -o "$out/$name.bin" "$out/$name.c" -lpthread >> "$log" 2>&1; then
        echo "$name: FAILED, the copy does not build (log $log)"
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

# A texture unit that keeps its entries by tag, as decision 4 forbids
variant link-texture-entries-by-tag link 'texture unit holds an entry for this tag' \
    -e '/^  texture_entries: Credit;/a\  entry_of: array [Tag] of boolean;' \
    -e '/^  texture_entries := 0;/a\  for t: Tag do entry_of[t] := false; end;' \
    -e 's/^    texture_entries := texture_entries + 1;/    if entry_of[t] then error "texture unit holds an entry for this tag"; end;\n    entry_of[t] := true;\n&/' \
    -e 's/^rule "texture returns credit"/ruleset t: Tag do rule "texture returns credit"/' \
    -e 's/^  texture_entries > held_coordinates()/  entry_of[t] \& !(texture[t].waiting \& texture[t].hold)/' \
    -e '/^  texture_entries := texture_entries - 1;/i\  entry_of[t] := false;' \
    -e '/^  credit_arrives();/{n;s/^end;/end; end;/}'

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
    -e 's/^\(    if QUEUE_RUN then revision := A0; else revision := \)r;/\1A0;/'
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
    -e 's/^\(    if QUEUE_RUN then revision := A0; else revision := \)r;/\1B0;/'
variant pipeline-one-credit pipeline '"every clause is woken" violated' \
    -e 's/^  CREDITS_MIN: 2;/  CREDITS_MIN: 1;/'

# Shared queue entry of a gradient pair
variant pipeline-freed-second-live pipeline 'queue entry freed with a live descriptor' \
    -e 's/^    pop := queue_count > 0 & !head_waiting & !first_left & !second_left;/    pop := queue_count > 0 \& !head_waiting \& !first_left;/'
variant pipeline-head-clears-both pipeline 'a sent descriptor is in exactly one place' \
    -e 's/^    head_second := queue\[0\].second_live & !head_first;/    head_second := queue[0].second_live;/'
variant pipeline-pair-first-kept pipeline 'no tag is in two live places' \
    -e 's/^      if first_match\[i\] | (store & head_first & i = 0) then/      if first_match[i] | (store \& head_first \& i = 0 \& !pair_first(clauses[queue[i].descriptor.slot].shape, queue[i].descriptor.beat)) then/'

if [ "$failures" -ne 0 ]; then
    echo "$failures broken variants were not caught"
    exit 1
fi
