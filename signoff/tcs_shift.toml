# Sign-off of tcs, A0, in scan shift: power and IR drop alone

include = "signoff/tcs.toml"

# Every chain shifts at 100 MHz on both clocks with scan_en high. The window
# is the bench's toggling pattern, at which every scan flop changes at every
# edge, after the fill that finds each chain at scan_out.
[power]
mode = "shift"
workload = "+test=shift +scan_chains=64"
from_ns = "shift_toggle_ns"
to_ns = "shift_end_ns"
