#!/usr/bin/env bash
# Usage: config.sh queue|stale PIPELINE_MODEL > OUTPUT
#
# Prints the pipeline model in the run at three queue entries and four tags
# (queue), or in that run with the second tags of freed entries kept (stale).
# An edit that does not apply fails the script.
set -eu

config=$1
model=$2

# Three entries and four tags, in the smaller environment of QUEUE_RUN
edits=(-e 's/^  QUEUE_RUN: false;/  QUEUE_RUN: true;/'
       -e 's/^  TAGS: 3;/  TAGS: 4;/'
       -e 's/^  QUEUE: 2;/  QUEUE: 3;/'
       -e 's/^--queue //')
expect=('^  QUEUE_RUN: true;' '^  TAGS: 4;' '^  QUEUE: 3;' '^cover "write-back takes one')

# The stale run leaves out the liveness check, whose final pass over every
# state runs on one thread and would take the run over the time limit. The
# queue run checks it on the same rules with the second tags cleared.
if [ "$config" = stale ]; then
    edits+=(-e 's/^  KEEP_SECOND_TAG: false;/  KEEP_SECOND_TAG: true;/'
            -e 's/^--stale //'
            -e '/^liveness "every clause is woken"/,/end;$/d')
    expect+=('^  KEEP_SECOND_TAG: true;' '^cover "a stale second tag')
elif [ "$config" = queue ]; then
    edits+=(-e '/^--stale /d')
else
    echo "config.sh: unknown configuration $config" >&2
    exit 1
fi

text=$(sed "${edits[@]}" "$model")
for pattern in "${expect[@]}"; do
    if ! grep -q -- "$pattern" <<< "$text"; then
        echo "config.sh: $config edit for '$pattern' did not apply" >&2
        exit 1
    fi
done
if grep -q '^--queue\|^--stale' <<< "$text" \
   || { [ "$config" = stale ] && grep -q '^liveness' <<< "$text"; }; then
    echo "config.sh: $config left a line of another run" >&2
    exit 1
fi
printf '%s\n' "$text"
