#!/usr/bin/env bash
# SRAM enable activity in the workload run: run.sh OUT
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/activity}
mkdir -p "$out"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
python3 - "$out" <<'PY'
import json, sys
design = json.load(open("design.json"))
with open(f"{sys.argv[1]}/files.f", "w") as listing:
    for name in design["files"] + design["bench"]["files"]:
        listing.write(name + "\n")
PY
{
  ls sim/models/*.v
  echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  echo tests/power/tcs_sram_activity.sv
} >>"$out/files.f"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
tools/bench_sim.sh tcs_sram_activity "$out/files.f" "$out" || { tail -n 20 "$out/build.log"; exit 1; }
"$out/obj/bench" +test=workload "+period_ns=$period" >"$out/run.log" 2>&1 || true
if ! grep -q '^BENCH PASS' "$out/run.log" || grep -q '^BENCH FAIL' "$out/run.log"; then
  echo "the workload run did not pass, see $out/run.log"
  exit 1
fi
python3 - "$out" "$period" "$libs" <<'PY'
import re, sys
out, period, libs = sys.argv[1], float(sys.argv[2]), sys.argv[3]
masters = {"fetch": "fakeram_256x64", "gather": "fakeram7_64x256",
           "desc": "fakeram7_256x34", "ret": "fakeram_256x128"}
counts = {}
cycles = None
for line in open(f"{out}/run.log"):
    m = re.match(r"ACTIVITY (\S+) (\d+)$", line.strip())
    if not m:
        continue
    if m.group(1) == "cycles":
        cycles = int(m.group(2))
    else:
        counts[m.group(1)] = int(m.group(2))
if not cycles or len(counts) != 16:
    sys.exit(f"activity lines missing in {out}/run.log: {cycles} cycles, {len(counts)} macros")

# Clock-pin energy per edge from the macro's Liberty view at TT
def edge_energy_pj(master):
    text = open(f"{libs}/{master}.lib").read()
    pin = re.search(r"pin\(clk\)\s*\{(.*?)\n    \}", text, re.S)
    if not pin:
        sys.exit(f"no clk pin in {master}.lib")
    rise = re.search(r"rise_power\([^)]*\)\s*\{.*?values\s*\(\"([^\"]+)\"\)", pin.group(1), re.S)
    fall = re.search(r"fall_power\([^)]*\)\s*\{.*?values\s*\(\"([^\"]+)\"\)", pin.group(1), re.S)
    if not rise or not fall:
        sys.exit(f"no clock-pin energy in {master}.lib")
    values = [float(v) for v in rise.group(1).split(",")] + [float(v) for v in fall.group(1).split(",")]
    if max(values) != min(values):
        sys.exit(f"{master}.lib: clock-pin energy depends on slew; this script takes one value")
    return values[0]

# Saving of each macro's gate: its clock pin's power in the cycles it is idle
rows = []
total = 0.0
for name, count in counts.items():
    kind = re.search(r"u_(fetch|gather|desc|ret)_sram", name).group(1)
    master = masters[kind]
    pin_mw = 2 * edge_energy_pj(master) / period
    share = count / cycles
    saving = (1 - share) * pin_mw
    total += saving
    rows.append((name, master, f"{100 * share:.1f}%", f"{pin_mw:.2f}", f"{saving:.3f}"))
head = ("Macro", "Master", "Enabled", "Clock pin (mW)", "Saved if gated (mW)")
widths = [max(len(r[i]) for r in rows + [head]) for i in range(5)]
rule = " ".join("=" * w for w in widths)
lines = [f"Workload run: {cycles} sclk cycles at {period} ns; clock-pin power at TT from the",
         "macros' Liberty energy per edge, two edges a cycle.", "", rule,
         " ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip(), rule]
lines += [" ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip() for r in rows]
lines += [rule, "", f"Saved with all 16 gated: {total:.2f} mW"]
open(f"{out}/sram_activity.rst", "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
PY
