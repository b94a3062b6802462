# Placed or routed design against the floorplan and scan targets

import math
import os
import re
import sys

import numpy as np
import odb
from openroad import Design, Tech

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


def figure(name, value, passed=True, limit=""):
    line = f"{name} {value}"
    figures.write(line + "\n")
    print(f"{line:48} {limit:24} {'pass' if passed else 'FAIL'}")
    if not passed:
        failures.append(name)


def um(value):
    return value / dbu


def center(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


insts = block.getInsts()
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
physical = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST"}
logic = [inst for inst in cells if inst.getMaster().getType() not in physical]

# Outline
# The die is what chip integration places: 1.25 times as tall as wide, to
# the nearest row (its height within half a row of 1.25 times its width).
core = block.getCoreArea()
die = block.getDieArea()
figure("core_um", f"{um(core.dx()):.3f}x{um(core.dy()):.3f}")
figure("die_um", f"{um(die.dx()):.3f}x{um(die.dy()):.3f}")
row_height = float(tcl("set row_height"))
aspect = die.dy() / die.dx()
figure("aspect_ratio", f"{aspect:.4f}", abs(um(die.dy()) - 1.25 * um(die.dx())) <= row_height / 2 + 1e-6,
       "die 1.25, nearest row")
# Fill and decap cells of the routed design do not count.
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts
           if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
utilization = 100.0 * area / (core.dx() * core.dy())
# The outline is sized for 48% after routing, which only adds cells, so a
# placement stays at or below it and a routed design rounds to it.
if os.environ.get("STAGE") == "routed":
    figure("utilization_pct", f"{utilization:.2f}", abs(utilization - 48.0) < 0.5, "48 +- 0.5")
else:
    figure("utilization_pct", f"{utilization:.2f}", utilization <= 48.0, "<= 48")

# Threshold voltage: SLVT at most 28% of the standard cells
vt_cells = [inst for inst in logic if re.search(r"_ASAP7_75t_(R|L|SL)$", inst.getMaster().getName())]
slvt = sum(1 for inst in vt_cells if inst.getMaster().getName().endswith("_SL"))
slvt_share = 100.0 * slvt / max(len(vt_cells), 1)
figure("vt_cells", len(vt_cells), len(vt_cells) > 0, "> 0")
figure("slvt_share_pct", f"{slvt_share:.2f}", bool(vt_cells) and slvt_share <= 28.0, "<= 28")

# Keep-outs: no standard cell within the macro halo
halo = round(float(tcl("set macro_halo")) * dbu)
boxes = np.array([[b.xMin(), b.yMin(), b.xMax(), b.yMax()] for b in (cell.getBBox() for cell in cells)])
intruders = []
for macro in macros:
    box = macro.getBBox()
    inside = np.nonzero((boxes[:, 0] < box.xMax() + halo) & (boxes[:, 2] > box.xMin() - halo)
                        & (boxes[:, 1] < box.yMax() + halo) & (boxes[:, 3] > box.yMin() - halo))[0]
    intruders += [f"{cells[i].getName()} at {macro.getName()}" for i in inside]
for intruder in intruders[:5]:
    print(f"  inside a macro halo: {intruder}")
figure("cells_in_macro_halo", len(intruders), not intruders, "0")

# Pin sides and layers
die = block.getDieArea()
pin_rules = [
    (r"rf_", "west"),
    (r"tex_", "east"),
    (r"seq_|sclk$|fclk$|srst_n$|frst_n$|fab_in", "north"),
    (r"fab_out|scan_", "south"),
]
side_layers = {
    "west": tcl("set pin_layers_west_east").split(),
    "east": tcl("set pin_layers_west_east").split(),
    "north": tcl("set pin_layers_north_south").split(),
    "south": tcl("set pin_layers_north_south").split(),
}
die_middle = (die.xMin() + die.xMax()) / 2
edge = dbu // 2
misplaced = []
pin_y = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    wanted = [side for pattern, side in pin_rules if re.match(pattern, name)]
    pins = bterm.getBPins()
    if len(wanted) != 1 or not pins:
        misplaced.append(f"{name}: no rule or no pin")
        continue
    for pin in pins:
        for box in pin.getBoxes():
            sides = []
            if box.xMin() - die.xMin() <= edge:
                sides.append("west")
            if die.xMax() - box.xMax() <= edge:
                sides.append("east")
            if die.yMax() - box.yMax() <= edge:
                sides.append("north")
            if box.yMin() - die.yMin() <= edge:
                sides.append("south")
            layer = box.getTechLayer().getName()
            x, y = center(box)
            if sides != wanted:
                misplaced.append(f"{name} on {'/'.join(sides) or 'no edge'}, not {wanted[0]}")
            elif layer not in side_layers[wanted[0]]:
                misplaced.append(f"{name} on {layer}")
            elif re.match(r"seq_|sclk|fclk|srst_n|frst_n", name) and x < die_middle:
                misplaced.append(f"{name} in the west half of the north edge")
            elif name.startswith("fab_") and x > die_middle:
                misplaced.append(f"{name} in the east half")
            pin_y.setdefault(name, y)
for lower, upper in [("rf_wr_", "rf_rd_"), ("tex_ret_", "tex_req_|tex_credit")]:
    highest = max((y for name, y in pin_y.items() if re.match(lower, name)), default=None)
    lowest = min((y for name, y in pin_y.items() if re.match(upper, name)), default=None)
    if highest is None or lowest is None or highest > lowest:
        misplaced.append(f"{lower}* pins do not all lie below {upper}*")
for item in misplaced[:5]:
    print(f"  pin: {item}")
figure("misplaced_pins", len(misplaced), not misplaced, "0")

# Routing layers
signal_layers = tcl("set signal_layers")
figure("signal_layers", signal_layers, signal_layers == "M2-M7", "M2-M7")
pin_levels = {layer for layers in side_layers.values() for layer in layers}
figure("pin_layers", " ".join(sorted(pin_levels)), pin_levels <= {"M4", "M5", "M6", "M7"}, "within M4-M7")

# Macro orientation: the pin edge faces the logic that the floorplan put there.
# The fetch-word pair faces each other across its channel, every other macro
# faces west.
def pin_side(macro):
    box = macro.getBBox()
    xs, ys = [], []
    for iterm in macro.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        x, y = center(iterm.getBBox())
        xs.append(x)
        ys.append(y)
    distances = {
        "west": np.mean(xs) - box.xMin(),
        "east": box.xMax() - np.mean(xs),
        "south": np.mean(ys) - box.yMin(),
        "north": box.yMax() - np.mean(ys),
    }
    return min(distances, key=distances.get)


wrong = []
fetch = sorted((m for m in macros if m.getMaster().getName() == "fakeram_256x64"),
               key=lambda m: m.getBBox().xMin())
for macro in macros:
    if macro in fetch:
        wanted = "east" if macro == fetch[0] else "west"
    else:
        wanted = "west"
    side = pin_side(macro)
    if side != wanted:
        wrong.append(f"{macro.getName()} ({macro.getOrient()}) faces {side}, not {wanted}")
for item in wrong:
    print(f"  macro: {item}")
figure("misoriented_macros", len(wrong), not wrong, "0")

# Scan chains
buffers = re.compile(r"^(BUF|HB|INV|CKINV)")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


root_of = {}


def clock_root(net):
    if net is None:
        return None
    key = net.getName()
    if key not in root_of:
        root = None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                root = bterm.getName()
        source = driver(net)
        if root is None and source is not None:
            inst = source.getInst()
            master = inst.getMaster().getName()
            if master.startswith("ICG"):
                root = clock_root(inst.findITerm("CLK").getNet())
            elif buffers.match(master):
                root = clock_root(inst.findITerm("A").getNet())
        root_of[key] = root
    return root_of[key]


def from_port(net, ports):
    while net is not None:
        if any(b.getName() in ports for b in net.getBTerms()):
            return True
        source = driver(net)
        if source is None or not buffers.match(source.getInst().getMaster().getName()):
            return False
        net = source.getInst().findITerm("A").getNet()
    return False


def loads(net, pin):
    """Pins named pin and scan outputs reached from net through buffers and inverters."""
    found, ports, stack, seen = [], [], [net], set()
    while stack:
        net = stack.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [b.getName() for b in net.getBTerms() if b.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == pin:
                found.append(inst)
            elif buffers.match(inst.getMaster().getName()):
                out = inst.findITerm("Y")
                if out.getNet() is not None:
                    stack.append(out.getNet())
    return found, ports


scan_flops = {inst.getName(): inst for inst in cells if inst.getMaster().getName().startswith("SDF")}
plain_flops = [inst.getName() for inst in cells if inst.getMaster().getName().startswith("DFF")]
figure("flops_without_scan", len(plain_flops), not plain_flops, "0")
first_stages = {name for name, inst in scan_flops.items()
                if from_port(inst.findITerm("D").getNet(), {"srst_n", "frst_n"})}
figure("synchronizer_first_stages", len(first_stages), len(first_stages) == 2, "2")

# Chains 0 to 59 hold sclk flops and 60 to 63 fclk flops, at most 512 each.
chain_count = sum(1 for bterm in block.getBTerms() if re.match(r"scan_in\[\d+\]$", bterm.getName()))
figure("scan_chains", chain_count, chain_count == 64, "64")
chain_faults = []
on_chain = set()
lengths = []
for chain in range(chain_count):
    clock = "sclk" if chain < 60 else "fclk"
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    flops = []
    end = None
    while net is not None and len(flops) <= len(scan_flops):
        found, ports = loads(net, "SI")
        if len(found) + len(ports) != 1:
            chain_faults.append(f"chain {chain} forks or stops after {len(flops)} flops "
                                f"({len(found)} scan inputs, ports {ports})")
            break
        if ports:
            end = ports[0]
            break
        flops.append(found[0])
        net = found[0].findITerm("QN").getNet()
    lengths.append(len(flops))
    on_chain.update(flop.getName() for flop in flops)
    if end is None:
        continue
    if end != f"scan_out[{chain}]":
        chain_faults.append(f"chain {chain} ends on {end}")
    if len(flops) > 512:
        chain_faults.append(f"chain {chain} holds {len(flops)} flops")
    clocks = {clock_root(flop.findITerm("CLK").getNet()) for flop in flops}
    if clocks != {clock}:
        chain_faults.append(f"chain {chain} is clocked by {sorted(map(str, clocks))}, not {clock}")
    if flops and flops[-1].getName() in first_stages:
        chain_faults.append(f"chain {chain} ends on the synchronizer stage {flops[-1].getName()}")
missing = set(scan_flops) - on_chain
if missing:
    chain_faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
enable_pins = [inst for inst in cells if inst.getMaster().getName().startswith(("SDF", "ICG"))]
enabled, _ = loads(block.findBTerm("scan_en").getNet(), "SE")
unenabled = len(enable_pins) - len({inst.getName() for inst in enabled} & {i.getName() for i in enable_pins})
if unenabled:
    chain_faults.append(f"{unenabled} scan flops or clock gates with SE not on scan_en")
for fault in chain_faults[:8]:
    print(f"  scan: {fault}")
figure("scan_flops", len(scan_flops))
figure("chain_lengths", f"{min(lengths)}-{max(lengths)}")
figure("chain_faults", len(chain_faults), not chain_faults, "0")

# Spare cells
kinds = [("flop", "SDFH"), ("nand2", "NAND2"), ("nor2", "NOR2"), ("inv", "INV"),
         ("mux2", "AO22"), ("xor2", "XOR2"), ("aoi22", "AOI22"), ("buf", "BUF")]
spares = {kind: [] for kind, _ in kinds}
untied = []
for inst in cells:
    if not inst.getName().startswith("spare_") or inst.getMaster().getName().startswith("TIE"):
        continue
    master = inst.getMaster().getName()
    kind = next((k for k, prefix in kinds if re.match(prefix + "x", master)), None)
    if kind is None:
        untied.append(f"{inst.getName()} is a {master}")
        continue
    spares[kind].append(center(inst.getBBox()))
    if kind != "flop":
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                source = driver(iterm.getNet()) if iterm.getNet() else None
                if source is None or not source.getInst().getMaster().getName().startswith("TIE"):
                    untied.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
total = sum(len(points) for points in spares.values())
share = 100.0 * total / len(logic)
for kind, _ in kinds:
    figure(f"spare_{kind}", len(spares[kind]), len(spares[kind]) > 0, "> 0")
figure("spare_share_pct", f"{share:.2f}", share >= 2.5, ">= 2.5")
for item in untied[:5]:
    print(f"  spare input not tied: {item}")
figure("spare_inputs_untied", len(untied), not untied, "0")

# every fifth site and the ends of every row, against the spares within
# 30 um of the row, which decide any distance of up to 20 um
rows = {}
for row in block.getRows():
    box = row.getBBox()
    xs = np.append(np.arange(box.xMin(), box.xMax(), row.getSpacing() * 5), box.xMax())
    rows.setdefault((box.yMin() + box.yMax()) / 2.0, []).append(xs)
reach = 30 * dbu
for kind, _ in kinds:
    points = np.array(sorted(spares[kind], key=lambda p: p[1])) if spares[kind] else np.zeros((0, 2))
    worst, where = math.inf, None
    if len(points):
        worst = 0.0
        for y, segments in rows.items():
            xs = np.concatenate(segments)
            low, high = np.searchsorted(points[:, 1], [y - reach, y + reach])
            near = points[low:high] if high > low else points
            d = np.sqrt((xs[:, None] - near[None, :, 0]) ** 2 + (y - near[None, :, 1]) ** 2).min(axis=1)
            i = int(d.argmax())
            if d[i] > worst:
                worst, where = float(d[i]), (xs[i], y)
    if where is not None:
        print(f"  farthest site from a {kind}: {um(where[0]):.2f} {um(where[1]):.2f}")
    figure(f"spare_{kind}_reach_um", f"{um(worst):.2f}", um(worst) <= 20.0, "<= 20")

issue_groups = {"credit": r"u_issue\.credit_q", "free_count": r"u_issue\.tag_count_q"}
registers = {}
for group, pattern in issue_groups.items():
    registers[group] = np.array([center(inst.getBBox()) for inst in scan_flops.values()
                                 if re.match(pattern, inst.getName().replace("\\", ""))])
    figure(f"issue_{group}_registers", len(registers[group]), len(registers[group]) > 0, "> 0")
for group, regs in registers.items():
    for kind, _ in kinds:
        best = min((np.sqrt(((regs - point) ** 2).sum(axis=1)).min() for point in spares[kind]
                    if len(regs)), default=math.inf)
        figure(f"issue_{group}_{kind}_um", f"{um(best):.2f}", um(best) <= 5.0, "<= 5")

figures.close()
if failures:
    print(f"placed-design check failed: {', '.join(failures)}")
    sys.exit(1)
print("placed-design check passed")
