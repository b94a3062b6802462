# Repair and legalize the placement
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

estimate_parasitics -placement
repair_design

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
