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
  buf   {BUFx4f {A}}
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
  set ::eco_lost [dict create]
  set ::eco_tie_nets [dict create]

  # The global router notes every net whose pins change from here on.
  global_route -start_incremental
}

proc touch {net} {
  dict set ::eco_touched [$net getName] $net
}

proc lose {net iterm} {
  touch $net
  dict lappend ::eco_lost [$net getName] $iterm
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
    lose $old $iterm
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
    lose $from $iterm
    $iterm disconnect
    $iterm connect $to
  }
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
    lose $from $iterm
    $iterm disconnect
    $iterm connect $to
  }
  touch $to
  return [llength $iterms]
}

# Pieces of a net's wire: each segment, via and patch as
# {kind layer type ...}. The router writes each piece as a path of its own;
# a junction, a block via, a rule or an extended point is refused rather
# than dropped.
proc wire_pieces {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set pieces {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set type [$decoder getWireType]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      if {$last ne {} && $last ne $point} {
        lappend pieces [list segment $layer $type $last $point]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lappend pieces [list via $layer $type $last [$via getName]]
      set layer [expr {[[$via getBottomLayer] getName] eq $layer ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend pieces [list patch $layer $type $last [$decoder getRect]]
    } elseif {$op != $odb::dbWireDecoder_ITERM && $op != $odb::dbWireDecoder_BTERM} {
      utl::error FLW 94 "the wire of [$net getName] holds a part (opcode $op) that the change cannot keep"
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $pieces
}

# Write pieces as a net's whole wire
proc write_pieces {net pieces} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {$pieces eq {}} {
    return
  }
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach piece $pieces {
    lassign $piece kind layer type point detail
    $encoder newPath [$tech findLayer $layer] $type
    $encoder addPoint {*}$point
    if {$kind eq "segment"} {
      $encoder addPoint {*}$detail
    } elseif {$kind eq "via"} {
      $encoder addTechVia [$tech findVia $detail]
    } else {
      $encoder addRect {*}$detail
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

# Metal of one piece as {layer xmin ymin xmax ymax}
proc piece_boxes {piece} {
  lassign $piece kind layer type point detail
  lassign $point x y
  if {$kind eq "segment"} {
    lassign $detail x2 y2
    set half [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 2}]
    return [list [list $layer [expr {min($x, $x2) - $half}] [expr {min($y, $y2) - $half}] \
      [expr {max($x, $x2) + $half}] [expr {max($y, $y2) + $half}]]]
  }
  if {$kind eq "patch"} {
    lassign $detail x1 y1 x2 y2
    return [list [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]]
  }
  set boxes {}
  foreach box [[[ord::get_db_tech] findVia $detail] getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# Pin shapes of an instance pin as {layer xmin ymin xmax ymax}
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set frame [$inst getBBox]
  set x0 [$frame xMin]
  set y0 [$frame yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      switch $orient {
        R0 { set shape [list $x1 $y1 $x2 $y2] }
        MX { set shape [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
        R180 { set shape [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
        MY { set shape [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
        default { utl::error FLW 95 "[$inst getName] stands in $orient, which the change does not read" }
      }
      lassign $shape x1 y1 x2 y2
      lappend boxes [list [$layer getName] [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
    }
  }
  return $boxes
}

# Layer on which two sets of boxes touch, or an empty string. With overlap
# set, boxes that only abut do not count.
proc boxes_meet {these those {overlap 0}} {
  foreach a $these {
    lassign $a layer ax1 ay1 ax2 ay2
    foreach b $those {
      lassign $b other bx1 by1 bx2 by2
      if {$layer ne $other} {
        continue
      }
      if {$overlap ? ($ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2)
          : ($ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2)} {
        return $layer
      }
    }
  }
  return ""
}

# Whether a piece leads nowhere once some of its neighbours are gone: a
# segment with an end that meets nothing, a via with one side that meets
# nothing, or a patch on nothing
proc dead_piece {piece boxes others pins} {
  set around [concat {*}$others $pins]
  lassign $piece kind layer type from to
  if {$kind eq "segment"} {
    foreach point [list $from $to] {
      lassign $point x y
      if {[boxes_meet [list [list $layer $x $y $x $y]] $around] eq ""} {
        return 1
      }
    }
    return 0
  }
  if {$kind eq "via"} {
    set via [[ord::get_db_tech] findVia $to]
    foreach side [list [$via getBottomLayer] [$via getTopLayer]] {
      set metal [lsearch -all -inline -index 0 $boxes [$side getName]]
      if {[boxes_meet $metal $around] eq ""} {
        return 1
      }
    }
    return 0
  }
  return [expr {[boxes_meet $boxes $around] eq ""}]
}

# Cut the branches to the pins that a net lost. The pieces on a lost pin go,
# then every piece that reaches no pin of the net and leads nowhere, so the
# cut stops at the branch's junction.
proc cut_branches {net lost} {
  set pieces [wire_pieces $net]
  set count [llength $pieces]
  set boxes [lmap piece $pieces {piece_boxes $piece}]
  set kept_pins {}
  foreach iterm [$net getITerms] {
    lappend kept_pins {*}[pin_boxes $iterm]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend kept_pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    set neighbours($i) {}
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[boxes_meet [lindex $boxes $i] [lindex $boxes $j]] ne ""} {
        lappend neighbours($i) $j
        lappend neighbours($j) $i
      }
    }
  }

  set seeds [dict create]
  foreach iterm $lost {
    set shapes [pin_boxes $iterm]
    for {set i 0} {$i < $count} {incr i} {
      if {[boxes_meet [lindex $boxes $i] $shapes 1] ne "" && [boxes_meet [lindex $boxes $i] $kept_pins 1] eq ""} {
        dict set seeds $i 1
      }
    }
  }

  # A net left with one pin keeps that pin's via and the M2 metal next to it,
  # and the caller holds the stub, so the via stays where A0 has it. A via up
  # from that metal goes, since its landing above would be under the M3
  # minimum area. Where the M2 metal runs on to a lost pin, or there is none,
  # the whole wire goes, since a lone via is under the M2 minimum area.
  set pinned [dict create]
  set alone [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2}]
  set stub_metal 0
  for {set i 0} {$i < $count} {incr i} {
    if {[boxes_meet [lindex $boxes $i] $kept_pins 1] ne ""} {
      dict set pinned $i 1
      if {$alone} {
        foreach j $neighbours($i) {
          lassign [lindex $pieces $j] kind layer
          if {$kind eq "segment" && $layer eq "M2"} {
            dict set pinned $j 1
            set stub_metal 1
          }
        }
      }
    }
  }
  set reaches 0
  if {$alone} {
    if {!$stub_metal} {
      set reaches 1
    }
    dict for {i value} $pinned {
      foreach j $neighbours($i) {
        if {[dict exists $seeds $j]} {
          set reaches 1
        }
      }
    }
  }
  if {$reaches} {
    set pinned [dict create]
    for {set i 0} {$i < $count} {incr i} {
      dict set seeds $i 1
    }
  }
  set removed $seeds
  set queue [dict keys $removed]
  while {$queue ne {}} {
    set queue [lassign $queue i]
    foreach j $neighbours($i) {
      if {[dict exists $removed $j] || [dict exists $pinned $j]} {
        continue
      }
      set others {}
      foreach k $neighbours($j) {
        if {![dict exists $removed $k]} {
          lappend others [lindex $boxes $k]
        }
      }
      if {[dead_piece [lindex $pieces $j] [lindex $boxes $j] $others $kept_pins]} {
        dict set removed $j 1
        lappend queue $j
      }
    }
  }
  set kept {}
  for {set i 0} {$i < $count} {incr i} {
    if {![dict exists $removed $i]} {
      lappend kept [lindex $pieces $i]
    }
  }
  write_pieces $net $kept
  utl::info FLW 96 "[$net getName]: [dict size $removed] of $count wire pieces cut with [llength $lost] pins"
}

# Wire signature of every net: its opcodes and their data
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [$::eco_block getNets] {
    set wire [$net getWire]
    set signature {}
    if {$wire ne "NULL"} {
      for {set i 0} {$i < [$wire length]} {incr i} {
        lappend signature [$wire getOpcode $i] [$wire getData $i]
      }
    }
    dict set signatures [$net getName] $signature
  }
  return $signatures
}

# Segments and vias of an older wire that a wire no longer holds.
# Segments may be split where a new branch joins them, and the router makes
# its minimum-area patches anew.
proc missing_pieces {pieces older} {
  set missing {}
  set spans [dict create]
  foreach piece $pieces {
    lassign $piece kind layer type from to
    if {$kind eq "segment"} {
      lassign $from x1 y1
      lassign $to x2 y2
      set key [expr {$x1 == $x2 ? "$layer x $x1" : "$layer y $y1"}]
      dict lappend spans $key [expr {$x1 == $x2 ? [list [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]] \
        : [list [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]}]
    }
  }
  foreach piece $older {
    lassign $piece kind layer type from to
    if {$kind eq "patch"} {
      continue
    }
    if {$kind ne "segment"} {
      if {$piece ni $pieces} {
        lappend missing $piece
      }
      continue
    }
    lassign $from x1 y1
    lassign $to x2 y2
    set key [expr {$x1 == $x2 ? "$layer x $x1" : "$layer y $y1"}]
    set low [expr {$x1 == $x2 ? min($y1, $y2) : min($x1, $x2)}]
    set high [expr {$x1 == $x2 ? max($y1, $y2) : max($x1, $x2)}]
    if {![dict exists $spans $key]} {
      lappend missing $piece
      continue
    }
    foreach span [lsort -integer -index 0 [dict get $spans $key]] {
      lassign $span start stop
      if {$start <= $low && $stop > $low} {
        set low $stop
      }
    }
    if {$low < $high} {
      lappend missing $piece
    }
  }
  return $missing
}

# Route the change as a metal ECO. A net that lost pins loses only the
# branches to them. The global router drops the wire of every net whose
# pins changed, so the wires are detached across its update and put back,
# and the detailed router then routes only the new branches.
# The router moves other nets' wires to make way, and near the cells that
# the change wires to that moves their V1 vias. The other nets of those
# cells, and every net that the change left with one pin, are made special
# for the route, which holds their wires as they stand. Held everywhere,
# the flag wires of B0a ran beside other wires for 120 um and lost 80 ps,
# so nets farther away may still move. Every other net whose wiring changed
# is counted, and so is every touched net that lost any of the wire it kept.
proc route_change {} {
  set gates [llength $::eco_taken]
  utl::info FLW 65 "$::eco_name takes $gates spare gates"
  if {$gates > $::eco_gate_limit} {
    utl::error FLW 66 "$::eco_name takes $gates spare gates, over $::eco_gate_limit"
  }

  # Branches to lost pins
  dict for {name lost} $::eco_lost {
    cut_branches [dict get $::eco_touched $name] $lost
  }

  # Kept wires across the global router's update
  set kept [dict create]
  set detached {}
  dict for {name net} $::eco_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set kept $name [wire_pieces $net]
      $wire detach
      lappend detached $net $wire
    }
  }
  global_route -end_incremental
  foreach {net wire} $detached {
    $wire attach $net
  }

  # Held nets
  set cells [dict create]
  dict for {name net} $::eco_touched {
    foreach iterm [$net getITerms] {
      dict set cells [$iterm getInst] 1
    }
  }
  set held [dict create]
  dict for {inst value} $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      if {![dict exists $::eco_touched [$net getName]] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        $net setSpecial
        dict set held [$net getName] $net
      }
    }
  }
  utl::info FLW 97 "[dict size $held] nets held for the route"

  set before [wire_signatures]
  set violations [file rootname $::stage_out]_drc.rpt
  detailed_route -output_drc $violations -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  dict for {name net} $held {
    $net clearSpecial
  }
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
  set ::eco_rewired {}
  dict for {name pieces} $kept {
    set missing [missing_pieces [wire_pieces [dict get $::eco_touched $name]] $pieces]
    if {$missing ne {}} {
      lappend ::eco_rewired $name
      utl::info FLW 98 "$name: [llength $missing] kept pieces gone, [lrange $missing 0 3]"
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
  figure kept_wires_changed [llength $::eco_rewired]
  figure router_violations $::eco_markers
  foreach name [lrange $::eco_rerouted 0 19] {
    puts "rerouted beside the change: $name"
  }
  foreach name $::eco_rewired {
    puts "kept wire changed: $name"
  }

  set spef [file rootname $::stage_out].spef
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  timing_figures
  electrical_figures
  close $::figures
}
