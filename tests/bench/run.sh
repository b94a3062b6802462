#!/usr/bin/env bash
# Builds a testbench and runs it from the project root: run.sh DESIGN OUT [RUN ...]
# DESIGN is a design.json whose paths lead from the project root to the RTL,
# model and testbench. Each RUN is one plusargs entry, and without any, every
# run that DESIGN lists is made. A run passes when its last verdict is
# BENCH PASS and nothing failed.
set -euo pipefail
cd "$(dirname "$0")/../.."
design=$1
out=$2
shift 2
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# Sources
python3 - "$design" "$out" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
out = sys.argv[2]
bench = design["bench"]
with open(f"{out}/files.f", "w") as listing:
    for folder in design["inc"] + bench["inc"]:
        listing.write(f"+incdir+{folder}\n")
    for name in design["files"] + bench["files"]:
        listing.write(name + "\n")
open(f"{out}/top", "w").write(bench["top"] + "\n")
open(f"{out}/period", "w").write(f'{design["clocks"][0]["period_ns"]}\n')
open(f"{out}/runs", "w").write("\n".join(bench["plusargs"]) + "\n")
PY
{
  ls sim/models/*.v
  echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
} >>"$out/files.f"

if ! tools/bench_sim.sh "$(cat "$out/top")" "$out/files.f" "$out"; then
  tail -n 20 "$out/build.log"
  echo "the testbench did not build, see $out/build.log"
  exit 1
fi

# Runs, three at a time
if [ $# -gt 0 ]; then
  printf '%s\n' "$@" >"$out/runs"
fi
period=$(cat "$out/period")
log_name() {
  printf '%s' "$1" | tr ' +=' '_.-' | sed 's/^\.//'
}
run_one() {
  # shellcheck disable=SC2086
  timeout 600 "$out/obj/bench" $1 "+period_ns=$period" >"$out/$(log_name "$1").log" 2>&1 || true
}
running=0
while read -r args; do
  [ -n "$args" ] || continue
  if [ "$running" -ge "${BENCH_JOBS:-3}" ]; then
    wait -n || true
    running=$((running - 1))
  fi
  run_one "$args" &
  running=$((running + 1))
done <"$out/runs"
wait

# Verdicts
failed=0
while read -r args; do
  [ -n "$args" ] || continue
  log=$out/$(log_name "$args").log
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  grep -h '^FIGURE' "$log" || true
  if grep -qE '^BENCH FAIL|%Error|Assertion failed' "$log" || [ "$verdict" != "BENCH PASS" ]; then
    echo "$args: ${verdict:-no verdict}, see $log"
    grep -m 3 '^BENCH FAIL' "$log" || true
    failed=$((failed + 1))
  else
    echo "$args: BENCH PASS"
  fi
done <"$out/runs"
[ "$failed" -eq 0 ]
