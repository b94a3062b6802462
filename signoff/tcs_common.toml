# Sign-off of tcs: the project's part that every configuration shares, A0 and B0
# at either speed grade (the macros' models, the inserted scan ports, the resets'
# crossings and the inputs that no function reads)

# The clocks check once ran past its time limit on a loaded machine, so every
# tool gets twice the default time.
patience = 2

# SRAM macros, with the models that the testbench uses

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout swaps every flop for its scan twin and stitches the chains. The RTL declares the scan ports and ties scan_out low."

# resets

[[crossing]]
scheme = "reset"
from = ["srst_n"]
modes = ["func"]
reason = "sclk reset pin, asynchronous, into the two-flop synchronizer of the sclk domain"

[[crossing]]
scheme = "reset"
from = ["frst_n"]
modes = ["func"]
reason = "fclk reset pin, asynchronous, into the two-flop synchronizer of the fclk domain"

# inputs that no function reads

[[allow]]
what = "unread_input"
names = ["tex_ret_data[1032]", "tex_ret_data[1033]", "tex_ret_data[1034]", "tex_ret_data[1035]",
         "tex_ret_data[1036]", "tex_ret_data[1037]", "tex_ret_data[1038]", "tex_ret_data[1039]",
         "tex_ret_data[104*]", "tex_ret_data[105*]"]
reason = "The completion flag and the reserved bits of a return beat are not read, because the slot's own record says whether the beat carries data (Interface of tcs, section Texture return interface)."

[[allow]]
what = "unread_input"
names = ["seq_in_data[128]", "seq_in_data[129]", "seq_in_data[130]", "seq_in_data[131]", "seq_in_data[132]"]
reason = "No beat kind defines bits 132 to 128 of an intake beat, and bits that are not named are ignored (Interface of tcs, section Sequencer interface)."
