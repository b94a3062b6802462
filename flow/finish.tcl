# Final checks and the hand-off views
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
source $rc_tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_connect
check_placement -verbose
check_cell_views

# Final checks
set final_drc [file rootname $stage_out]_drc.rpt
detailed_route -check_only -output_drc $final_drc
set antennas [check_antennas]

# Hand-off views
# The database and DEF go out before extraction, which drops the router's
# patches.
save_stage
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file rootname $stage_out].v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $stage_out].spef
read_spef -corner ss [file rootname $stage_out].spef
read_spef -corner ff [file rootname $stage_out].spef
set ::clock_tree_built 1
read_sdc constraints/tcs.sdc

# Figures
open_figures [file rootname $stage_out].figures
timing_figures
electrical_figures
set slvt_pct [cell_figures]
set markers 0
if {[file exists $final_drc]} {
  set report [open $final_drc]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
}
figure router_violations $markers
figure antenna_nets $antennas
close $::figures

report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner ff -group_path_count 5 -endpoint_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$slvt_pct > 28.0} {
  utl::error FLW 41 [format "SLVT makes up %.1f%% of the cells, over 28%%" $slvt_pct]
}
