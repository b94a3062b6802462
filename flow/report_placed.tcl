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
set timing_report [file join [file dirname $stage_out] 3_place_timing.rpt]
set timing [open $timing_report w]

# Worst and total slack by clock
puts $timing "Placed timing in func mode, wires estimated from placement, slack in ps\n"
puts $timing [format "%-6s %-6s %10s %10s %10s %10s" clock corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner {ss ff} {
  foreach delay {max min} {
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
      set slack($clock,$corner,$kind) [list [format %.1f $worst($clock)] [format %.1f $total($clock)]]
      figure ${kind}_wns_${clock}_$corner [format %.1f $worst($clock)]
      figure ${kind}_tns_${clock}_$corner [format %.1f $total($clock)]
    }
  }
}
foreach clock {sclk fclk} {
  foreach corner {ss ff} {
    puts $timing [format "%-6s %-6s %10s %10s %10s %10s" $clock $corner \
      {*}$slack($clock,$corner,setup) {*}$slack($clock,$corner,hold)]
  }
}

# Issue loop
# The loop runs from the pick through the credit and return-slot checks back
# into the counts and the pick. It must keep 130 ps at SS for the B0 change.
set issue_parts {
  credit_count u_issue.credit_q*
  tag_count u_issue.tag_count_q*
  pick {u_issue.u_arbiter.after_last_q* u_issue.allowed_q* u_issue.pair_open_q* u_issue.held_pair_q*}
}
puts $timing "\nIssue loop, setup slack at ss, worst path from or to each group of registers\n"
set issue_slack 1e9
set issue_paths {}
foreach {part pattern} $issue_parts {
  set registers [get_cells $pattern]
  set part_slack 1e9
  foreach direction {-from -to} {
    set path [lindex [find_timing_paths -path_delay max -corner ss $direction $registers -group_path_count 1] 0]
    if {[get_property $path slack] < $part_slack} {
      set part_slack [get_property $path slack]
      set part_path [list $direction $registers]
    }
  }
  set issue_slack [expr {min($issue_slack, $part_slack)}]
  lappend issue_paths $part $part_path
  figure setup_slack_issue_${part}_ss [format %.1f $part_slack]
  puts $timing [format "%-14s %8.1f  %s (%d registers)" $part $part_slack $pattern [llength $registers]]
}
figure setup_slack_issue_loop_ss [format %.1f $issue_slack]
puts $timing [format "%-14s %8.1f  kept 130" loop $issue_slack]
close $timing

foreach {part selection} $issue_paths {
  report_checks -path_delay max -corner ss {*}$selection -fields {fanout cap slew} -digits 1 >> $timing_report
}

# Worst paths at both corners
foreach corner {ss ff} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $timing_report
  report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 >> $timing_report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

# Utilization of the core by cells, taps and macros, and the SLVT share
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt] && ![string match TAPCELL* $name]} {
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
}
figure slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
set core [$block getCoreArea]
figure utilization_pct [format %.1f [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]
report_design_area

# Congestion
# A global route that is not kept. Overflow counts the gcells where a layer
# takes more wires than it has tracks. The hotspot is the fullest 5 um square
# for each direction, from the usage and capacity that the route leaves on
# the gcell grid.
global_route -verbose -allow_congestion
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set columns [llength $xs]
set rows [llength $ys]
set window [expr {max(1, round(5.0 * $dbu / ([lindex $xs 1] - [lindex $xs 0])))}]
set routing_levels {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend routing_levels $layer
  }
}
array set overflowing {}
foreach direction {HORIZONTAL VERTICAL} {
  set layers [lmap layer $routing_levels {
    if {[$layer getDirection] ne $direction} continue
    set layer
  }]

  # running sums over the grid, so that any window's total is four lookups
  for {set j 0} {$j <= $rows} {incr j} {
    set used(0,$j) 0
    set tracks(0,$j) 0
  }
  for {set i 1} {$i <= $columns} {incr i} {
    set used($i,0) 0
    set tracks($i,0) 0
    for {set j 1} {$j <= $rows} {incr j} {
      set use 0
      set capacity 0
      set over 0
      foreach layer $layers {
        set u [$grid getUsage $layer [expr {$i - 1}] [expr {$j - 1}]]
        set c [$grid getCapacity $layer [expr {$i - 1}] [expr {$j - 1}]]
        set use [expr {$use + $u}]
        set capacity [expr {$capacity + $c}]
        set over [expr {$over || $u > $c}]
      }
      if {$over} {
        set overflowing($i,$j) 1
      }
      set used($i,$j) [expr {$use + $used([expr {$i - 1}],$j) + $used($i,[expr {$j - 1}]) \
        - $used([expr {$i - 1}],[expr {$j - 1}])}]
      set tracks($i,$j) [expr {$capacity + $tracks([expr {$i - 1}],$j) + $tracks($i,[expr {$j - 1}]) \
        - $tracks([expr {$i - 1}],[expr {$j - 1}])}]
    }
  }

  set fullest 0
  set where {0 0}
  for {set i $window} {$i <= $columns} {incr i} {
    for {set j $window} {$j <= $rows} {incr j} {
      set a [expr {$i - $window}]
      set b [expr {$j - $window}]
      set capacity [expr {$tracks($i,$j) - $tracks($a,$j) - $tracks($i,$b) + $tracks($a,$b)}]
      if {$capacity > 0} {
        set share [expr {double($used($i,$j) - $used($a,$j) - $used($i,$b) + $used($a,$b)) / $capacity}]
        if {$share > $fullest} {
          set fullest $share
          set where [list [lindex $xs $a] [lindex $ys $b]]
        }
      }
    }
  }
  set tag [string tolower [string index $direction 0]]
  figure hotspot_${tag}_pct [format %.1f [expr {100.0 * $fullest}]]
  figure hotspot_${tag}_at_um [join [lmap v $where {format %.1f [expr {double($v) / $dbu}]}] ,]
  array unset used
  array unset tracks
}
figure overflow_gcells [array size overflowing]
close $figures
