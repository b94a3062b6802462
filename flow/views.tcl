# Timing view of the routed block for one speed grade at one corner
# Each corner gets a session of its own, because with several corners loaded
# a view can take another corner's clock-to-output delays.
source [file join [file dirname [info script]] settings.tcl]

set corner $::env(CORNER)
set grade $::env(TCS_GRADE)
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $stage_in

# The view leaves the input drive to the chip's own timing, or every arc
# would carry the driving buffer twice.
set ::env(SIGNOFF_MODE) func
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc constraints/tcs.sdc
read_spef $::env(SPEF)

write_timing_model -library_name tcs_${grade}_[string tolower $corner] -cell_name tcs $stage_out
