#!/usr/bin/env bash
# Builds the testbench of a source tree and runs it: run.sh SOURCE OUT [RUN ...]
# SOURCE holds design.json with the RTL, model, testbench and test cases it
# names. Each RUN is one plusargs entry; without any, every run of design.json
# is made. A run passes when its last line is BENCH PASS.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
source=$(cd "$1" && pwd)
out=$(mkdir -p "$2" && cd "$2" && pwd)
shift 2
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# Sources
cd "$source"
python3 - "$out/files.f" "$out/top" "$out/period" "$out/runs" <<'PY'
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
with open(sys.argv[1], "w") as listing:
    for name in bench["inc"] + design["inc"]:
        listing.write(f"+incdir+{name}\n")
    for name in design["files"] + bench["files"]:
        listing.write(name + "\n")
open(sys.argv[2], "w").write(bench["top"] + "\n")
open(sys.argv[3], "w").write(f'{design["clocks"][0]["period_ns"]}\n')
open(sys.argv[4], "w").write("\n".join(bench["plusargs"]) + "\n")
PY
{
  ls "$root"/sim/models/*.v
  echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  echo "+incdir+$source/model"
  echo "+incdir+$source/tb"
} >>"$out/files.f"

if ! "$root/tools/bench_sim.sh" "$(cat "$out/top")" "$out/files.f" "$out"; then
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
    failed=$((failed + 1))
  else
    echo "$args: BENCH PASS"
  fi
done <"$out/runs"
[ "$failed" -eq 0 ]
