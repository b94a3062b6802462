# Procedures shared by the stages from the clock tree on

# Fill every gap in the rows, largest cells first. Each gap takes the fill of
# its neighbours' threshold voltage.
proc fill_rows {} {
  set fillers {}
  foreach vt $::vt_tags {
    foreach size {10 6 4 2 1} {
      lappend fillers DECAPx${size}_ASAP7_75t_$vt
    }
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  global_connect
}

# Put a buffer on every port whose net meets anything but buffers and
# inverters, as sign-off wants, clock ports aside. With spare_registers 1, a
# port whose net meets registers too is left for the hold repair, which puts
# a delay cell there, since every input misses hold by itself.
proc buffer_bare_ports {spare_registers} {
  set block [ord::get_db_block]
  set bare {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {sclk fclk}} {
      continue
    }
    set kinds {}
    foreach iterm [$net getITerms] {
      set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
      if {$cell eq "" || [get_property $cell is_memory] || [get_property $cell is_macro]} {
        dict set kinds other 1
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict set kinds buffer 1
      } elseif {[get_property $cell is_sequential]} {
        dict set kinds register 1
      } else {
        dict set kinds other 1
      }
    }
    if {[dict exists $kinds other] || (!$spare_registers && [dict exists $kinds register])} {
      lappend bare [$net getName]
    }
  }
  foreach name $bare {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [string map {[ \\[ ] \\]} $name]] \
      -buffer_name port_buffer -net_name port_net
  }
  utl::info FLW 42 "[llength $bare] ports given a buffer"
}

# Stage figures: slack by clock and corner, SLVT share, cell count and area

proc open_figures {path} {
  set ::figures [open $path w]
}

proc figure {name value} {
  puts $::figures "$name $value"
  puts "figure $name $value"
}

proc timing_figures {} {
  foreach {corner delay} {ss max ff max ss min ff min} {
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    set worst [dict create sclk {} fclk {}]
    set total [dict create sclk 0.0 fclk 0.0]
    set failing [dict create sclk 0 fclk 0]
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
      dict set worst [get_name [get_property $path endpoint_clock]] [get_property $path slack]
    }
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0] {
      set clock [get_name [get_property $path endpoint_clock]]
      dict set total $clock [expr {[dict get $total $clock] + [get_property $path slack]}]
      dict incr failing $clock
    }
    foreach clock {sclk fclk} {
      set value [dict get $worst $clock]
      figure ${kind}_wns_${clock}_$corner [expr {$value eq "" ? "none" : [format %.1f $value]}]
      figure ${kind}_tns_${clock}_$corner [format %.1f [dict get $total $clock]]
      figure ${kind}_failing_${clock}_$corner [dict get $failing $clock]
    }
  }

  set issue_registers [get_cells {u_issue.credit_q* u_issue.tag_count_q*}]
  set issue_slack 1e9
  foreach direction {-from -to} {
    set paths [find_timing_paths -path_delay max -corner ss $direction $issue_registers -group_path_count 1]
    set issue_slack [expr {min($issue_slack, [get_property [lindex $paths 0] slack])}]
  }
  figure setup_slack_issue_loop_ss [format %.1f $issue_slack]

  # Paths that B0a rewires, as A0 has them: into the two flags that the pair
  # check reads, from the counters' next values, and from those flags into
  # the check. In B0 the check no longer reads them, so the figure is none.
  set flags [get_cells {u_issue.credit_some_q* u_issue.tag_some_q*}]
  set flag_d [get_pins -of_objects $flags -filter "name == D"]
  set b0a_slack {}
  foreach through [list [list -to $flag_d] [list -from $flags -through [get_nets u_issue.pair_ok]]] {
    set paths [find_timing_paths -path_delay max -corner ss {*}$through -group_path_count 1]
    if {$paths ne ""} {
      lappend b0a_slack [get_property [lindex $paths 0] slack]
    }
  }
  figure setup_slack_b0a_paths_ss [expr {[llength $b0a_slack] == 2 ? [format %.1f [tcl::mathfunc::min {*}$b0a_slack]] : "none"}]
}

# Worst slack against the libraries' slew and capacitance limits, and the
# pins over them
proc electrical_figures {} {
  set unit {slew ps capacitance fF}
  foreach kind {slew capacitance} {
    with_output_to_variable worst {report_check_types -max_$kind}
    if {[regexp -line {^\S+\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $worst -> slack]} {
      figure ${kind}_worst_slack_[dict get $unit $kind] $slack
    }
    with_output_to_variable report {report_check_types -max_$kind -violators}
    figure ${kind}_violations [regexp -all -line {\(VIOLATED\)} $report]
  }
}

proc cell_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set hold_cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt] || [string match TAPCELL* $name]} {
      continue
    }
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
    if {[string match HB* $name]} {
      incr hold_cells
    }
  }
  set core [$block getCoreArea]
  figure cells $cells
  figure delay_cells $hold_cells
  set slvt_pct [expr {100.0 * $slvt / $cells}]
  figure slvt_pct [format %.1f $slvt_pct]
  figure utilization_pct [format %.1f [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]
  return $slvt_pct
}
