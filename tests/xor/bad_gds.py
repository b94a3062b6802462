"""Write a copy of a GDS of tcs with one fault that the XOR must find.

Usage: bad_gds.py IN.gds OUT.gds moved|m1|no_layer

moved: one standard cell moves by one site (0.054 um) to the east.
m1: one M1 rail of the top cell moves by 0.018 um to the north.
no_layer: the LVT marker layer (98/0) is dropped.
"""

import sys

import klayout.db as db

source, target, fault = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell("tcs")
dbu = layout.dbu

if fault == "moved":
    for instance in top.each_inst():
        name = instance.cell.name
        if name.endswith("_ASAP7_75t_R") and not name.startswith(("FILLER", "DECAP", "TAPCELL")):
            instance.transform(db.Trans(round(0.054 / dbu), 0))
            print(f"moved {name} at {instance.trans.disp * dbu} by 0.054 um")
            break
    else:
        sys.exit("no standard cell found to move")
elif fault == "m1":
    shapes = top.shapes(layout.find_layer(19, 0))
    shape = next(iter(shapes.each()), None)
    if shape is None:
        sys.exit("the top cell holds no M1 shape")
    shape.transform(db.Trans(0, round(0.018 / dbu)))
    print(f"moved the M1 shape {shape} by 0.018 um")
elif fault == "no_layer":
    index = layout.find_layer(98, 0)
    if index is None:
        sys.exit("no layer 98/0 to drop")
    layout.delete_layer(index)
    print("dropped layer 98/0")
else:
    sys.exit(f"unknown fault {fault}")

layout.write(target)
