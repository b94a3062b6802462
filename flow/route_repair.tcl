# Hold repair on the routed design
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

set_dont_use $dont_use_cells

# Extraction
# Hold is repaired here alone, against extracted wires. The global route's
# estimate was off by 10 ps and more on some hold paths, so cells added
# against it were partly wasted and others still missed.
set spef [file rootname $stage_out]_routed.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef

# The SDC comes after the parasitics, as sign-off reads it. Its port delays
# count from the register nearest the mean arrival, and picked on ideal wires
# that register lay up to 20 ps from the mean once extracted, which moved
# every input's hold need by as much from one layout to the next.
set ::clock_tree_built 1
read_sdc constraints/tcs.sdc

# Hold
# A port input misses hold by about 30 ps at FF, because its delay counts
# from the mean arrival while the capture edge takes the late derate, and
# every SRAM input needs 50 ps. Held to the HB3 and HB4 delay cells (about 30
# and 40 ps at FF), the repair takes 12% fewer cells than with the smaller
# ones and buffers, and every instance counts against the spare-cell share.
# The platform bars the HB cells only by its pattern for the weakest cells.
# SLVT stays barred, so that hold cells never raise its share. Sign-off's
# own extraction read hold about 3 ps worse than this one, hence the margin.
# The repair pads only the ends that miss the margin, and only up to it. By
# default it also padded ends that met the margin narrowly and aimed past it,
# which took two or three delay cells on many inputs where one would do.
remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set_dont_use {BUF* *_ASAP7_75t_SL}
repair_timing -hold -hold_margin 8 -hold_missed_only -hold_beyond 0

# Port buffers
# The ports left without a buffer or delay cell, those whose register had
# hold slack to spare, get one now.
unset_dont_use [get_lib_cells BUFx2_ASAP7_75t_R]
buffer_bare_ports 0

detailed_placement
global_route -end_incremental

# Slew and load
# A delay cell drives weakly, and where it stands at the near end of a long
# wire its slew passed the library's 320 ps at SS on some 40 pins. Placement
# estimates put the new wires at a third of their extracted load, so slew is
# repaired against the global routes, with 20% of the limit in hand. The
# delay cells are kept as they are meanwhile, since one sized up to a buffer
# loses the hold it was put in for.
estimate_parasitics -global_routing
set delay_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    lappend delay_cells $inst
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
unset_dont_use [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}]
repair_design -slew_margin 20
foreach inst $delay_cells {
  $inst setDoNotTouch 0
}
detailed_placement
check_placement
fill_rows
global_route -end_incremental

# Route the new cells
set violations [file rootname $stage_out]_drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

save_stage
