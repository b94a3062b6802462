# First global placement, for the chains and the spare grid
source [file join [file dirname [info script]] settings.tcl]

read_corners
read_db $stage_in
check_cell_views
read_constraints $::env(SDC)
source $rc_tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set_dont_use $dont_use_cells

# Of target densities from 0.45 to 0.70, 0.55 left the most slack in the
# issue loop and on sclk at placement, with no global-route overflow at any.
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1
global_connect

save_stage
