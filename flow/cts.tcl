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

# SRAM clock pins off the tree
# Left on, the tree builder gives the SRAMs a tree of their own that arrives
# well apart from their registers. They go back on the register tree below.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    lappend srams $inst [$clock_pin getNet]
    $clock_pin disconnect
  }
}

# Trees
# Buffers only, so that every net of a tree keeps the polarity of its root.
# The slew aim stays 10 ps under the 60 ps limit at TT, because routing adds
# to the estimate: an fclk leaf of 52 flops aimed at 60 ps read 63.5 ps once
# routed.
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

# SRAM clock pins on the register tree
# The tree keeps every ungated leaf within its skew of the registers that
# feed an SRAM, so the SRAM takes the leaf nearest its clock pin. It gets a
# buffer of its own, fed from the net that feeds the buffer two levels above
# that leaf. That keeps its 25 fF pin off the registers' leaf and clocks it
# ahead of them. Every SRAM input needs 50 ps of hold, which the early edge
# partly covers, and the read paths gain the same time. Fed one level lower,
# the SRAM buffer's own delay left the SRAMs only about 18 ps ahead of the
# registers that feed them at FF, and their inputs took 2,073 hold cells,
# while the writes had 99 ps of setup slack or more at SS.
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set number 0
foreach {sram root} $srams {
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

  set feed [[$best findITerm A] getNet]
  for {set level 0} {$level < 2} {incr level} {
    set parent [$feed getFirstOutput]
    if {$parent eq "NULL"} {
      utl::error FLW 34 "[$best getName] lies too close to the root of [$root getName]"
    }
    set feed [[[$parent getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $sram_buffer [format clkbuf_sram_%02d $number]]
  set sram_clock [odb::dbNet_create $block [format clknet_sram_%02d $number]]
  $sram_clock setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $sram_clock
  $clock_pin connect $sram_clock
  set halo_gap [expr {int(($macro_halo + 1.0) * $dbu)}]
  $buffer setLocation [expr {int($pin_x) - $halo_gap - [[$buffer getMaster] getWidth]}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 31 [format "%s on %s above %s, %.1f um from its pin" [$sram getName] \
    [$feed getName] [$best getName] [expr {$best_distance / $dbu}]]
  incr number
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
