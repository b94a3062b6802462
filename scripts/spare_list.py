"""List the spare cells that each B0 change took and those left, with each kind's reach.

Usage: spare_list.py A0.def CHANGE=STAGE.def ... LIST SUMMARY

The stage DEFs are given in the order of the changes. A spare gate is taken
once its output drives a net, and a spare flop once its D pin leaves the
cluster's tie net.
"""

import os
import re
import sys
from pathlib import Path

import numpy as np

REACH_UM = 20.0
KINDS = {
    "nand2": "NAND2xp5",
    "nor2": "NOR2xp33",
    "inv": "INVx1",
    "mux2": "AO22x1",
    "xor2": "XOR2xp5",
    "aoi22": "AOI22xp5",
    "buf": "BUFx4f",
    "flop": "SDFHx1",
}
SPARE = re.compile(r"^spare_\w+?_(" + "|".join(KINDS) + r")_\d+$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path):
    """Spare cells with their place and pins' nets, the tie nets, and the rows."""
    dbu = 1000
    masters = {}
    places = {}
    rows = []
    pins = {}
    tie_nets = set()
    section = None
    net = None
    connections = []
    collecting = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("ROW "):
                match = ROW.match(line)
                x, y, count, _, step, _ = (int(value) for value in match.groups())
                rows.append((x, y, count, step))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    masters[name] = master
                    if SPARE.match(name) or master.startswith("TIELO"):
                        places[name] = (int(x), int(y))
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    connections = []
                    collecting = True
                    stripped = stripped[2 + len(net):]
                if collecting:
                    head = re.split(r"[+;]", stripped, maxsplit=1)
                    connections += PIN.findall(head[0])
                    if len(head) > 1:
                        collecting = False
                        for instance, pin in connections:
                            if SPARE.match(instance):
                                pins[(instance, pin)] = net
                            elif instance != "PIN" and masters.get(instance, "").startswith("TIELO") and pin == "L":
                                tie_nets.add(net)
    spares = {name: masters[name] for name in places if SPARE.match(name)}
    return dbu, spares, places, pins, tie_nets, rows


def taken(name, kind, pins, tie_nets):
    if kind == "flop":
        return pins.get((name, "D")) not in tie_nets
    return (name, "Y") in pins


def reach(points, rows, dbu):
    """Farthest distance from a row site to the nearest of the points, in um."""
    if not len(points):
        return float("inf")
    points = np.array(sorted(points, key=lambda point: point[1]), dtype=float)
    band = 2 * REACH_UM * dbu
    worst = 0.0
    for x0, y0, count, step in rows:
        y = y0 + 135  # row centre, 0.27 um rows
        xs = x0 + step / 2 + step * np.arange(count)
        low, high = np.searchsorted(points[:, 1], [y - band, y + band])
        if high == low:
            return float("inf")
        near = points[low:high]
        distance = np.hypot(xs[:, None] - near[None, :, 0], y - near[None, :, 1]).min(axis=1)
        worst = max(worst, float(distance.max()))
    return worst / dbu


def main():
    arguments = sys.argv[1:]
    a0_path, stages, list_path, summary_path = arguments[0], arguments[1:-2], arguments[-2], arguments[-1]
    dbu, spares, places, pins, tie_nets, rows = read_def(a0_path)
    kind_of = {name: SPARE.match(name).group(1) for name in spares}
    free = {name for name in spares if not taken(name, kind_of[name], pins, tie_nets)}
    a0_free = len(free)

    used = []
    for stage in stages:
        change, path = stage.split("=", 1)
        _, _, _, stage_pins, stage_ties, _ = read_def(path)
        for name in sorted(free):
            kind = kind_of[name]
            if taken(name, kind, stage_pins, stage_ties):
                output = stage_pins.get((name, "QN" if kind == "flop" else "Y"), "")
                x, y = places[name]
                used.append((change, name, spares[name], x / dbu, y / dbu, output))
        free -= {entry[1] for entry in used}

    lines = [f"Spare cells of B0, from {a0_path} and the change stages", ""]
    lines.append("Taken by each change")
    lines.append(f"{'change':10} {'instance':28} {'master':24} {'x um':>9} {'y um':>9}  drives")
    for change, name, master, x, y, output in used:
        lines.append(f"{change:10} {name:28} {master:24} {x:9.3f} {y:9.3f}  {output}")
    lines.append("")
    summary = ["Spare cells left after B0, and the reach of each kind from every row site",
               f"(rule: every kind within {REACH_UM:g} um)", ""]
    summary.append(f"{'kind':6} {'master':10} {'in A0':>6} {'taken':>6} {'left':>6} {'reach um':>9}  rule")
    per_change = {}
    for change, name, *_ in used:
        per_change[change] = per_change.get(change, 0) + 1
    for kind, master in KINDS.items():
        total = sum(1 for name in spares if kind_of[name] == kind)
        left = [places[name] for name in free if kind_of[name] == kind]
        distance = reach(left, rows, dbu)
        within = "within" if distance <= REACH_UM else "over"
        summary.append(f"{kind:6} {master:10} {total:6d} {total - len(left):6d} {len(left):6d} "
                       f"{distance:9.2f}  {within}")
    summary.append("")
    for change, count in per_change.items():
        summary.append(f"{change}: {count} spare cells taken")
    summary.append(f"spare cells free in A0: {a0_free}, left after B0: {len(free)}")

    Path(list_path).write_text("\n".join(lines + summary) + "\n")
    source = f" from the B0 layout of commit {os.environ['COMMIT']}" if os.environ.get("COMMIT") else ""
    Path(summary_path).write_text(
        f"Generated by scripts/spare_list.py (make spares_b0){source}; do not edit.\n\n" + "\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
