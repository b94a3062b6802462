# Constraints of one mode on the placed design
source [file join [file dirname [info script]] settings.tcl]

read_corners
read_db $stage_in

# The flow's own mode is the SDC read without SIGNOFF_MODE, as the layout
# stages read it. func and shift are the modes that sign-off times.
set mode $::env(MODE)
if {$mode eq "flow"} {
  unset -nocomplain ::env(SIGNOFF_MODE)
} else {
  set ::env(SIGNOFF_MODE) $mode
}
read_constraints $::env(SDC)

# Every endpoint timed, every port with its delays, every register clocked
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
set gaps [regexp -all -inline -line {^Warning: .*$} $messages]
if {$gaps ne {}} {
  utl::error FLW 41 "mode $mode: check_setup found [llength $gaps] kinds of gap"
}

set report [open $stage_out w]
puts $report "mode $mode: constraints read without warnings, check_setup clean"
close $report
