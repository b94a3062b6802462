# Global route and setup repair against its wires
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

set_dont_use $dont_use_cells

# Route
set congestion [file rootname $stage_out]_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -verbose

# Repair
# Setup only. Hold is repaired once, on the routed and extracted design.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $congestion

# Antennas
# The kit's technology LEF states no antenna rules and the library has no
# diode, so there is nothing to repair. The check stays for a changed LEF.
set antennas [check_antennas]
if {$antennas} {
  utl::error FLW 40 "$antennas nets break the antenna rules"
}

estimate_parasitics -global_routing
open_figures [file rootname $stage_out].figures
timing_figures
electrical_figures
cell_figures
set overflow 0
if {[file exists $congestion]} {
  set report [open $congestion]
  set overflow [regexp -all -line {^violation type} [read $report]]
  close $report
}
figure overflow_gcells $overflow
figure antenna_nets $antennas
close $::figures

report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner ff -group_path_count 5 -endpoint_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage
