# B0b: a sticky flag in STATUS[1], set by a return to a tag with nothing outstanding
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_procs.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

read_corners
read_db $stage_in
set ::clock_tree_built 1
read_sdc constraints/tcs.sdc
source $rc_tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

begin_change b0b
set block [ord::get_db_block]

# Nets of the change
set dropped [net_named u_return.ret_dropped]
set read_status [net_named u_config.read_status]
set tie [$block findInst u_config.u_spurious_tie]
if {$tie eq "NULL"} {
  utl::error FLW 80 "no tie cell u_config.u_spurious_tie"
}
set flag [new_net u_config.spurious_flag]
set moved [move_pins [synthesized_tie_loads $tie] $flag]
if {$moved == 0} {
  utl::error FLW 81 "u_config.u_spurious_tie drives nothing"
}
utl::info FLW 82 "$moved loads of u_config.u_spurious_tie and its copies moved to the flag"

# Flag register
# A spare scan flop keeps its clock leaf and its place in the chain. The
# flop and its next-state gates stand beside the STATUS read decode and the
# read path that shows the flag, where the reset copies are too, so that
# only the dropped-return net comes from afar.
set anchors [list [center [[driver_of $read_status] getInst]]]
foreach iterm [loads_of $flag] {
  lappend anchors [center [$iterm getInst]]
}
set point [centroid $anchors]
set next [new_net u_config.spurious_next]
set flop [place_gate "flag register" flop [list $next] "" $point]
set flag_n [[$flop findITerm QN] getNet]
place_gate "flag" inv [list $flag_n] $flag $point

# Dropped return
# The return unit's drop decode stands about 240 um from the STATUS decode.
# Spare BUFx4f repeaters carry the net, the first beside the decode and then
# one every 100 um or so. INVx1 pairs every 80 um took 380 ps over that
# distance at SS, 54 ps more than the 1.111 ns cycle left.
set from [center [[driver_of $dropped] getInst]]
set span [expr {(abs([lindex $from 0] - [lindex $point 0]) + abs([lindex $from 1] - [lindex $point 1])) / $::eco_dbu}]
set repeaters [expr {int(ceil($span / 100.0))}]
for {set step 0} {$step < $repeaters} {incr step} {
  set share [expr {double($step) / $repeaters}]
  set at [list [expr {[lindex $from 0] + $share * ([lindex $point 0] - [lindex $from 0])}] \
    [expr {[lindex $from 1] + $share * ([lindex $point 1] - [lindex $from 1])}]]
  set net [new_net u_return.ret_dropped_[expr {$step + 1}]]
  place_gate "dropped return, repeater [expr {$step + 1}]" buf [list $dropped] $net $at
  set dropped $net
}
utl::info FLW 87 [format "dropped return: %.0f um, %d repeaters" $span $repeaters]

# Reset of the sclk domain
# The register clears with the same synchronous reset as the other
# configuration registers. Its copies are the inputs of the gates before
# those registers that follow srst_n alone: each is found by evaluating its
# cone with the pin held at each level, flops taken as settled.
set reset_port srst_n

set reset_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match u_config.* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set data [driver_of [[$inst findITerm D] getNet]]
  while {$data ne "" && [regexp {^(BUF|HB)} [[[$data getInst] getMaster] getName]]} {
    set data [driver_of [[[$data getInst] findITerm A] getNet]]
  }
  if {$data eq ""} {
    continue
  }
  foreach iterm [[$data getInst] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set asserted [logic_value $net [list $reset_port 0] 1]
    set released [logic_value $net [list $reset_port 1] 1]
    if {$asserted ne "" && $released ne "" && $asserted != $released} {
      dict set reset_nets [$net getName] [list $net $asserted]
    }
  }
}
if {[dict size $reset_nets] == 0} {
  utl::error FLW 83 "no copy of the reset found before the configuration registers"
}
set reset ""
set best 1e18
lassign [center $flop] fx fy
dict for {name entry} $reset_nets {
  lassign [center [[driver_of [lindex $entry 0]] getInst]] x y
  if {hypot($x - $fx, $y - $fy) < $best} {
    set best [expr {hypot($x - $fx, $y - $fy)}]
    set reset $entry
  }
}
lassign $reset reset_net active_high
utl::info FLW 84 [format "%d reset copies found, %s (active %s) used" [dict size $reset_nets] \
  [$reset_net getName] [expr {$active_high ? "high" : "low"}]]

# Next state
# The flag is set by a dropped return, kept while no STATUS read clears it,
# and cleared by the reset: next = ~rst & (dropped | (flag & ~read_status)).
set held [new_net u_config.spurious_held]
place_gate "flag held" nor2 [list $flag_n $read_status] $held $point
if {$active_high} {
  set clear [new_net u_config.spurious_clear]
  place_gate "flag set or held, inverted" nor2 [list $dropped $held] $clear $point
  place_gate "flag next" nor2 [list $reset_net $clear] $next $point
} else {
  place_gate "flag next" ao22 [list $reset_net $dropped $reset_net $held] $next $point
}

route_change
end_change
save_stage
