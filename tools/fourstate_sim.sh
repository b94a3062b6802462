#!/usr/bin/env bash
# Four-state simulation hook: fourstate_sim.sh TOP FILELIST LOG
set -euo pipefail
top=$1
list=$2
log=$3
poppy sim -f "$list" --top "$top" --seed 1 --threads 1 >"$log" 2>&1
