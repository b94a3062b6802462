# Stitch the scan chains by location
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_procs.tcl]
read_db $stage_in

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# root port of a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  global clock_root_of
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[info exists clock_root_of($net)]} {
    return $clock_root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master]} {
        set root [clock_root [$inst findITerm CLK]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set root [clock_root [$inst findITerm A]]
      }
    }
  }
  set clock_root_of($net) $root
  return $root
}

set reset_ports {srst_n frst_n}
array set domain_flops {}
set first_stages {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    utl::error FLW 30 "[$inst getName] is a $master, not a scan flop"
  }
  if {![regexp {^SDFH} $master]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 31 "no clock port found for [$inst getName]"
  }
  set box [$inst getBBox]
  lappend domain_flops($root) [list $inst [$box xCenter] [$box yCenter]]
  if {[from_reset_port [$inst findITerm D]]} {
    lappend first_stages $inst
  }
}

# Each chain runs north up one half of a slab of the core and south down the
# other, so that it starts and ends near the scan ports on the south edge.
# Within a half it either climbs straight or sweeps across in bands 2 um
# tall, whichever is shorter: the sclk slabs are narrow, the fclk flops lie
# in two wide bands.
proc path_length {flops} {
  set length 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    set length [expr {$length + abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
  }
  return $length
}

proc climb {flops direction} {
  global dbu
  set straight [lsort -integer -index 2 {*}$direction $flops]
  set band [expr {2 * $dbu}]
  set swept {}
  set row {}
  set row_band ""
  set east 1
  foreach flop $straight {
    set flop_band [expr {[lindex $flop 2] / $band}]
    if {$row_band ne "" && $flop_band != $row_band} {
      lappend swept {*}[lsort -integer -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $row]
      set east [expr {!$east}]
      set row {}
    }
    set row_band $flop_band
    lappend row $flop
  }
  lappend swept {*}[lsort -integer -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $row]
  if {[path_length $swept] < [path_length $straight]} {
    return $swept
  }
  return $straight
}

proc order_chains {flops chains} {
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set half [expr {($first + $last + 1) / 2}]
    set up [climb [lrange $flops $first [expr {$half - 1}]] {}]
    set down [climb [lrange $flops $half $last] -decreasing]
    lappend ordered [concat $up $down]
  }
  return $ordered
}

# Chains by clock
# The netlist's scan ports give the chain count. The fclk flops take the
# highest chains and the sclk flops, spare flops among them, the rest.
set chains 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr chains
    if {[$block findBTerm [string map {scan_in scan_out} [$bterm getName]]] eq "NULL"} {
      utl::error FLW 36 "[$bterm getName] has no scan_out of the same chain"
    }
  }
}
set fclk_first [expr {$chains - $scan_fclk_chains}]
set chain_ranges [list sclk [list 0 [expr {$fclk_first - 1}]] fclk [list $fclk_first [expr {$chains - 1}]]]
foreach {clock range} $chain_ranges {
  lassign $range first_chain last_chain
  set room [expr {($last_chain - $first_chain + 1) * $scan_chain_limit}]
  if {![info exists domain_flops($clock)]} {
    utl::error FLW 32 "no scan flops on $clock"
  }
  set count [llength $domain_flops($clock)]
  if {$count > $room} {
    utl::error FLW 37 "$count scan flops on $clock do not fit chains $first_chain to $last_chain of $scan_chain_limit"
  }
  utl::info FLW 38 "$count scan flops on $clock in chains $first_chain to $last_chain"
}

set chain_file [open [file rootname $stage_out]_chains.txt w]
foreach {clock range} $chain_ranges {
  lassign $range first_chain last_chain
  set chain $first_chain
  foreach order [order_chains $domain_flops($clock) [expr {$last_chain - $first_chain + 1}]] {
    set insts {}
    foreach flop $order {
      lappend insts [lindex $flop 0]
    }

    # A synchronizer's first stage must not drive scan_out, or the crossing
    # check sees its output leave the synchronizer.
    if {[lsearch -exact $first_stages [lindex $insts end]] >= 0} {
      set insts [concat [lrange $insts 0 end-2] [lindex $insts end] [lindex $insts end-1]]
    }

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $insts {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [output_net $inst]
    }
    connect_scan_out "scan_out\[$chain\]" $net

    puts $chain_file "chain $chain $clock [llength $insts]"
    foreach inst $insts {
      puts $chain_file "  [$inst getName]"
    }
    utl::info FLW 33 "chain $chain on $clock: [llength $insts] flops"
    if {[llength $insts] > $scan_chain_limit} {
      utl::error FLW 35 "chain $chain holds more than $scan_chain_limit flops"
    }
    incr chain
  }
  unset domain_flops($clock)
}
close $chain_file
if {[array size domain_flops]} {
  utl::error FLW 34 "scan flops on clocks without chains: [array names domain_flops]"
}

save_stage
