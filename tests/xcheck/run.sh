#!/usr/bin/env bash
# Resets tcs in four-state simulation and fails if a valid or ready output is
# unknown in any cycle after reset. The SRAM contents start unknown.
set -euo pipefail
cd "$(dirname "$0")/../.."

# An optional folder holds RTL files that stand in for those of the same name,
# for the check's own tests; each test then logs into the folder above it.
overrides=${1:-}
out=build/xcheck
if [ -n "$overrides" ]; then
  out=$(dirname "$overrides")
fi
mkdir -p "$out"
{
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' |
    while read -r file; do
      if [ -n "$overrides" ] && [ -f "$overrides/$(basename "$file")" ]; then
        echo "$overrides/$(basename "$file")"
      else
        echo "$file"
      fi
    done
  ls sim/models/*.v
  echo "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  echo tests/xcheck/tcs_xcheck_tb.sv
} >"$out/files.f"

status=0
tools/fourstate_sim.sh tcs_xcheck_tb "$out/files.f" "$out/sim.log" || status=$?
grep -E '^(XCHECK|checked|paths|long lap)' "$out/sim.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/sim.log"; then
  echo "four-state check failed (exit $status), see $out/sim.log"
  exit 1
fi
