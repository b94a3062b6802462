# Detailed route
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_procs.tcl]

define_corners ss ff
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner ff $lib
}
read_db $stage_in
set ::clock_tree_built 1
read_sdc constraints/tcs.sdc
source $rc_tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill
# Rows are filled ahead of the router, because decap cells placed after
# routing can break the spacing to its wires, and plain fillers alone would
# take some 800,000 instances in these narrow sites.
fill_rows
check_placement

# Route
set violations [file rootname $stage_out]_drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

save_stage
