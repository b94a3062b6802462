#!/usr/bin/env bash
# Timed gate-level simulation hook: gate_sim_timed.sh TOP FILELIST LOG
# The bench annotates the SDF itself. Every element runs at 1 ps, since the
# cell models' 10 ps precision would round most of the annotated delays, and
# the timing checks act with the negative limits of the Liberty. Wires into
# the top's own ports need -sdf_port_wires, or they are dropped unannounced.
# The simulator only warns on a failed timing check or an SDF entry that it
# could not apply, so this hook counts those warnings and fails on any.
set -euo pipefail
top=$1
list=$2
log=$3
status=0
poppy sim -f "$list" --top "$top" --seed 1 --threads "${SIM_THREADS:-4}" \
  --timescale-override 1ns/1ps +neg_tchk -sdf_port_wires >"$log" 2>&1 || status=$?

failed=$(grep -c 'warning: timing check .* failed' "$log" || true)
unapplied=$(grep -c 'warning: .*entries were not applied' "$log" || true)
echo "timing checks failed: $failed" >>"$log"
echo "SDF entries not applied: $unapplied warnings" >>"$log"
if [ "$failed" -ne 0 ] || [ "$unapplied" -ne 0 ]; then
  grep -m 5 'warning: timing check .* failed\|warning: .*entries were not applied' "$log"
  status=1
fi
exit "$status"
