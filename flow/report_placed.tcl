# Placed timing, congestion and utilization
source [file join [file dirname [info script]] settings.tcl]

read_corners
read_db $stage_in
set ::env(SIGNOFF_MODE) func
read_constraints $::env(SDC)
source $rc_tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set figures [open $stage_out w]
proc figure {name value} {
  global figures
  puts $figures "$name $value"
  puts "figure $name $value"
}

# worst and total slack by clock
foreach {corner delay} {ss max ff max ss min ff min} {
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  array set worst {sclk {} fclk {}}
  array set total {sclk 0 fclk 0}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set worst([get_name [get_property $path endpoint_clock]]) [get_property $path slack]
  }
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    set clock [get_name [get_property $path endpoint_clock]]
    set total($clock) [expr {$total($clock) + [get_property $path slack]}]
  }
  foreach clock {sclk fclk} {
    figure ${kind}_wns_${clock}_$corner [format %.1f $worst($clock)]
    figure ${kind}_tns_${clock}_$corner [format %.1f $total($clock)]
  }
}

# issue loop: from and to the credit and free-return-slot counts
set issue_registers [get_cells {u_issue.credit_q* u_issue.tag_count_q*}]
set issue_slack 1e9
foreach direction {-from -to} {
  set paths [find_timing_paths -path_delay max -corner ss $direction $issue_registers -group_path_count 1]
  set issue_slack [expr {min($issue_slack, [get_property [lindex $paths 0] slack])}]
}
figure setup_slack_issue_loop_ss [format %.1f $issue_slack]
report_checks -path_delay max -corner ss -from $issue_registers -fields {fanout cap slew} -digits 1
report_checks -path_delay max -corner ss -to $issue_registers -fields {fanout cap slew} -digits 1

# worst paths
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner ff -group_path_count 5 -endpoint_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# utilization of the core by cells, taps and macros, and the SLVT share
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt] && ![string match TAPCELL* $name]} {
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
}
figure slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
set area 0
foreach inst [$block getInsts] {
  set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set core [$block getCoreArea]
figure utilization_pct [format %.1f [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]
report_design_area

# congestion from a global route that is not kept; the router writes its
# report only where something overflows
set congestion [file rootname $stage_out]_congestion.rpt
file delete -force $congestion
global_route -verbose -allow_congestion -congestion_report_file $congestion
set overflow 0
if {[file exists $congestion]} {
  set report [open $congestion]
  set overflow [regexp -all -line {^violation type} [read $report]]
  close $report
}
figure overflow_gcells $overflow
close $figures
