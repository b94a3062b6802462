# Repair and legalize the placement
source [file join [file dirname [info script]] settings.tcl]

read_corners
read_db $stage_in
read_constraints $::env(SDC)
source $rc_tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set_dont_use $dont_use_cells

estimate_parasitics -placement
repair_design
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_WELLTAP"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file rootname $stage_out].v
