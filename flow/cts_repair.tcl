# Setup repair against the built trees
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

# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/tcs.sdc
source $rc_tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

set_dont_use $dont_use_cells

# Port buffers
# Ports that meet logic get a buffer now, ahead of routing, since a late
# buffer beside a row of pins cost the router ten minutes. Ports that meet
# registers alone wait for the hold repair.
buffer_bare_ports 1

estimate_parasitics -placement
repair_design

# Setup only. Hold is repaired once, on the routed and extracted design.
# Repairs here and at the global route, against estimates, had added about
# 3,000 more delay cells in all.
repair_timing -setup -setup_margin 10

detailed_placement
check_placement -verbose
estimate_parasitics -placement

open_figures [file rootname $stage_out].figures
timing_figures
electrical_figures
cell_figures
close $::figures

report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner ff -group_path_count 5 -endpoint_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage
