# Clock trees for sclk and fclk, and the scan-enable tree
source [file join [file dirname [info script]] settings.tcl]

define_corners ss ff
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner ff $lib
}
read_db $stage_in
read_sdc constraints/tcs.sdc
source $rc_tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set_dont_use $dont_use_cells

# The platform estimates clock wires at the average of all layers, about
# three times the resistance of the M5 and M6 wires that the tree gets.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock gates off the tree
# Each SRAM's clock pin is driven by its own clock gate, which the RTL puts
# in the SRAM wrapper with the macro's chip enable. Left on, the tree builder
# gives the gates a tree of their own that arrives well apart from the
# registers. They go back on the register tree below.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 36 "the clock pin of [$inst getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    lappend srams $inst $gate [$gate_clock getNet]
    $gate_clock disconnect
  }
}

# Register clock gates
# The RTL instantiates the smallest gate, which is slow to drive the tree
# below it, and most sclk flops sit behind a gate, the wide input-port
# registers among them. The strongest gate of the same function narrows the
# spread of the port registers' arrivals, and so their hold cells.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 38 "$gates clock gates sized up to [$gate_master getName]"

# Trees
# Buffers only, so that every net of a tree keeps the polarity of its root.
# The slew aim stays 10 ps under the 60 ps limit at TT, because routing adds
# to the estimate.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers \
  -max_skew 40 -max_slew 50

# Leaf buffers of the ungated part of a tree: those that drive register
# clock pins and are reached from the root through buffers alone
proc ungated_leaf_buffers {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        if {[$iterm getIoType] eq "INPUT"} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      } elseif {[string match SDF* $master]} {
        set leaf 1
      }
    }
    set driver [$net getFirstOutput]
    if {$leaf && $driver ne "NULL"} {
      lappend found [$driver getInst]
    }
  }
  return $found
}

# SRAM clock gates on the register tree
# Every SRAM input needs 50 ps of hold, which an early edge at the SRAM
# partly covers, and the read paths gain the same time. Each SRAM's clock
# gate is therefore fed from the free part of the tree, found by a walk
# through buffers alone, at a net that clocks the SRAM ahead of the mean
# arrival of the registers. The gate is sized up and placed at the SRAM's
# clock pin, so that it alone drives the pin's 25 fF.
#
# The gate starts on the net two buffers above the ungated leaf nearest the
# SRAM's pin, and moves up a level while the SRAM's late arrival lies less
# than sram_lead_ps ahead of the registers' mean late arrival, at the
# placement's wire estimate. The lead is taken at SS, where it is about 1.7
# times that at FF, and the target is a lead of 30 ps at FF. The gate's own
# delay counts against the lead, because its enable's setup is taken at the
# gate's clock pin.
set sram_gate_cell ICGx8DC_ASAP7_75t_L
set sram_lead_ps 55.0
set sram_levels_first 2
set sram_levels_last 4
set sram_gate_master [[ord::get_db] findMaster $sram_gate_cell]
if {$sram_gate_master eq "NULL"} {
  utl::error FLW 37 "no master $sram_gate_cell"
}
set halo_gap [expr {int(($macro_halo + 1.0) * $dbu)}]

# Feed nets above the leaf nearest each SRAM, from its leaf upwards
set sram_feeds {}
foreach {sram gate root} $srams {
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set best {}
  set best_distance 1e12
  foreach leaf_buffer [ungated_leaf_buffers $root] {
    lassign [[$leaf_buffer findITerm Y] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf_buffer
    }
  }
  if {$best eq ""} {
    utl::error FLW 30 "no ungated leaf of [$root getName] for [$sram getName]"
  }

  set feeds {}
  set feed [[$best findITerm A] getNet]
  for {set level 0} {$level < $sram_levels_last} {incr level} {
    set parent [$feed getFirstOutput]
    if {$parent eq "NULL"} {
      break
    }
    set feed [[[$parent getInst] findITerm A] getNet]
    lappend feeds $feed
  }
  if {[llength $feeds] < $sram_levels_first} {
    utl::error FLW 34 "[$best getName] lies too close to the root of [$root getName]"
  }
  dict set sram_feeds [$sram getName] [lrange $feeds [expr {$sram_levels_first - 1}] end]

  $gate swapMaster $sram_gate_master
  [$gate findITerm CLK] connect [lindex $feeds [expr {$sram_levels_first - 1}]]
  $gate setLocation [expr {int($pin_x) - $halo_gap - [$sram_gate_master getWidth]}] [expr {int($pin_y)}]
  $gate setPlacementStatus PLACED
}

# Late arrivals of the SRAM clock pins against the registers' mean
proc sram_leads {srams} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock sclk -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean [expr {$sum / $count}]
  set leads {}
  foreach {sram gate root} $srams {
    set pin [get_pins [$sram getName]/clk]
    dict set leads [$sram getName] [expr {$mean - [get_property $pin arrival_max_rise]}]
  }
  return $leads
}

# Up a level while short of the lead, keeping the level that led most
set level_of {}
foreach {sram gate root} $srams {
  dict set level_of [$sram getName] 0
}
set best_lead {}
for {set round 0} {1} {incr round} {
  set leads [sram_leads $srams]
  set moved 0
  foreach {sram gate root} $srams {
    set name [$sram getName]
    set lead [dict get $leads $name]
    set level [dict get $level_of $name]
    if {![dict exists $best_lead $name] || $lead > [lindex [dict get $best_lead $name] 0]} {
      dict set best_lead $name [list $lead $level]
    }
    set feeds [dict get $sram_feeds $name]
    if {$lead < $sram_lead_ps && $level + 1 < [llength $feeds]} {
      incr level
      dict set level_of $name $level
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect [lindex $feeds $level]
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
}
foreach {sram gate root} $srams {
  set name [$sram getName]
  lassign [dict get $best_lead $name] lead level
  if {$level != [dict get $level_of $name]} {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [lindex [dict get $sram_feeds $name] $level]
  }
  utl::info FLW 31 [format "%s gated by %s on %s, %d levels above its leaf, %.1f ps ahead at SS (estimate)" \
    $name [$gate getName] [[[$gate findITerm CLK] getNet] getName] [expr {$level + $sram_levels_first}] $lead]
}

# Scan-enable tree
# scan_en reaches every scan flop and clock gate. Placement repair leaves it
# as chains of buffers grown along its worst paths, so those are taken out
# and the net is rebuilt as a tree: a leaf buffer for each small cluster of
# SE pins, then buffers over ever wider tiles up to the port. The tree is
# kept from later repair, which would grow the chains again, and its delay
# covers hold at every SE pin.
set scan_net [[$block findBTerm scan_en] getNet]
set sinks {}
set repeaters {}
set queue [list [list $scan_net 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    set inverter [get_property $cell is_inverter]
    if {$inverter || [get_property $cell is_buffer]} {
      lappend repeaters $inst
      lappend queue [list [[$inst findITerm Y] getNet] [expr {$inverted ^ $inverter}]]
    } elseif {$inverted} {
      utl::error FLW 32 "[$inst getName] takes scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $repeaters {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
utl::info FLW 35 "scan_en: [llength $sinks] pins, [llength $repeaters] placement buffers taken out"

# Each level groups its loads by tile, at most so many to a buffer, and
# places the buffer at their centre. The tile grows fourfold a level, and the
# last level repeats until one buffer is left.
set loads {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  lappend loads [list $x $y $iterm]
}
set tree_levels {
  {BUFx4f_ASAP7_75t_R 24}
  {BUFx8_ASAP7_75t_R 12}
  {BUFx12f_ASAP7_75t_R 12}
  {BUFx16f_ASAP7_75t_R 16}
}
set scan_tree {}
set tile 12.0
set level 0
while {1} {
  lassign [lindex $tree_levels [expr {min($level, [llength $tree_levels] - 1)}]] master_name limit
  set master [[ord::get_db] findMaster $master_name]
  set buckets {}
  foreach load $loads {
    lassign $load x y
    dict lappend buckets "[expr {int($x / ($tile * $dbu))}],[expr {int($y / ($tile * $dbu))}]" $load
  }
  set drivers {}
  set number 0
  foreach key [lsort [dict keys $buckets]] {
    set members [lsort -integer -index 0 [lsort -integer -index 1 [dict get $buckets $key]]]
    set groups [expr {int(ceil([llength $members] / double($limit)))}]
    set size [expr {int(ceil([llength $members] / double($groups)))}]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      set group [lrange $members $first [expr {$first + $size - 1}]]
      set buffer [odb::dbInst_create $block $master scan_en_buf_l${level}_$number]
      set net [odb::dbNet_create $block scan_en_l${level}_$number]
      lappend scan_tree $buffer $net
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
      set y [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend drivers [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] \
        [$buffer findITerm A]]
      incr number
    }
  }
  utl::info FLW 33 "scan_en level $level: $number $master_name on ${tile} um tiles"
  set loads $drivers
  if {[llength $loads] == 1} {
    break
  }
  set tile [expr {$tile * 4}]
  incr level
}
[lindex $loads 0 2] connect $scan_net

global_connect
foreach object $scan_tree {
  $object setDoNotTouch 1
}
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_clock_latency
save_stage
