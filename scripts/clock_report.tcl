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
