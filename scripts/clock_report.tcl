# Clock insertion, skew, port-register spread and clock-pin slew at one corner
source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CORNER)
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $stage_in
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/tcs.sdc
source $rc_tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Limits
# A port register may lie 5% of the period or 30 ps from the mean arrival,
# whichever is wider, and a register clock pin may see 60 ps of slew at the
# typical corner.
set port_share 0.05
set port_least 30.0
set slew_limit 60.0

set figures [open $stage_out w]
proc figure {name value} {
  global figures
  puts $figures "$name $value"
  puts "figure $name $value"
}

# Port registers: the first registers behind each input and the last ahead
# of each output, clock ports aside
set port_registers {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in {sclk fclk}} {
    continue
  }
  foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
    dict set port_registers [get_full_name $cell] 1
  }
}
foreach port [get_ports -filter "direction == output"] {
  foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
    dict set port_registers [get_full_name $cell] 1
  }
}

# Latency of each register: midway between its early and late rising
# arrival, as sign-off takes it. SRAMs and clock gates are no sinks.
set failed {}
set block [ord::get_db_block]
foreach clock {sclk fclk} {
  set root_pins [llength [[[$block findBTerm $clock] getNet] getITerms]]
  if {$root_pins > 64} {
    lappend failed "$clock drives $root_pins pins from its port, with no tree between"
  }
  set period [get_property [get_clocks $clock] period]
  set latency {}
  set slews {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set latency [get_full_name $cell] [expr {($early + $late) / 2.0}]
    lappend slews [get_property $pin slew_max]
  }
  set register_latency($clock) $latency
  set values [dict values $latency]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set means($clock) $mean
  set lowest [tcl::mathfunc::min {*}$values]
  set highest [tcl::mathfunc::max {*}$values]
  figure ${clock}_registers [llength $values]
  figure ${clock}_insertion_mean_ps [format %.1f $mean]
  figure ${clock}_insertion_min_ps [format %.1f $lowest]
  figure ${clock}_insertion_max_ps [format %.1f $highest]
  figure ${clock}_skew_ps [format %.1f [expr {$highest - $lowest}]]

  set window [expr {max($port_share * $period, $port_least)}]
  set worst 0.0
  set worst_register ""
  set over 0
  set count 0
  set port_sum 0.0
  dict for {register time} $latency {
    if {![dict exists $port_registers $register]} {
      continue
    }
    incr count
    set port_sum [expr {$port_sum + $time}]
    set offset [expr {abs($time - $mean)}]
    if {$offset > $window} {
      incr over
    }
    if {$offset > $worst} {
      set worst $offset
      set worst_register $register
    }
  }
  figure ${clock}_port_registers $count
  if {$count} {
    figure ${clock}_port_insertion_mean_ps [format %.1f [expr {$port_sum / $count}]]
  }
  figure ${clock}_port_offset_max_ps [format %.1f $worst]
  figure ${clock}_port_window_ps [format %.1f $window]
  if {$over} {
    lappend failed "$clock: $over port registers lie over $window ps from the mean, worst $worst_register at [format %.1f $worst] ps"
  }

  set slew [tcl::mathfunc::max {*}$slews]
  figure ${clock}_pin_slew_max_ps [format %.1f $slew]
  if {$corner eq "TT" && $slew > $slew_limit} {
    set over [llength [lmap s $slews {expr {$s > $slew_limit ? 1 : [continue]}}]]
    lappend failed "$clock: $over clock pins see over $slew_limit ps of slew, at most [format %.1f $slew] ps"
  }
}

# SRAM clock pins against the mean of the sclk registers
foreach pin [get_pins -filter "direction == input" */clk] {
  set cell [get_cells -of_objects $pin]
  if {![string match fakeram* [get_property $cell ref_name]]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set offset [expr {($early + $late) / 2.0 - $means(sclk)}]
  figure sram_offset_ps_[get_full_name $cell] [format %.1f $offset]
}

# Insertion by branch kind
# Each sink is followed up its clock net through buffers and clock gates to
# the port. A register reached through buffers alone is on the free tree, one
# behind a register clock gate is on a gated branch, and the SRAM clock pins,
# each behind its own gate, form a kind of their own. fclk has no gates.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  set gate ""
  while {1} {
    if {$net eq "NULL"} {
      return [list open ""]
    }
    if {[llength [$net getBTerms]]} {
      return [list [expr {$gate eq "" ? "free" : "gated"}] $gate]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "undriven net [$net getName]" ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list "driver $master ([$inst getName])" ""]
    }
  }
}

# A register cut off from both clocks drops out of the figures above
# without a trace, so it is counted here.
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {![string match fakeram* [get_property $cell ref_name]]
      && ![dict exists $register_latency(sclk) $name] && ![dict exists $register_latency(fclk) $name]} {
    lappend unclocked $name
  }
}
if {[llength $unclocked]} {
  lappend failed "[llength $unclocked] registers are clocked by neither sclk nor fclk, such as [lindex $unclocked 0]"
}

set tree_kinds {sclk {free gated sram} fclk {free}}
set tree_title {free "free tree" gated "gated branches" sram "SRAM clock pins"}
set tree_rows {}
foreach clock {sclk fclk} {
  set kind_latency {}
  set gates {}
  dict for {register time} $register_latency($clock) {
    set inst [$block findInst $register]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      lappend failed "$clock: $register has no CLK pin to follow"
      continue
    }
    lassign [clock_branch $iterm] kind gate
    dict lappend kind_latency $kind $time
    if {$gate ne ""} {
      dict incr gates $gate
    }
  }
  if {$clock eq "sclk"} {
    foreach pin [get_pins -filter "direction == input" */clk] {
      set cell [get_cells -of_objects $pin]
      if {![string match fakeram* [get_property $cell ref_name]]} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      lassign [clock_branch [[$block findInst [get_full_name $cell]] findITerm clk]] kind gate
      if {$kind ne "gated"} {
        lappend failed "sclk: the clock pin of [get_full_name $cell] is not behind a clock gate ($kind)"
        continue
      }
      dict lappend kind_latency sram [expr {($early + $late) / 2.0}]
    }
  }

  # A sink that no kind takes, or a kind without sinks, stops the report,
  # because its figures would be missing or zero.
  foreach kind [dict keys $kind_latency] {
    if {$kind ni [dict get $tree_kinds $clock]} {
      lappend failed "$clock: [llength [dict get $kind_latency $kind]] sinks on no known branch kind: $kind"
    }
  }
  foreach kind [dict get $tree_kinds $clock] {
    if {![dict exists $kind_latency $kind]} {
      lappend failed "$clock: no sink on the [dict get $tree_title $kind]"
      continue
    }
    set values [dict get $kind_latency $kind]
    set bad [lsearch -all -inline -not -regexp $values {^-?[0-9.]+(e[-+]?[0-9]+)?$}]
    if {[llength $bad] || [tcl::mathfunc::max {*}[lmap v $values {expr {abs($v)}}]] > 1e5} {
      lappend failed "$clock: the [dict get $tree_title $kind] has sinks without a clock arrival"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set lowest [tcl::mathfunc::min {*}$values]
    set highest [tcl::mathfunc::max {*}$values]
    set prefix ${clock}_tree_${kind}
    figure ${prefix}_sinks [llength $values]
    figure ${prefix}_insertion_min_ps [format %.1f $lowest]
    figure ${prefix}_insertion_mean_ps [format %.1f $mean]
    figure ${prefix}_insertion_max_ps [format %.1f $highest]
    figure ${prefix}_skew_ps [format %.1f [expr {$highest - $lowest}]]
    lappend tree_rows [list $clock [dict get $tree_title $kind] [llength $values] $lowest $mean $highest]
  }
  if {$clock eq "sclk"} {
    if {![dict size $gates]} {
      lappend failed "sclk: no register behind a clock gate"
    }
    figure sclk_tree_gated_gates [dict size $gates]
  }
}

puts [format "\nClock insertion by branch kind at %s (ps)\n" $corner]
puts [format "%-6s %-16s %6s %8s %8s %8s %8s" clock branch sinks min mean max skew]
foreach row $tree_rows {
  lassign $row clock title sinks lowest mean highest
  puts [format "%-6s %-16s %6d %8.1f %8.1f %8.1f %8.1f" $clock $title $sinks $lowest $mean $highest \
    [expr {$highest - $lowest}]]
}

# Each SRAM's clock gate: setup and hold slack of its enable at this corner
set gate_worst ""
foreach pin [get_pins -filter "direction == input" */clk] {
  set cell [get_cells -of_objects $pin]
  if {![string match fakeram* [get_property $cell ref_name]]} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set gate [get_cells -of_objects $driver]
  if {![string match ICG* [get_property $gate ref_name]]} {
    continue
  }
  set enable [get_pins [get_full_name $gate]/ENA]
  set setup [find_timing_paths -to $enable -path_delay max]
  set hold [find_timing_paths -to $enable -path_delay min]
  set name [get_full_name $cell]
  figure sram_gate_setup_ps_$name [format %.1f [get_property $setup slack]]
  figure sram_gate_hold_ps_$name [format %.1f [get_property $hold slack]]
  if {$gate_worst eq "" || [get_property $setup slack] < [get_property $gate_worst slack]} {
    set gate_worst $setup
  }
}
if {$gate_worst ne ""} {
  figure sram_gate_setup_worst_ps [format %.1f [get_property $gate_worst slack]]
  puts "worst setup path into an SRAM gate's enable at $corner:"
  report_checks -path_delay max -to [get_property $gate_worst endpoint] -format full_clock_expanded -digits 1
}
close $figures

foreach failure $failed {
  puts "FAIL $failure"
}
if {[llength $failed]} {
  exit 1
}
