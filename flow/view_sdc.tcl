# Constraints of one mode at one corner for the hand-off views, sourcing nothing
source [file join [file dirname [info script]] settings.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set grade $::env(TCS_GRADE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_verilog $stage_in
link_design $design
read_spef $::env(SPEF)

# The port delays count from the register nearest the mean clock arrival at
# this corner, as sign-off reads them, so each corner gets its own file.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/tcs.sdc

set body $stage_out.body
write_sdc -no_timestamp -digits 4 $body
set in [open $body]
set text [read $in]
close $in
file delete $body

# The shift clocks are the same in every grade, so one shift file serves them all.
if {$mode eq "shift"} {
    set setting "$mode mode at $corner, every speed grade"
} else {
    set setting "$mode mode at $corner, $grade MHz grade"
}
set out [open $stage_out w]
puts $out "# tcs, $setting: written by make views from constraints/tcs.sdc on the"
puts $out "# routed netlist and parasitics of this folder. Times are in ps and loads in fF."
puts -nonewline $out $text
close $out
