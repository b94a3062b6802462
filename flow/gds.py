"""Stream the final DEF to GDS with the platform's layer map and cell layouts."""

import os
import sys
from pathlib import Path

import klayout.db as db

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
DESIGN = "tcs"
VT_TAGS = ("R", "L", "SL")
MACROS = ("fakeram_256x64", "fakeram7_64x256", "fakeram7_256x34", "fakeram_256x128")


def main():
    def_path = Path(os.environ["IN"])
    gds_path = Path(os.environ["OUT"])

    # Layer map and reader settings from the platform's KLayout technology.
    # The LEF paths are given in full, because the technology's own paths count
    # from the DEF's folder and a miss there only drops the vias with a warning.
    technology = db.Technology()
    technology.load(str(PLATFORM / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef")] + [
        str(PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VT_TAGS
    ] + [str(PLATFORM / "lef" / f"{macro}.lef") for macro in MACROS]
    # Every library cell comes in empty and takes its drawn layout below. The
    # layouts are drawn on a 0.25 nm grid, so the layout keeps the technology's
    # database unit, and the reader's warning that the DEF's differs is expected.
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(str(def_path), options)
    top = layout.cell(DESIGN)
    if top is None:
        sys.exit(f"{def_path} holds no cell {DESIGN}")

    # Cell layouts
    libraries = []
    for vt in VT_TAGS:
        library = db.Layout()
        library.read(str(PLATFORM / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds"))
        libraries.append(library)

    drawn = 0
    black_boxes = 0
    missing = []
    for cell in list(layout.each_cell()):
        if not cell.is_ghost_cell():
            continue
        source = next((library.cell(cell.name) for library in libraries if library.cell(cell.name)), None)
        if source is not None:
            cell.copy_tree(source)
            drawn += 1
        elif cell.name in MACROS:
            # The SRAMs have no layout, so they stay empty cells, black boxes.
            black_boxes += 1
        else:
            missing.append(cell.name)
            continue
        cell.ghost_cell = False
    if missing:
        sys.exit(f"no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    # Vias come from the technology LEF. An empty via cell means the LEF was
    # not read.
    empty_vias = [cell.name for cell in layout.each_cell()
                  if cell.name.startswith("VIA") and cell.is_empty()]
    if empty_vias:
        sys.exit(f"{len(empty_vias)} via cells are empty, such as {empty_vias[0]}")

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Without the time of writing, the same layout streams to the same bytes.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(gds_path), options)
    print(f"{gds_path}: {drawn} cell layouts, {black_boxes} black boxes, "
          f"{top.child_instances()} instances in {DESIGN}")


if __name__ == "__main__":
    main()
