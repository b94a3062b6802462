#!/usr/bin/env bash
# Shift test of the main testbench on a netlist: run.sh NETLIST CHAINS OUT [START ...]
# CHAINS is the chain list that the stitch stage wrote. Each START is a start
# state of the registers and memories (0 zeros, 1 ones, 2 random), and a run
# passes on BENCH PASS with nothing failed.
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=$1
chains=$2
out=$3
shift 3
starts=("$@")
[ ${#starts[@]} -gt 0 ] || starts=(0 1)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# Cell models
# The kit models the RVT cells alone, so the LVT and SLVT names get copies
# made here, at run time.
models=()
for file in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  models+=("$file")
  for vt in L SL; do
    copy="$out/$(basename "$file" .v)_$vt.v"
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" >"$copy"
    models+=("$copy")
  done
done

python3 - "$out/files.f" "$netlist" <<'PY'
import json, sys
bench = json.load(open("design.json"))["bench"]
with open(sys.argv[1], "w") as listing:
    listing.write(sys.argv[2] + "\n")
    for name in bench["files"]:
        listing.write(name + "\n")
PY
ls sim/models/*.v >>"$out/files.f"
printf '%s\n' "${models[@]}" >>"$out/files.f"

if ! tools/bench_sim.sh tcs_tb "$out/files.f" "$out"; then
  tail -n 20 "$out/build.log"
  echo "the testbench did not build on $netlist, see $out/build.log"
  exit 1
fi

# Runs, at the first clock's period as sign-off adds it, which the test
# replaces with the shift period
count=$(awk '$1 == "chain" { count++ } END { print count + 0 }' "$chains")
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
failed=0
for start in "${starts[@]}"; do
  log=$out/shift_start$start.log
  timeout 600 "$out/obj/bench" +verilator+seed+1 "+verilator+rand+reset+$start" +test=shift "+scan_chains=$count" \
    "+period_ns=$period" >"$log" 2>&1 || true
  grep -h '^shift:' "$log" || true
  if grep -qE '^BENCH FAIL|%Error|Assertion failed' "$log" || [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "start $start: shift test failed, see $log"
    grep -m 3 '^BENCH FAIL' "$log" || true
    failed=$((failed + 1))
  elif ! diff <(awk '$1 == "chain" { print $2, $4 }' "$chains") \
      <(awk '$1 == "scan" && $2 == "chain" { sub(":", "", $3); print $3, $4 }' "$log") >"$out/lengths$start.diff"; then
    echo "start $start: the chain lengths at scan_out differ from $chains, see $out/lengths$start.diff"
    failed=$((failed + 1))
  else
    echo "start $start: BENCH PASS"
  fi
done
[ "$failed" -eq 0 ]
