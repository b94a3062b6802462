"""XOR of two GDS files of tcs on every layer through M1.

Usage: xor_gds.py REFERENCE.gds CHANGED.gds REPORT

The layer numbers are those of the ASAP7 technology library's layer map
(Layer Name, Layer Purpose, Layer Stream Number, Datatype Stream Number).
Every layer up to M1 that the layout of tcs holds is compared, with the
layers that the GDS stage adds from the DEF (die area, placement blockages
and regions). Layers from V1 up are left out, as a metal change may alter
them. A layer that is neither covered nor left out fails the check, so
does a covered layer that only one file holds.
"""

import sys

import klayout.db as db

# layer, datatype: name
COVERED = {
    (1, 0): "well",
    (1, 251): "well pin",
    (2, 0): "fin",
    (3, 251): "P_SUB pin",
    (7, 0): "Gate",
    (8, 0): "Dummy",
    (10, 0): "GCut",
    (11, 0): "Active",
    (12, 0): "Nselect",
    (13, 0): "Pselect",
    (16, 0): "LIG",
    (17, 0): "LISD",
    (18, 0): "V0",
    (19, 0): "M1",
    (19, 2): "M1 label",
    (19, 251): "M1 pin",
    (88, 0): "SDT",
    (97, 0): "SLVT",
    (98, 0): "LVT",
    (100, 0): "BOUNDARY",
    (31, 0): "placement blockages (from the DEF)",
    (32, 0): "regions (from the DEF)",
    (235, 0): "die area (from the DEF)",
}

# Present in any layout of tcs; missing from both files means a broken stream.
REQUIRED = {(2, 0), (7, 0), (11, 0), (16, 0), (17, 0), (18, 0), (19, 0), (100, 0)}

# V1 and M2 to V9 and M9, each with its drawing, label and pin datatypes
LEFT_OUT_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}

DESIGN = "tcs"


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(DESIGN)
    if top is None:
        sys.exit(f"{path} holds no cell {DESIGN}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def main():
    reference_path, changed_path, report_path = sys.argv[1:4]
    reference, reference_top, reference_layers = read(reference_path)
    changed, changed_top, changed_layers = read(changed_path)

    failures = []
    lines = []
    for key in sorted(set(reference_layers) | set(changed_layers)):
        if key[0] in LEFT_OUT_LAYERS:
            continue
        if key not in COVERED:
            failures.append(f"layer {key[0]}/{key[1]} is not covered by the check")
    for key in sorted(REQUIRED):
        if key not in reference_layers and key not in changed_layers:
            failures.append(f"layer {key[0]}/{key[1]} ({COVERED[key]}) is in neither file")

    # Both layouts go through one shape store, so that the XOR works cell by
    # cell on their hierarchy.
    store = db.DeepShapeStore()
    store.threads = 4
    for key, name in sorted(COVERED.items()):
        in_reference = key in reference_layers
        in_changed = key in changed_layers
        if not in_reference and not in_changed:
            lines.append(f"{key[0]:>3}/{key[1]:<3} {name:36} in neither file")
            continue
        if in_reference != in_changed:
            missing = changed_path if in_reference else reference_path
            failures.append(f"layer {key[0]}/{key[1]} ({name}) is missing from {missing}")
            lines.append(f"{key[0]:>3}/{key[1]:<3} {name:36} missing from one file")
            continue
        region_a = db.Region(reference_top.begin_shapes_rec(reference_layers[key]), store)
        region_b = db.Region(changed_top.begin_shapes_rec(changed_layers[key]), store)
        difference = region_a ^ region_b
        count = difference.count()
        area = difference.area() * reference.dbu * reference.dbu
        lines.append(f"{key[0]:>3}/{key[1]:<3} {name:36} {count:8d} shapes {area:12.6f} um2")
        if count:
            box = difference.bbox()
            failures.append(f"layer {key[0]}/{key[1]} ({name}) differs in {count} shapes, "
                            f"first within ({box.left * reference.dbu:.3f} {box.bottom * reference.dbu:.3f}) "
                            f"to ({box.right * reference.dbu:.3f} {box.top * reference.dbu:.3f}) um")

    with open(report_path, "w") as report:
        report.write(f"XOR of {changed_path} against {reference_path}, layers through M1\n")
        report.write("\n".join(lines) + "\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")
        report.write("XOR FAIL\n" if failures else "XOR PASS\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("XOR FAIL")
        sys.exit(1)
    print("XOR PASS")


if __name__ == "__main__":
    main()
