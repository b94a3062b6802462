#!/usr/bin/env bash
# Scan shift simulation of a netlist: run.sh NETLIST CHAINS OUT [SDF ARRIVALS VALUES]
# CHAINS is the chain list that the stitch stage wrote beside its database.
# With an SDF the run is timed: ARRIVALS gives the mean clock arrivals, and
# VALUES (MINIMUM or MAXIMUM) the side of the SDF triples to annotate.
# SCAN_BENCH names another bench, for the tests of the bench itself.
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=$1
chains=$2
out=$3
sdf=${4:-}
arrivals=${5:-}
values=${6:-MAXIMUM}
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

# A watch on the output of every flop of the chains, which counts its rises
# and falls
awk -v names="$out/scan_flops.svh" -v watch="$out/scan_flop_watch.svh" '
  $1 == "chain" { next }
  {
    name = $1; gsub(/\\/, "", name)
    pin = "dut.\\" name " .QN"
    printf "always @(%s) note_flop(%d, %s);\n", pin, flops, pin > watch
    list[flops++] = name
  }
  END {
    printf "localparam int FLOPS = %d;\n", flops > names
    printf "localparam string FLOP_NAMES [FLOPS] = '\''{\n" > names
    for (i = 0; i < flops; i++) printf "  \"%s\"%s\n", list[i], (i < flops - 1 ? "," : "") > names
    printf "};\n" > names
  }' "$chains"

# Clock arrivals
if [ -n "$sdf" ]; then
  for file in "$sdf" "$arrivals"; do
    [ -s "$file" ] || { echo "missing input $file"; exit 1; }
  done
  {
    cat "$arrivals"
    echo "\`define SCAN_SDF \"$(realpath "$sdf")\""
    echo "\`define SCAN_SDF_LOG \"$(realpath -m "$out/sdf_annotate.log")\""
    echo "\`define SCAN_SDF_VALUES \"$values\""
  } >"$out/scan_timing.svh"
else
  printf 'localparam real SCLK_ARRIVAL = 0.0;\nlocalparam real FCLK_ARRIVAL = 0.0;\n' >"$out/scan_timing.svh"
fi

{
  echo "+incdir+$out"
  echo "$netlist"
  ls sim/models/*.v
  printf '%s\n' "${models[@]}"
  echo "${SCAN_BENCH:-tests/scan/tcs_scan_tb.sv}"
} >"$out/files.f"

status=0
if [ -n "$sdf" ]; then
  tools/gate_sim_timed.sh tcs_scan_tb "$out/files.f" "$out/sim.log" || status=$?
else
  tools/gate_sim.sh tcs_scan_tb "$out/files.f" "$out/sim.log" || status=$?
fi
grep -E '^SCAN|^timing checks failed|^SDF entries' "$out/sim.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$out/sim.log"; then
  echo "scan shift simulation failed (exit $status), see $out/sim.log"
  exit 1
fi
