"""Floorplan picture of the final DEF: cells, named SRAMs and pins, no wires."""

import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
DESIGN = "tcs"
VT_TAGS = ("R", "L", "SL")
MACROS = ("fakeram_256x64", "fakeram7_64x256", "fakeram7_256x34", "fakeram_256x128")
PHYSICAL_CELLS = re.compile(r"^(DECAP|FILLER|TAPCELL)")
WIDTH_PIXELS = 800
LABEL_HEIGHT = 5.0
PIN_TICK = 3.0
MARGIN = 5.0


def read_placement(def_path):
    lefdef = db.LEFDEFReaderConfiguration()
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef")] + [
        str(PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VT_TAGS
    ] + [str(PLATFORM / "lef" / f"{macro}.lef") for macro in MACROS]
    for kind in ("routing", "special_routing", "via_geometry", "lef_pins", "obstructions",
                 "blockages", "placement_blockages", "regions", "labels", "pin_names", "net_names"):
        setattr(lefdef, f"produce_{kind}", False)
    lefdef.produce_cell_outlines = True
    lefdef.produce_pins = True
    lefdef.instance_property_name = "name"
    # The kit's LEF macros name a FOREIGN cell, and by default the reader
    # leaves such cells empty for a GDS to fill. We take the LEF outlines.
    lefdef.macro_resolution_mode = 1

    options = db.LoadLayoutOptions()
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(str(def_path), options)
    top = layout.cell(DESIGN)
    if top is None:
        sys.exit(f"{def_path} holds no cell {DESIGN}")
    return layout, top


def short_name(instance_name):
    match = re.search(r"u_(\w+)_sram_(\d+)$", instance_name)
    if match:
        return f"{match.group(1)}_{match.group(2)}"
    return instance_name.split(".")[-1]


def pin_tick(pin, die, depth, half_width):
    x = pin.center().x
    y = pin.center().y
    if pin.left <= die.left:
        return db.Box(die.left - depth, y - half_width, die.left, y + half_width)
    if pin.right >= die.right:
        return db.Box(die.right, y - half_width, die.right + depth, y + half_width)
    if pin.bottom <= die.bottom:
        return db.Box(x - half_width, die.bottom - depth, x + half_width, die.bottom)
    if pin.top >= die.top:
        return db.Box(x - half_width, die.top, x + half_width, die.top + depth)
    return None


def main():
    def_path = Path(os.environ["IN"])
    png_path = Path(os.environ["OUT"])
    layout, top = read_placement(def_path)
    dbu = layout.dbu

    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    die = top.bbox_per_layer(outline)
    pin_layers = [index for index in layout.layer_indexes()
                  if layout.get_info(index).name.endswith(".PIN")]
    cell_layer = layout.layer(db.LayerInfo(1000, 0))
    macro_layer = layout.layer(db.LayerInfo(1001, 0))
    name_layer = layout.layer(db.LayerInfo(1002, 0))
    tick_layer = layout.layer(db.LayerInfo(1003, 0))
    die_layer = layout.layer(db.LayerInfo(1004, 0))
    top.shapes(die_layer).insert(die)

    # Cells and SRAMs
    font = db.TextGenerator.default_generator()
    cells = 0
    macros = 0
    for instance in top.each_inst():
        master = instance.cell.name
        box = instance.bbox()
        if master in MACROS:
            top.shapes(macro_layer).insert(box)
            label = font.text(short_name(instance.property("name")), dbu, LABEL_HEIGHT)
            if label.bbox().width() > 0.85 * box.width():
                label.transform(db.Trans(db.Trans.R90))
            label.move(box.center() - label.bbox().center())
            top.shapes(name_layer).insert(label)
            macros += 1
        elif not box.empty() and not PHYSICAL_CELLS.match(master):
            top.shapes(cell_layer).insert(box)
            cells += 1

    # Pins on the die edge, drawn as ticks outside it. Supply pins on the
    # top metal lie inside the die and are left out.
    depth = round(PIN_TICK / dbu)
    half_width = round(0.15 / dbu)
    pins = 0
    for index in pin_layers:
        for shape in top.shapes(index).each():
            pin = shape.bbox()
            tick = pin_tick(pin, die, depth, max(half_width, min(pin.width(), pin.height()) // 2))
            if tick is not None:
                top.shapes(tick_layer).insert(tick)
                pins += 1

    if cells == 0 or macros == 0 or pins == 0:
        sys.exit(f"{def_path}: {cells} cells, {macros} SRAMs and {pins} pins found, nothing to draw")
    top.clear_insts()
    layout.update()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier_levels = 1
    view.clear_layers()
    styles = (
        (die_layer, 0xf6f6f2, 0x404040, 2),
        (cell_layer, 0x4f86c6, 0x4f86c6, 1),
        (macro_layer, 0xe4e4e4, 0x202020, 2),
        (tick_layer, 0xc03030, 0xc03030, 1),
        (name_layer, 0x202020, 0x202020, 0),
    )
    for index, fill, frame, width in styles:
        info = layout.get_info(index)
        style = lay.LayerPropertiesNode()
        style.source = f"{info.layer}/{info.datatype}@1"
        style.fill_color = fill
        style.frame_color = frame
        style.dither_pattern = 0
        style.width = width
        view.insert_layer(view.end_layers(), style)

    # Cells are narrower than a pixel, so oversampling turns them into a
    # shade that follows their density.
    area = die.enlarged(round(MARGIN / dbu), round(MARGIN / dbu)).to_dtype(dbu)
    height_pixels = round(WIDTH_PIXELS * area.height() / area.width())
    view.save_image_with_options(str(png_path), WIDTH_PIXELS, height_pixels, 0, 3, 0, area, False)
    print(f"{png_path}: {cells} cells, {macros} SRAMs, {pins} pins, {WIDTH_PIXELS} x {height_pixels} pixels")


if __name__ == "__main__":
    main()
