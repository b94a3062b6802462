#!/usr/bin/env bash
# Return unit alone under random traffic; an optional folder holds a stand-in tcs_return.sv.
set -euo pipefail
cd "$(dirname "$0")/../.."

overrides=${1:-}
out=build/ring_reach
rtl=rtl/tcs_return.sv
if [ -n "$overrides" ]; then
  out=$(dirname "$overrides")
  rtl=$overrides/tcs_return.sv
fi
mkdir -p "$out"
{
  echo "$rtl"
  echo rtl/tcs_clock_gate.sv
  echo "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  echo tests/xcheck/ring_reach_tb.sv
} >"$out/files.f"

status=0
tools/fourstate_sim.sh ring_reach_tb "$out/files.f" "$out/sim.log" || status=$?
grep -E '^(RING|ring unit)' "$out/sim.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^RING PASS' "$out/sim.log"; then
  echo "ring reach check failed (exit $status), see $out/sim.log"
  exit 1
fi
