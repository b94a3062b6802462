# Procedures shared by the B0 change stages

# Spare gates that one change may take
set eco_gate_limit 30

# Spare gates that can serve each function, with the pins that take each of
# its inputs. Pins left out stay on the tie net, low: an AOI22 with one pair
# low is a NAND2, and an AO22 with one pair low an AND2. An AOI22 with each
# pair on one input is a NOR2 that drives harder than the spare NOR2, and an
# AO22 so wired is an OR2.
set eco_functions {
  nand2 {NAND2xp5 {A B} AOI22xp5 {A1 A2}}
  nor2  {AOI22xp5 {{A1 A2} {B1 B2}} NOR2xp33 {A B}}
  inv   {INVx1 {A}}
  and2  {AO22x1 {A1 A2}}
  or2   {AO22x1 {{A1 A2} {B1 B2}}}
  ao22  {AO22x1 {A1 A2 B1 B2}}
  aoi22 {AOI22xp5 {A1 A2 B1 B2}}
  flop  {SDFHx1 {D}}
}

proc begin_change {name} {
  set ::eco_name $name
  set ::eco_block [ord::get_db_block]
  set ::eco_dbu [$::eco_block getDbUnitsPerMicron]
  set ::eco_taken {}
  set ::eco_touched [dict create]
  set ::eco_tie_nets [dict create]

  # The global router notes every net whose pins change from here on.
  global_route -start_incremental
}

proc touch {net} {
  dict set ::eco_touched [$net getName] $net
}

proc net_named {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 60 "no net $name"
  }
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::eco_block $name]
  if {$net eq "NULL"} {
    utl::error FLW 61 "net $name exists already"
  }
  touch $net
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc tied_low {net} {
  set driver [driver_of $net]
  return [expr {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}

# Value of a net for given values of registers (by instance name, their
# stored value), ports and nets, from the Liberty functions of the cells
# between.
# With settle set, other flops pass D on, as after many cycles of the same
# inputs. Empty when the net depends on anything else.
proc pin_function {master pin} {
  set cell [lindex [get_lib_cells */$master] 0]
  if {$cell eq ""} {
    return ""
  }
  return [get_property [lindex [get_lib_pins -of_objects $cell -filter "name == $pin"] 0] function]
}

proc logic_value {net values settle {depth 40}} {
  set key "$values $settle [$net getName]"
  if {[info exists ::logic_values($key)]} {
    return $::logic_values($key)
  }
  if {[dict exists $values [$net getName]]} {
    return [dict get $values [$net getName]]
  }
  set value ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set name [$bterm getName]
      set value [expr {[dict exists $values $name] ? [dict get $values $name] : ""}]
      set ::logic_values($key) $value
      return $value
    }
  }
  set driver [driver_of $net]
  if {$driver ne "" && $depth > 0} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[$master isSequential]} {
      set stored ""
      if {[dict exists $values [$inst getName]]} {
        set stored [dict get $values [$inst getName]]
      } elseif {$settle} {
        set stored [logic_value [[$inst findITerm D] getNet] $values $settle [expr {$depth - 1}]]
      }
      if {$stored ne ""} {
        set value [expr {$pin eq "QN" ? !$stored : $stored}]
      }
    } else {
      set expression ""
      foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]} [pin_function [$master getName] $pin]] {
        if {[regexp {^[A-Za-z_]} $token]} {
          set input [$inst findITerm $token]
          if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            set expression ""
            break
          }
          set bit [logic_value [$input getNet] $values $settle [expr {$depth - 1}]]
          if {$bit eq ""} {
            set expression ""
            break
          }
          append expression $bit
        } else {
          append expression [string map {* && + ||} $token]
        }
      }
      if {$expression ne ""} {
        set value [expr "($expression) ? 1 : 0"]
      }
    }
  }
  set ::logic_values($key) $value
  return $value
}

# Free spares of one master: placed by the spare stage, output unconnected,
# not taken yet. The spare flops drive their chain, so a free one is known
# by its D pin still on the cluster's tie net.
proc free_spares {master} {
  set found {}
  foreach inst [$::eco_block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "${master}_ASAP7_75t_R"} {
      continue
    }
    if {[lsearch -exact $::eco_taken $inst] >= 0} {
      continue
    }
    if {$master eq "SDFHx1"} {
      set free [tied_low [[$inst findITerm D] getNet]]
    } else {
      set free 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set free 0
        }
      }
    }
    if {$free} {
      lappend found $inst
    }
  }
  return $found
}

# Nearest free spare that can serve a function, as the instance and its
# input pins
proc nearest_spare {function point} {
  lassign $point x y
  set best ""
  set best_distance 1e18
  foreach {master pins} [dict get $::eco_functions $function] {
    foreach inst [free_spares $master] {
      lassign [center $inst] cx cy
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$distance < $best_distance} {
        set best [list $inst $pins]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 62 "no free spare for $function is left"
  }
  return $best
}

proc centroid {points} {
  if {$points eq {}} {
    utl::error FLW 63 "a spare gate has no placed pin to go near"
  }
  set sx 0
  set sy 0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $points]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Where a gate should go: the centre of the drivers of its inputs and the
# loads of its output, as far as they are placed yet
proc gate_target {inputs output} {
  set points {}
  foreach net $inputs {
    set driver [driver_of $net]
    if {$driver ne ""} {
      lappend points [center [$driver getInst]]
    }
  }
  if {$output ne ""} {
    foreach iterm [loads_of $output] {
      lappend points [center [$iterm getInst]]
    }
  }
  return [centroid $points]
}

# Rewire one spare pin from its tie net, or from nothing, to a net. The
# spare stage set the gates and tie nets dont_touch, which is lifted for the
# edit alone.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[tied_low $old]} {
      dict set ::eco_tie_nets [$old getName] 1
    }
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  touch $net
}

# Take a spare for one function, at a point or else beside the pins it
# joins, and wire its inputs and output
proc place_gate {role function inputs output {point {}}} {
  if {$point eq {}} {
    set point [gate_target $inputs $output]
  }
  lassign [nearest_spare $function $point] inst pins
  lappend ::eco_taken $inst
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach net $inputs group [lrange $pins 0 [llength $inputs]-1] {
    foreach pin $group {
      rewire $inst $pin $net
    }
  }
  set output_pin [expr {$function eq "flop" ? "QN" : "Y"}]
  if {$output ne ""} {
    rewire $inst $output_pin $output
  }
  $inst setDoNotTouch $held

  lassign [center $inst] x y
  utl::info FLW 64 [format "%s: %s %s at %.2f %.2f drives %s" $role [[$inst getMaster] getName] \
    [$inst getName] [expr {double($x) / $::eco_dbu}] [expr {double($y) / $::eco_dbu}] \
    [[[$inst findITerm $output_pin] getNet] getName]]
  return $inst
}

# Move every load of one net to another
proc move_loads {from to} {
  set loads [loads_of $from]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $to
  }
  touch $from
  touch $to
  return [llength $loads]
}

# Input pins that a tie cell drove in A0's synthesized netlist. Layout gives
# a tie cell of its own to every load after the first, so in the routed
# database some of these pins hang on copies of the tie.
proc synthesized_tie_loads {tie} {
  set name [string map {\\\[ \[ \\\] \]} [$tie getName]]
  if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    set name "\\$name"
  }
  set netlist [open $::env(SYNTH_NETLIST)]
  set header ""
  set tie_net ""
  set pins {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(\S+)\s+(\S+)\s*\($} $line -> cell instance]} {
      set header $instance
    } elseif {[regexp {^\s*\.(\w+)\((\S+)\s*\)} $line -> pin net]} {
      if {$header eq $name} {
        set tie_net $net
      }
      lappend pins [list $header $pin $net]
    }
  }
  close $netlist
  if {$tie_net eq ""} {
    utl::error FLW 67 "[$tie getName] is not in $::env(SYNTH_NETLIST)"
  }
  set loads {}
  foreach entry $pins {
    lassign $entry instance pin net
    if {$net ne $tie_net || $instance eq $name} {
      continue
    }
    if {[string index $instance 0] eq "\\"} {
      set instance [string map {\[ \\\[ \] \\\]} [string range $instance 1 end]]
    }
    set inst [$::eco_block findInst $instance]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      utl::error FLW 68 "$instance/$pin, a load of [$tie getName] in synthesis, is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 69 "$instance/$pin no longer hangs on a tie cell"
    }
    lappend loads $iterm
  }
  return $loads
}

# Move pins to a net
proc move_pins {iterms to} {
  foreach iterm $iterms {
    set from [$iterm getNet]
    touch $from
    $iterm disconnect
    $iterm connect $to
  }
  touch $to
  return [llength $iterms]
}

# Wire signature of every net: length, opcode count and box
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [$::eco_block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set signatures [$net getName] none
    } else {
      set box [$wire getBBox]
      dict set signatures [$net getName] \
        [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $signatures
}

# Route the touched nets: their old wires go, the global router updates
# their guides, and the detailed router routes them around the wires that
# stay. It may still move a neighbour's wire to make way, so every other net
# whose wiring changed is counted.
proc route_change {} {
  set gates [llength $::eco_taken]
  utl::info FLW 65 "$::eco_name takes $gates spare gates"
  if {$gates > $::eco_gate_limit} {
    utl::error FLW 66 "$::eco_name takes $gates spare gates, over $::eco_gate_limit"
  }

  dict for {name net} $::eco_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  set before [wire_signatures]
  set violations [file rootname $::stage_out]_drc.rpt
  detailed_route -output_drc $violations -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set after [wire_signatures]

  set ::eco_rerouted {}
  dict for {name signature} $after {
    if {[dict exists $::eco_touched $name]} {
      continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
      lappend ::eco_rerouted $name
    }
  }
  set ::eco_markers 0
  if {[file exists $violations]} {
    set report [open $violations]
    set ::eco_markers [regexp -all -line {^violation type} [read $report]]
    close $report
  }
}

# Figures of the change, and the timing after it on extracted wires
proc end_change {} {
  open_figures [file rootname $::stage_out].figures
  figure spare_gates [llength $::eco_taken]
  figure nets_touched [dict size $::eco_touched]
  figure spare_tie_nets_touched [dict size $::eco_tie_nets]
  figure other_nets_rerouted [llength $::eco_rerouted]
  figure router_violations $::eco_markers
  foreach name [lrange $::eco_rerouted 0 19] {
    puts "rerouted beside the change: $name"
  }

  set spef [file rootname $::stage_out].spef
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  timing_figures
  electrical_figures
  close $::figures
}
