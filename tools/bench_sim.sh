#!/usr/bin/env bash
# Testbench build hook: bench_sim.sh TOP FILELIST OUT
# Builds the two-state testbench executable OUT/obj/bench, the way sign-off runs
# the bench, and leaves the build log in OUT/build.log. BENCH_PARAMETERS may
# hold NAME=VALUE pairs that override parameters of the testbench top; each
# also defines TCS_BENCH_NAME, which passes the value on to the block.
set -euo pipefail
top=$1
list=$2
out=$3
mkdir -p "$out"
overrides=()
for parameter in ${BENCH_PARAMETERS:-}; do
  overrides+=("-G$parameter" "-DTCS_BENCH_${parameter%%=*}")
done
poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module "$top" --Mdir "$out/obj" -o bench -j "${SIM_THREADS:-3}" \
  "${overrides[@]}" -f "$list" >"$out/build.log" 2>&1
