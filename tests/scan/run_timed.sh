#!/usr/bin/env bash
# Timed scan shift of a routed netlist at one corner:
# run_timed.sh NETLIST CHAINS SPEF CORNER OUT
# The SDF comes from OpenSTA in mode shift, with the parasitics that sign-off
# extracted. SS is annotated with the late side of each triple and FF with
# the early side.
set -euo pipefail
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

netlist=$1
chains=$2
spef=$3
corner=$4
out=$5

case $corner in
  SS) values=MAXIMUM ;;
  FF) values=MINIMUM ;;
  *) echo "corner $corner is neither SS nor FF"; exit 1 ;;
esac

# Inputs, copied so that a later sign-off run, which empties its folder,
# leaves this run as it was
for file in "$netlist" "$chains" "$spef"; do
  [ -s "$file" ] || { echo "missing input $file"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out/inputs"
cp "$netlist" "$out/inputs/netlist.v"
cp "$chains" "$out/inputs/chains.txt"
cp "$spef" "$out/inputs/$corner.spef"

# SDF
start=$(date +%s)
status=0
IN="$out/inputs/netlist.v" OUT=/dev/null NETLIST="$out/inputs/netlist.v" SPEF="$out/inputs/$corner.spef" \
  CORNER=$corner SDF="$out/tcs.sdf" ARRIVALS="$out/arrivals.svh" \
  sta -no_splash -threads 1 -exit tests/scan/write_sdf.tcl >"$out/sdf.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] || grep -q '^Error' "$out/sdf.log" || [ ! -s "$out/tcs.sdf" ]; then
  grep -m 5 '^Error' "$out/sdf.log" || tail -n 5 "$out/sdf.log"
  echo "SDF for $corner was not written (exit $status), see $out/sdf.log"
  exit 1
fi
grep '^scan_sdf\|^worst slack' "$out/sdf.log"
sdf_done=$(date +%s)

# Shift
tests/scan/run.sh "$out/inputs/netlist.v" "$out/inputs/chains.txt" "$out" "$out/tcs.sdf" "$out/arrivals.svh" "$values"
echo "scan_timed $corner: SDF $((sdf_done - start)) s, simulation $(($(date +%s) - sdf_done)) s"
