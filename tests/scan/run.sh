#!/usr/bin/env bash
# Scan shift simulation of a netlist: run.sh NETLIST CHAINS OUT
# CHAINS is the chain list that the stitch stage wrote beside its database.
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=$1
chains=$2
out=$3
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

# Chains
# A chain must not end on a synchronizer's first stage, whose output would
# then leave the synchronizer.
awk -v out="$out/scan_chains.svh" '
  $1 == "chain" {
    if (last ~ /\.meta_q/) { print "chain " chain " ends on the synchronizer stage " last; bad = 1 }
    chain = $2; clock[$2] = $3; flops[$2] = $4; count++; last = ""; next
  }
  { last = $1 }
  END {
    if (last ~ /\.meta_q/) { print "chain " chain " ends on the synchronizer stage " last; bad = 1 }
    if (count == 0) { print "no chains listed"; exit 1 }
    printf "localparam int CHAINS = %d;\n", count > out
    printf "localparam int CHAIN_LENGTH [CHAINS] = '\''{" > out
    for (i = 0; i < count; i++) printf "%s%d", (i ? ", " : ""), flops[i] > out
    printf "};\nlocalparam bit CHAIN_ON_FCLK [CHAINS] = '\''{" > out
    for (i = 0; i < count; i++) printf "%s%d", (i ? ", " : ""), clock[i] == "fclk" > out
    printf "};\n" > out
    exit bad
  }' "$chains"

{
  echo "+incdir+$out"
  echo "$netlist"
  ls sim/models/*.v
  printf '%s\n' "${models[@]}"
  echo tests/scan/tcs_scan_tb.sv
} >"$out/files.f"

status=0
tools/gate_sim.sh tcs_scan_tb "$out/files.f" "$out/sim.log" || status=$?
grep -E '^SCAN' "$out/sim.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$out/sim.log"; then
  echo "scan shift simulation failed (exit $status), see $out/sim.log"
  exit 1
fi
