"""Sort the M1 changes of a metal respin by the pins that they land on.

Usage: m1_changes.py START.def FINAL.def CELLS.lef ... [--report FILE]

Both DEFs are read as the router writes them. A shape on M1 (an M1 wire or
patch, or a via whose bottom is M1) counts as changed where no net on the
other side has it, as the sign-off frozen check counts them, so the number of
nets with a changed shape is that check's count. Each changed via is then
placed on the pin of its net that it lands on, and the nets whose wiring
changed are sorted into nets that the change created, nets whose pins it
changed and neighbours whose pins stayed.
"""

import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class ParseError(Exception):
    pass


def read_lefs(paths):
    """Cell sizes and M1 pin rectangles in microns, and the layers of each via."""
    sizes = {}
    pins = defaultdict(list)
    via_layers = {}
    for path in paths:
        macro = pin = via = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin, via = words[1], None, None
                elif words[0] == "VIA" and macro is None:
                    via = words[1]
                    via_layers[via] = []
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == macro:
                        macro = None
                    elif words[1] == pin:
                        pin = None
                    elif words[1] == via:
                        via = None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                    if via and layer not in via_layers[via]:
                        via_layers[via].append(layer)
                elif macro and pin and words[0] == "RECT" and layer == "M1":
                    pins[(macro, pin)].append(tuple(float(value) for value in words[1:5]))
    if not sizes:
        raise ParseError("no MACRO with a SIZE in the LEF files")
    return sizes, pins, via_layers


def statements(lines, end):
    """DEF statements from '- ' to ' ;' up to the line END."""
    text = []
    for line in lines:
        if line.startswith(end):
            break
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    else:
        raise ParseError(f"no {end} line")


def read_def(path, via_layers):
    """Units, placed components, and each net's connections and shapes."""
    units = None
    components = {}
    connections = {}
    shapes = {}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("VIAS "):
                for statement in statements(lines, "END VIAS"):
                    name = statement.split()[1]
                    via_layers[name] = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)[0] \
                        if "+ LAYERS" in statement else re.findall(r"\+ RECT (\S+)", statement)
            elif line.startswith("COMPONENTS "):
                for statement in statements(lines, "END COMPONENTS"):
                    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components[name] = (master, int(x), int(y), orient)
            elif line.startswith("NETS "):
                for statement in statements(lines, "END NETS"):
                    net, joined, wires = read_net(statement, via_layers)
                    connections[net] = joined
                    shapes[net] = wires
    if units is None or not components or not connections:
        raise ParseError(f"{path}: no units, components or nets")
    return units, components, connections, shapes


def read_net(statement, via_layers):
    head, *paths = re.split(r"\s(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s", statement.rstrip(" ;"))
    net = head.split()[1]
    joined = frozenset(CONNECTION.findall(head.split("+")[0][len(net) + 3:]))
    wires = defaultdict(set)
    for path in paths:
        words = path.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        point = None
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                numbers = words[index + 1:close]
                x = point[0] if numbers[0] == "*" else int(numbers[0])
                y = point[1] if numbers[1] == "*" else int(numbers[1])
                if point is not None and (x, y) != point:
                    low, high = min(point, (x, y)), max(point, (x, y))
                    wires[layer].add(("wire", *low, *high))
                point = (x, y)
                index = close + 1
            elif word == "RECT":
                close = words.index(")", index)
                box = [int(value) for value in words[index + 2:close]]
                wires[layer].add(("patch", point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]))
                index = close + 1
            elif word in ("MASK", "TAPERRULE", "+"):
                index += 2 if word != "+" else 1
            elif word == "TAPER":
                index += 1
            elif word in via_layers:
                for cut in via_layers[word]:
                    wires[cut].add((word, *point, *point))
                index += 1
            else:
                raise ParseError(f"cannot read the wiring of {net}: '{word}' in {path[:80]}")
    return net, joined, {layer: merged(found) for layer, found in wires.items()}


def merged(found):
    """Wires of one track that overlap or touch become one."""
    result = set()
    tracks = defaultdict(list)
    for shape in found:
        kind, x1, y1, x2, y2 = shape
        if kind == "wire" and x1 == x2:
            tracks[("x", x1)].append((y1, y2))
        elif kind == "wire" and y1 == y2:
            tracks[("y", y1)].append((x1, x2))
        else:
            result.add(shape)
    for (axis, at), spans in tracks.items():
        spans.sort()
        low, high = spans[0]
        for start, stop in spans[1:] + [(None, None)]:
            if start is not None and start <= high:
                high = max(high, stop)
                continue
            result.add(("wire", at, low, at, high) if axis == "x" else ("wire", low, at, high, at))
            if start is not None:
                low, high = start, stop
    return result


def pin_boxes(component, pin, sizes, pins, units):
    master, x, y, orient = component
    if master not in sizes:
        raise ParseError(f"no LEF gives the cell {master}")
    width, height = (round(value * units) for value in sizes[master])
    boxes = []
    for rect in pins.get((master, pin), []):
        x1, y1, x2, y2 = (round(value * units) for value in rect)
        if orient == "N":
            corners = (x + x1, y + y1, x + x2, y + y2)
        elif orient == "S":
            corners = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
        elif orient == "FN":
            corners = (x + width - x2, y + y1, x + width - x1, y + y2)
        elif orient == "FS":
            corners = (x + x1, y + height - y2, x + x2, y + height - y1)
        else:
            raise ParseError(f"orientation {orient} of a cell with M1 pins")
        boxes.append(corners)
    return boxes


def landing(shape, joined, components, sizes, pins, units):
    """The pin of the net that a shape on M1 lands on, or an empty string."""
    _, x1, y1, x2, y2 = shape
    for instance, pin in sorted(joined):
        if instance == "PIN" or instance not in components:
            continue
        for bx1, by1, bx2, by2 in pin_boxes(components[instance], pin, sizes, pins, units):
            if bx1 <= x1 and x2 <= bx2 and by1 <= y1 and y2 <= by2:
                return f"{instance}/{pin}"
    return ""


def main(arguments):
    report = None
    if "--report" in arguments:
        at = arguments.index("--report")
        report = arguments[at + 1]
        arguments = arguments[:at] + arguments[at + 2:]
    if len(arguments) < 3:
        print(__doc__)
        return 2
    start, final, *lefs = arguments
    sizes, pins, via_layers = read_lefs(lefs)
    if "VIA12" not in via_layers:
        raise ParseError("the LEF files define no VIA12")
    units, was_cells, was_joined, was_shapes = read_def(start, via_layers)
    _, now_cells, now_joined, now_shapes = read_def(final, via_layers)

    # M1 shapes that no net of the other side has
    on_m1 = {}
    for label, here, there in (("gone", was_shapes, now_shapes), ("new", now_shapes, was_shapes)):
        other = set().union(*(wires.get("M1", set()) for wires in there.values()))
        for net, wires in here.items():
            for shape in sorted(wires.get("M1", set()) - other):
                on_m1.setdefault(net, []).append((label, shape))

    # Nets whose wiring changed on any layer
    rerouted = sorted(net for net in was_shapes.keys() | now_shapes.keys()
                      if was_shapes.get(net) != now_shapes.get(net))
    kinds = {}
    for net in rerouted:
        if net not in was_joined:
            kinds[net] = "created"
        elif net not in now_joined:
            kinds[net] = "removed"
        elif was_joined[net] != now_joined[net]:
            kinds[net] = "pins changed"
        else:
            kinds[net] = "neighbour"

    # Spare cells that the change took: those with a pin on another net
    was_nets = {pin: net for net, joined in was_joined.items() for pin in joined}
    now_nets = {pin: net for net, joined in now_joined.items() for pin in joined}
    taken = {instance for instance, pin in was_nets.keys() | now_nets.keys()
             if SPARE.match(instance) and was_nets.get((instance, pin)) != now_nets.get((instance, pin))}

    # Each changed shape by the pin it lands on
    lines = []
    classes = defaultdict(int)
    for net in sorted(on_m1):
        for label, shape in on_m1[net]:
            cells, joined, other_side = (was_cells, was_joined, now_joined) if label == "gone" \
                else (now_cells, now_joined, was_joined)
            pin = landing(shape, joined.get(net, frozenset()), cells, sizes, pins, units)
            instance = pin.split("/")[0]
            if not pin:
                owner = "no pin"
            elif instance in taken:
                owner = "spare cell taken"
            elif SPARE.match(instance):
                owner = "spare cell left"
            elif tuple(pin.split("/", 1)) in joined.get(net, frozenset()) - other_side.get(net, frozenset()):
                owner = "cell pin moved by the change"
            else:
                owner = "cell pin kept"
            classes[(kinds.get(net, "neighbour"), owner, label)] += 1
            lines.append(f"{net}\t{kinds.get(net, 'neighbour')}\t{label}\t{shape[0]}\t"
                         f"{shape[1] / units:g} {shape[2] / units:g}\t{pin or '-'}\t{owner}")

    out = []
    out.append(f"nets with a changed M1 shape: {len(on_m1)}")
    out.append(f"nets rerouted: {len(rerouted)}")
    for kind in ("created", "pins changed", "neighbour", "removed"):
        names = [net for net in rerouted if kinds[net] == kind]
        out.append(f"  {kind}: {len(names)}")
    out.append("changed M1 shapes by net kind, pin owner and side:")
    for (kind, owner, label), count in sorted(classes.items()):
        out.append(f"  {kind:13} {owner:29} {label:4} {count}")
    out.append("")
    out.append("net\tkind\tside\tshape\tat (um)\tpin\towner")
    out += lines
    out.append("")
    out.append("rerouted net\tkind")
    out += [f"{net}\t{kinds[net]}" for net in rerouted]
    text = "\n".join(out) + "\n"
    if report:
        with open(report, "w") as handle:
            handle.write(text)
    print("\n".join(out[:out.index("")]))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (ParseError, OSError, ValueError, IndexError, TypeError) as error:
        print(f"FAIL cannot classify: {error}")
        sys.exit(1)
