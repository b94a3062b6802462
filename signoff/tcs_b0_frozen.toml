# Sign-off of tcs, B0 at either speed grade: what the metal-only respin must keep
# of A0's routed layout

# B0 against A0
# Every cell and every layer through M1 stays as A0 has it, so the changes
# live in the wiring from V1 up. The logic, the netlist and the wires above
# M1 change on purpose and are not held.

[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1"]
reason = "B0 is a metal-only respin of A0: the changes rewire spare cells and may not add, move or resize a cell or touch a layer through M1."

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
