# B0a: the first beat of a gradient pair waits for two credits and two free return slots
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_procs.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

read_corners
read_db $stage_in
set ::clock_tree_built 1
read_sdc constraints/tcs.sdc
source $rc_tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

begin_change b0a
set block [ord::get_db_block]

# Counter bits
# The registers have QN alone, so a count of two or more is a NAND of the
# QN of every bit but the lowest.
proc count_bits {counter bits} {
  set found [dict create]
  foreach inst [$::eco_block getInsts] {
    if {[regexp "^u_issue\\.${counter}\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> bit]
        && [[$inst getMaster] isSequential]} {
      if {[dict exists $found $bit]} {
        utl::error FLW 70 "two registers for $counter bit $bit"
      }
      set output [$inst findITerm QN]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        utl::error FLW 71 "[$inst getName] drives no QN"
      }
      dict set found $bit [$output getNet]
    }
  }
  set nets {}
  foreach bit $bits {
    if {![dict exists $found $bit]} {
      utl::error FLW 72 "no register for $counter bit $bit"
    }
    lappend nets [dict get $found $bit]
  }
  utl::info FLW 73 "$counter: [dict size $found] bits found"
  return $nets
}
set credit_low [count_bits credit_q {1 2 3 4 5 6}]
set tag_low [count_bits tag_count_q {1 2 3 4 5 6 7 8}]

# Pair check
# A0's check ANDs the pair's gather and queue checks with one credit and one
# return slot, an input that credit_some_q and tag_some_q alone drive. B0a
# wants two of each in its place. That input goes over to another input of
# the same AND, which drops it, and a new AND after the check takes the
# two-of-each decode, placed below.
proc registers_named {pattern} {
  set found {}
  foreach inst [$::eco_block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 75 "[llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}
set credit_some [[registers_named u_issue.credit_some_q*] getName]
set tag_some [[registers_named u_issue.tag_some_q*] getName]

set pair_ok [net_named u_issue.pair_ok]
set check_pin [driver_of $pair_ok]
set check [$check_pin getInst]
set function [pin_function [[$check getMaster] getName] [[$check_pin getMTerm] getName]]
if {![regexp {^[A-Za-z0-9_*() ]+$} $function]} {
  utl::error FLW 77 "[$check getName] computes $function, not an AND"
}
set one_each ""
set others {}
foreach iterm [$check getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set table {}
  foreach credit {0 1} {
    foreach tag {0 1} {
      lappend table [logic_value [$iterm getNet] [list $credit_some $credit $tag_some $tag] 0 8]
    }
  }
  if {$table eq {0 0 0 1} && $one_each eq ""} {
    set one_each $iterm
  } else {
    lappend others $iterm
  }
}
if {$one_each eq "" || $others eq {}} {
  utl::error FLW 76 "no input of [$check getName] is the AND of $credit_some and $tag_some alone"
}
set kept [[lindex $others 0] getNet]
utl::info FLW 74 "[$check getName]/[[$one_each getMTerm] getName] moves from the AND of\
  $credit_some and $tag_some to [$kept getName]"
touch [$one_each getNet]
$one_each disconnect
$one_each connect $kept
touch $kept

set pair_ok_new [new_net u_issue.pair_ok_b0]
set moved [move_loads $pair_ok $pair_ok_new]
utl::info FLW 78 "$moved loads of u_issue.pair_ok moved"
set two_free [new_net u_issue.pair_two_free]

# Counts of two or more
# Each NAND is the OR of two bits, and the NORs and the INV give the halves
# of each count that hold no bit. These spares are weak, so all of them stay
# beside the counters, and the AO22, the strongest spare, drives the long
# way to an INV beside the new AND.
proc none_set {name bits} {
  set pairs {}
  foreach {low high} $bits {
    set net [new_net u_issue.${name}_pair_[llength $pairs]]
    place_gate "$name bits" nand2 [list $low $high] $net
    lappend pairs $net
  }
  set halves {}
  foreach {low high} $pairs {
    set net [new_net u_issue.${name}_none_[llength $halves]]
    if {$high eq ""} {
      place_gate "$name half" inv [list $low] $net
    } else {
      place_gate "$name half" nor2 [list $low $high] $net
    }
    lappend halves $net
  }
  return $halves
}
set credit_none [none_set credit $credit_low]
set tag_none [none_set tag $tag_low]
set short [new_net u_issue.pair_short]
set halves [concat $credit_none $tag_none]
set decode [place_gate "fewer than two" ao22 $halves $short [gate_target $halves ""]]

# New AND
# The decode arrives about 200 ps after the pair check, so the AND goes a
# third of the way from the check's loads toward the counters, and the INV
# beside it: that shortens the decode's wire by more than it lengthens the
# pair's. On A0 as built at commit b7887f1 this gave -64 ps of setup slack against
# -100 beside the loads and -66 halfway.
lassign [gate_target [list $pair_ok] $pair_ok_new] load_x load_y
lassign [center $decode] decode_x decode_y
set point [list [expr {$load_x + ($decode_x - $load_x) / 3.0}] [expr {$load_y + ($decode_y - $load_y) / 3.0}]]
set pair_check [place_gate "pair check" and2 [list $pair_ok $two_free] $pair_ok_new $point]
place_gate "two of each" inv [list $short] $two_free [center $pair_check]

route_change
end_change
save_stage
