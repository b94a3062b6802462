#!/usr/bin/env bash
# Gate-level simulation hook: gate_sim.sh TOP FILELIST LOG
# Timing checks and paths are off, since the cell models' delayed inputs
# are meant for a timed run.
set -euo pipefail
top=$1
list=$2
log=$3
poppy sim -nospecify -f "$list" --top "$top" --seed 1 --threads "${SIM_THREADS:-4}" >"$log" 2>&1
