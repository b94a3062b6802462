# SDF of a routed netlist in mode shift at one corner, with the mean clock
# arrival of each clock for the timed scan bench
#
# Run from the project's root with NETLIST, SPEF, CORNER (SS or FF), SDF and
# ARRIVALS in the environment.
source flow/settings.tcl

# the kit's Liberty has timing groups on output ports, which sign-off also silences
suppress_msg 1212
foreach lib [concat [corner_libs $::env(CORNER)] $macro_libs] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $design

# Sign-off reads the SPEF with its own divider and sets the mode and corner
# for the SDC in the environment.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

set ::env(SIGNOFF_MODE) shift
set ::env(SIGNOFF_CORNER) $::env(CORNER)
set ::env(SIGNOFF_ROLE) [expr {$::env(CORNER) eq "FF" ? "fast" : "slow"}]
set ::clock_tree_built 1
read_sdc constraints/tcs.sdc
set_propagated_clock [all_clocks]

write_sdf -digits 4 -no_timestamp -no_version $::env(SDF)

# mean clock arrival at the registers, in ns
set arrivals [open $::env(ARRIVALS) w]
foreach clock {sclk fclk} {
    set mean [expr {[mean_clock_arrival $clock] / 1000.0}]
    puts $arrivals [format "localparam real %s_ARRIVAL = %.4f;" [string toupper $clock] $mean]
    puts [format "scan_sdf %s mean_arrival_%s_ns %.4f" $::env(CORNER) $clock $mean]
}
close $arrivals

# worst shift-mode slack, for the record
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -digits 1 -format end -group_path_count 3
report_checks -path_delay min -digits 1 -format end -group_path_count 3
