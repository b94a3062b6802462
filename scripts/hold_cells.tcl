# Hold delay cells of the routed design by the endpoint class that they serve, at one corner
source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CORNER)
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $stage_in

# The flow's own mode, with scan_en free, is the one that hold was repaired
# in, so the shift paths stay timed.
# The SDC follows the parasitics, as sign-off reads them, so that the port
# delays count from the register nearest the extracted mean.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints constraints/tcs.sdc

set failed {}

# Hold cells
# The hold repair names every cell it inserts hold<N>, delay cell or buffer.
# A delay cell under another name is counted too, since the slew repair that
# follows the hold repair may size a buffer into one.
set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^hold[0-9]+$} $name] || [string match HB* $master]} {
    dict set hold_cells $name $master
  }
}
if {![dict size $hold_cells]} {
  lappend failed "no hold cell found"
}

# Endpoint classes
# SRAM inputs are pins of a macro, the pass-through stages are the flops of
# u_passthrough, and scan shift is every scan data input. Other endpoints
# take their class from the start of their worst hold path: an input port,
# or a register.
set classes {sram passthrough port_input flop_to_flop scan_shift output_port}
set needed {sram passthrough port_input flop_to_flop}
set class_title {
  sram "SRAM inputs"
  passthrough "pass-through stages"
  port_input "input-port registers"
  flop_to_flop "flop to flop"
  scan_shift "scan shift (SI)"
  output_port "output ports"
}

proc endpoint_class {path} {
  set endpoint [get_property $path endpoint]
  set start [get_property $path startpoint]
  if {[get_property $endpoint is_port]} {
    return output_port
  }
  set cell [get_cells -of_objects $endpoint]
  if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
    return sram
  }
  if {[string match u_passthrough.* [get_full_name $cell]]} {
    return passthrough
  }
  if {[get_property $endpoint lib_pin_name] eq "SI"} {
    return scan_shift
  }
  if {[get_property $start is_port]} {
    return port_input
  }
  return flop_to_flop
}

# The clock edge behind each end of a path: the early arrival at the
# launching clock pin, or at the reference pin of an input port's delay, and
# the late arrival at the capturing clock pin.
set reference {}
foreach clock {sclk fclk} {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} {
    lappend failed "the port delays of $clock have no reference pin, so the tree is not seen"
    continue
  }
  dict set reference $clock [lindex $words 3]
}

proc launch_arrival {path} {
  global reference
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    set clock [get_name [get_property $path startpoint_clock]]
    return [get_property [dict get $reference $clock] arrival_min_rise]
  }
  return [get_property $start arrival_min_rise]
}

proc capture_arrival {path} {
  global reference
  if {[get_property [get_property $path endpoint] is_port]} {
    set clock [get_name [get_property $path endpoint_clock]]
    return [get_property [dict get $reference $clock] arrival_max_rise]
  }
  return [get_property [get_property $path endpoint_clock_pin] arrival_max_rise]
}

# Worst hold path of every endpoint, tightest first
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 1e6 -sort_by_slack]
if {![llength $paths]} {
  lappend failed "no hold path found"
}

# Each cell serves the tightest endpoint whose worst path runs through it.
set owner {}
foreach class $classes {
  dict set total_endpoints $class 0
}
foreach path $paths {
  set class [endpoint_class $path]
  dict incr total_endpoints $class
  set endpoint [get_full_name [get_property $path endpoint]]
  set path_of($endpoint) $path
  set class_of($endpoint) $class
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $hold_cells $inst] && ![dict exists $owner $inst]} {
      dict set owner $inst $endpoint
    }
  }
}

# A cell off every worst path serves the tightest endpoint in its fanout.
set off_path 0
set unplaced {}
foreach inst [dict keys $hold_cells] {
  if {[dict exists $owner $inst]} {
    continue
  }
  set best ""
  foreach pin [get_fanout -from [get_pins -of_objects [get_cells $inst] -filter "direction == output"] \
      -endpoints_only -flat] {
    set endpoint [get_full_name $pin]
    if {[info exists path_of($endpoint)] && ($best eq ""
        || [get_property $path_of($endpoint) slack] < [get_property $path_of($best) slack])} {
      set best $endpoint
    }
  }
  if {$best eq ""} {
    lappend unplaced $inst
    continue
  }
  dict set owner $inst $best
  incr off_path
}
if {[llength $unplaced]} {
  lappend failed "[llength $unplaced] hold cells reach no timed endpoint, such as [lindex $unplaced 0]"
}

# Per class: cells by master, endpoints served, arrivals and slack
proc stats {values} {
  if {![llength $values]} {
    return {- - -}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [format %.1f $mean] [format %.1f [tcl::mathfunc::min {*}$values]] \
    [format %.1f [tcl::mathfunc::max {*}$values]]]
}

set figures [open $stage_out w]
proc figure {name value} {
  global figures
  puts $figures "$name $value"
}

set cells_by_class {}
set endpoints_by_class {}
dict for {inst endpoint} $owner {
  set class $class_of($endpoint)
  dict incr cells_by_class $class
  dict incr masters_by_class "$class [dict get $hold_cells $inst]"
  dict set endpoints_by_class $class $endpoint 1
}
set total 0
set rows {}
foreach class $classes {
  set cells [expr {[dict exists $cells_by_class $class] ? [dict get $cells_by_class $class] : 0}]
  incr total $cells
  set masters {}
  foreach key [lsort [expr {[info exists masters_by_class] ? [dict keys $masters_by_class] : {}}]] {
    lassign $key key_class master
    if {$key_class eq $class} {
      lappend masters "$master [dict get $masters_by_class $key]"
    }
  }
  set endpoints [expr {[dict exists $endpoints_by_class $class] ? [dict keys [dict get $endpoints_by_class $class]] : {}}]
  set launch [stats [lmap endpoint $endpoints {launch_arrival $path_of($endpoint)}]]
  set capture [stats [lmap endpoint $endpoints {capture_arrival $path_of($endpoint)}]]
  set slack [stats [lmap endpoint $endpoints {get_property $path_of($endpoint) slack}]]
  figure ${class}_cells $cells
  figure ${class}_endpoints_served [llength $endpoints]
  figure ${class}_endpoints [dict get $total_endpoints $class]
  foreach {side values} [list launch $launch capture $capture] {
    lassign $values mean low high
    figure ${class}_${side}_mean_ps $mean
    figure ${class}_${side}_min_ps $low
    figure ${class}_${side}_max_ps $high
  }
  lappend rows [list [dict get $class_title $class] $cells [llength $endpoints] \
    [dict get $total_endpoints $class] {*}$launch {*}$capture [lindex $slack 1] [join $masters ", "]]
  if {$class in $needed && ![dict get $total_endpoints $class]} {
    lappend failed "no endpoint falls in the class $class"
  }
}
figure hold_cells [dict size $hold_cells]
figure cells_off_worst_path $off_path
foreach clock {sclk fclk} {
  figure ${clock}_mean_arrival_ps [format %.1f [mean_clock_arrival $clock]]
}
close $figures

# The block is placed 48 times on the chip, so its hold cells are held to a
# budget. HOLD_CELL_LIMIT replaces it only for the script's own test.
set hold_cell_limit [expr {[info exists ::env(HOLD_CELL_LIMIT)] ? $::env(HOLD_CELL_LIMIT) : 4500}]
if {[dict size $hold_cells] > $hold_cell_limit} {
  lappend failed "[dict size $hold_cells] hold cells, over the budget of $hold_cell_limit"
}

if {$total + [llength $unplaced] != [dict size $hold_cells]} {
  lappend failed "$total of [dict size $hold_cells] hold cells were counted in a class"
}

# Table for the log
puts [format "\nHold cells at %s by endpoint class (%d cells, %d of them off every worst path)\n" \
  $corner [dict size $hold_cells] $off_path]
puts [format "%-22s %6s %7s %8s   %-22s %-22s %6s  %s" class cells served endpoints \
  "launch mean/min/max" "capture mean/min/max" "slack" masters]
foreach row $rows {
  lassign $row title cells served_count endpoints l0 l1 l2 c0 c1 c2 slack masters
  puts [format "%-22s %6d %7d %8d   %-22s %-22s %6s  %s" $title $cells $served_count $endpoints \
    "$l0 / $l1 / $l2" "$c0 / $c1 / $c2" $slack $masters]
}
foreach clock {sclk fclk} {
  puts [format "mean arrival of the %s registers: %.1f ps" $clock [mean_clock_arrival $clock]]
}

foreach failure $failed {
  puts "FAIL $failure"
}
if {[llength $failed]} {
  exit 1
}
