# Sign-off of tcs, B0, in scan shift: power and IR drop alone

include = "signoff/tcs_b0.toml"

# B0 keeps A0's flops and chains, so the window is the one of A0's shift run:
# the bench's toggling pattern, after the fill that finds each chain at
# scan_out, with every chain shifting at 100 MHz on both clocks.
[power]
mode = "shift"
workload = "+test=shift +scan_chains=64"
from_ns = "shift_toggle_ns"
to_ns = "shift_end_ns"
