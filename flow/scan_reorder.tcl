# Scan chains in the order of the clock trees
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_procs.tcl]
read_db $stage_in

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reset_ports {srst_n frst_n}

# The stitch ran before the trees existed and joined neighbours that may sit
# on different leaves, so a scan input often captured ahead of the flop that
# feeds it and took a hold cell. Here each domain's flops are taken in the
# order of its tree, every leaf's flops in one run, and the run is cut into
# the domain's chains again. The deeper branches come first below each net,
# so a flop more often feeds one clocked no later than itself.

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# nearest first, from the given point
proc tour {items point} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $items {
      set d [distance [lindex $item 1] $point]
      if {$d < $best_distance} {
        set best_distance $d
        set best $index
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    set point [lindex $item 1]
  }
  return $order
}

# Flops below one clock net, in tree order, and the point where the walk ends
proc walk {net point} {
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDFH} $master] && $pin eq "CLK"} {
      lappend flops [list $inst [location $iterm]]
    } elseif {([regexp {^BUF} $master] && $pin eq "A") || ([regexp {^ICG} $master] && $pin eq "CLK")} {
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        lappend children [list $output [location $iterm]]
      }
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      utl::error FLW 70 "[$inst getName] inverts a clock net, which the chain order does not follow"
    }
  }

  set order {}
  foreach child [tour $children $point] {
    lassign [walk [lindex $child 0] $point] below point
    lappend order {*}$below
  }
  foreach flop [tour $flops $point] {
    lappend order [lindex $flop 0]
    set point [lindex $flop 1]
  }
  return [list $order $point]
}

# Chains and their domains as the stitch left them
set chains 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr chains
  }
}
set fclk_first [expr {$chains - $scan_fclk_chains}]
set chain_ranges [list sclk [list 0 [expr {$fclk_first - 1}]] fclk [list $fclk_first [expr {$chains - 1}]]]

set scan_flops 0
set first_stages {}
set scan_nets [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    incr scan_flops
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      dict set scan_nets [[$scan_input getNet] getName] 1
    }
    $scan_input disconnect
    if {[from_reset_port [$inst findITerm D]]} {
      lappend first_stages $inst
    }
  }
}

# Repeaters that fed only scan inputs
# Only repeaters on the old chains' nets go, so that a kept net without
# loads, such as the B0b flag's dropped-return net, stays.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"
        || ![dict exists $scan_nets [$net getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    set input [$inst findITerm A]
    if {[$input getNet] ne "NULL"} {
      dict set scan_nets [[$input getNet] getName] 1
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set again 1
  }
}
utl::info FLW 71 "$removed repeaters on scan inputs alone taken out"

set chain_file [open [file rootname $stage_out]_chains.txt w]
set ordered 0
foreach {clock range} $chain_ranges {
  lassign $range first_chain last_chain
  set count [expr {$last_chain - $first_chain + 1}]
  set port [$block findBTerm $clock]
  set box [$port getBBox]
  lassign [walk [$port getNet] [list [$box xCenter] [$box yCenter]]] flops

  set total [llength $flops]
  incr ordered $total
  if {$total > $count * $scan_chain_limit} {
    utl::error FLW 72 "$total scan flops on $clock do not fit $count chains of $scan_chain_limit"
  }

  # SI pins first, so that every flop but the last of a chain has a load
  # on its output before any scan_out is rewired
  set lasts {}
  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {$first_chain + $index}]
    set insts [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]

    # A synchronizer's first stage must not drive scan_out, or the crossing
    # check sees its output leave the synchronizer.
    if {[lsearch -exact $first_stages [lindex $insts end]] >= 0} {
      set insts [concat [lrange $insts 0 end-2] [lindex $insts end] [lindex $insts end-1]]
    }

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $insts {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
    }
    lappend lasts $chain $net

    puts $chain_file "chain $chain $clock [llength $insts]"
    foreach inst $insts {
      puts $chain_file "  [$inst getName]"
    }
    utl::info FLW 73 "chain $chain on $clock: [llength $insts] flops"
    if {[llength $insts] > $scan_chain_limit} {
      utl::error FLW 74 "chain $chain holds more than $scan_chain_limit flops"
    }
  }
  foreach {chain net} $lasts {
    connect_scan_out "scan_out\[$chain\]" $net
  }
}
close $chain_file
if {$ordered != $scan_flops} {
  utl::error FLW 75 "the clock trees reach $ordered of $scan_flops scan flops"
}

save_stage
