# First global placement, for the chains and the spare grid
source [file join [file dirname [info script]] settings.tcl]

define_corners ss ff
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner ff $lib
}
read_db $stage_in
read_sdc constraints/tcs.sdc
source $rc_tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG*}

# Of target densities from 0.45 to 0.70, 0.55 left the most slack in the
# issue loop and on sclk at placement, with no global-route overflow at any.
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

save_stage
