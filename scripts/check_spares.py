# Spare cells on the routed design: count by kind, and reach from every row site

import os
import re
import sys

import numpy as np
from openroad import Design, Tech

REACH_UM = 20.0
LEAST_SHARE_PCT = 2.5
# kind, the master that the spare stage placed
KINDS = {
    "nand2": "NAND2xp5_ASAP7_75t_R",
    "nor2": "NOR2xp33_ASAP7_75t_R",
    "inv": "INVx1_ASAP7_75t_R",
    "mux2": "AO22x1_ASAP7_75t_R",
    "xor2": "XOR2xp5_ASAP7_75t_L",
    "aoi22": "AOI22xp5_ASAP7_75t_R",
    "buf": "BUFx4f_ASAP7_75t_R",
    "flop": "SDFH",
}
NAME = re.compile(r"^spare_\w+?_(" + "|".join(list(KINDS) + ["tie"]) + r")_\d+$")

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/settings.tcl")
for lef in [tcl("set tech_lef")] + tcl("set cell_lefs").split() + tcl("set macro_lefs").split():
    tech.readLef(lef)
design.readDef(os.environ["IN"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

failures = []
figures = open(os.environ["OUT"], "w")


def figure(name, value, passed, limit):
    figures.write(f"{name} {value}\n")
    print(f"{name + ' ' + str(value):48} {limit:16} {'pass' if passed else 'FAIL'}")
    if not passed:
        failures.append(name)


physical = {"CORE_WELLTAP", "CORE_SPACER"}
logic = 0
spares = {kind: [] for kind in KINDS}
changed = []
untied = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in physical:
        continue
    logic += 1
    match = NAME.match(inst.getName())
    if not match or match.group(1) == "tie":
        continue
    kind = match.group(1)
    if not master.getName().startswith(KINDS[kind]):
        changed.append(f"{inst.getName()} is a {master.getName()}")
    box = inst.getBBox()
    spares[kind].append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    if kind == "flop":
        inputs = [iterm for iterm in inputs if iterm.getMTerm().getName() == "D"]
    for iterm in inputs:
        net = iterm.getNet()
        drivers = [term.getInst().getMaster().getName() for term in net.getITerms()
                   if term.isOutputSignal()] if net else []
        if not any(name.startswith("TIE") for name in drivers):
            untied.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")

# Count
total = sum(len(points) for points in spares.values())
for kind in KINDS:
    figure(f"spare_{kind}", len(spares[kind]), len(spares[kind]) > 0, "> 0")
share = 100.0 * total / logic
figure("spare_cells", total, True, "")
figure("spare_share_pct", f"{share:.2f}", share >= LEAST_SHARE_PCT, f">= {LEAST_SHARE_PCT}")
for item in changed[:5]:
    print(f"  changed: {item}")
figure("spare_changed", len(changed), not changed, "0")
for item in untied[:5]:
    print(f"  input not tied: {item}")
figure("spare_inputs_untied", len(untied), not untied, "0")

# Reach
# Every site of every row, against the spares of each kind within twice the
# reach of the row; a row with none there is farther than the reach anyway.
rows = {}
for row in block.getRows():
    box = row.getBBox()
    step = row.getSpacing()
    sites = np.arange(box.xMin() + step / 2, box.xMax(), step)
    rows.setdefault((box.yMin() + box.yMax()) / 2, []).append(sites)
band = 2 * REACH_UM * dbu
site_count = sum(len(part) for parts in rows.values() for part in parts)
figure("row_sites", site_count, site_count > 0, "> 0")
for kind in KINDS:
    points = np.array(sorted(spares[kind], key=lambda point: point[1]))
    worst, where = np.inf, None
    if len(points):
        worst = 0.0
        for y, parts in rows.items():
            xs = np.concatenate(parts)
            low, high = np.searchsorted(points[:, 1], [y - band, y + band])
            if high == low:
                worst, where = np.inf, (xs[0], y)
                break
            near = points[low:high]
            distance = np.hypot(xs[:, None] - near[None, :, 0], y - near[None, :, 1]).min(axis=1)
            farthest = int(distance.argmax())
            if distance[farthest] > worst:
                worst, where = float(distance[farthest]), (xs[farthest], y)
    reach = worst / dbu
    if where is not None and reach > REACH_UM:
        print(f"  site at {where[0] / dbu:.2f} {where[1] / dbu:.2f} um is {reach:.2f} um from a {kind}")
    figure(f"spare_{kind}_reach_um", f"{reach:.2f}", reach <= REACH_UM, f"<= {REACH_UM:g}")

figures.close()
if failures:
    print(f"spare check failed: {', '.join(failures)}")
    sys.exit(1)
print("spare check passed")
