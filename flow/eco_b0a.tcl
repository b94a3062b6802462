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

# Counters' next values
# The D pin of each counter register takes send ? taken : kept, reset
# included, so bits 1 and up of the D nets say whether the next count is two
# or more. The registers' centre is where the spare stage put the counter's
# own cluster.
proc next_bits {counter bits} {
  set found [dict create]
  set points {}
  foreach inst [$::eco_block getInsts] {
    if {[regexp "^u_issue\\.${counter}\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> bit]
        && [[$inst getMaster] isSequential]} {
      if {[dict exists $found $bit]} {
        utl::error FLW 70 "two registers for $counter bit $bit"
      }
      set data [$inst findITerm D]
      if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        utl::error FLW 71 "[$inst getName] has no D net"
      }
      dict set found $bit [$data getNet]
      lappend points [center $inst]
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
  return [list $nets [centroid $points]]
}
lassign [next_bits credit_q {1 2 3 4 5 6}] credit_bits credit_point
lassign [next_bits tag_count_q {1 2 3 4 5 6 7 8}] tag_bits tag_point

# Two or more, registered
# A NOR2 per two bits, a NAND2 per two NORs or an INV on a NOR left alone,
# and an AO22 wired as an OR, all from the cluster beside the counter, into
# the cluster's spare flop. The flop holds the flag itself and its QN the
# complement, as the register of synthesis does.
proc two_or_more {name bits point} {
  set nones {}
  foreach {low high} $bits {
    set net [new_net u_issue.${name}_none_[llength $nones]]
    place_gate "$name bits" nor2 [list $low $high] $net $point
    lappend nones $net
  }
  set somes {}
  foreach {low high} $nones {
    set net [new_net u_issue.${name}_some_[llength $somes]]
    if {$high eq ""} {
      place_gate "$name bits set" inv [list $low] $net $point
    } else {
      place_gate "$name bits set" nand2 [list $low $high] $net $point
    }
    lappend somes $net
  }
  if {[llength $somes] != 2} {
    utl::error FLW 79 "$name: [llength $somes] partial ORs, not two"
  }
  set next [new_net u_issue.${name}_two_next]
  place_gate "$name two or more" or2 $somes $next $point
  set flop [place_gate "$name register" flop [list $next] "" $point]

  # The decode is checked on every value of the bits, so that the flop
  # cannot hold the complement or a wrong count.
  set count [llength $bits]
  for {set value 0} {$value < (1 << $count)} {incr value} {
    set values [dict create]
    for {set bit 0} {$bit < $count} {incr bit} {
      dict set values [[lindex $bits $bit] getName] [expr {($value >> $bit) & 1}]
    }
    set got [logic_value $next $values 0 8]
    if {$got ne [expr {$value != 0}]} {
      utl::error FLW 85 "$name: the flop's D reads '$got' for bits 1 and up of $value"
    }
  }
  utl::info FLW 86 "$name: the decode gives two or more on all [expr {1 << $count}] values of its bits"
  return $flop
}
set credit_two [two_or_more credit $credit_bits $credit_point]
set tag_two [two_or_more tag $tag_bits $tag_point]

# Pair check
# A0's check ANDs the pair's gather and queue checks with one credit and one
# return slot. Synthesis builds it as one gate of plain literals (an AND, a
# NAND, an OR or a NOR), maybe behind inverters or buffers that drive only
# the check. Either one input of that gate is the AND of credit_some_q and
# tag_some_q alone, or its complement, or one input is credit_some_q alone
# and another tag_some_q alone, each true or complemented. Those inputs, and
# not their nets, which the single-beat check may share, move to the same
# function of the two flags.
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
while {$function in {A !A}} {
  set input [$check findITerm A]
  set net [$input getNet]
  if {[llength [loads_of $net]] != 1 || [driver_of $net] eq ""} {
    break
  }
  utl::info FLW 87 "[$check getName] ([[$check getMaster] getName]) only passes [$net getName] on"
  set check_pin [driver_of $net]
  set check [$check_pin getInst]
  set function [pin_function [[$check getMaster] getName] [[$check_pin getMTerm] getName]]
}
set operands [string map {! "" ( "" ) "" " " ""} $function]
if {![regexp {^[A-Z][A-Z0-9]*(\*[A-Z][A-Z0-9]*)*$} $operands]
    && ![regexp {^[A-Z][A-Z0-9]*(\+[A-Z][A-Z0-9]*)*$} $operands]} {
  utl::error FLW 77 "[$check getName] computes $function, not an AND, NAND, OR or NOR of its inputs"
}
set kinds {
  {0 0 0 1} and {1 1 1 0} nand
  {0 0 1 1} credit {1 1 0 0} not_credit {0 1 0 1} tag {1 0 1 0} not_tag
}
set moves {}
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
  if {[dict exists $kinds $table]} {
    dict lappend moves [dict get $kinds $table] $iterm
  }
}
set found [lsort [dict keys $moves]]
set joint [expr {[llength $found] == 1 && [lindex $found 0] in {and nand}}]
set split [expr {[llength $found] == 2 && [lindex $found 0] in {credit not_credit}
                 && [lindex $found 1] in {tag not_tag}}]
if {!($joint || $split) || [lsort -unique [lmap kind $found {llength [dict get $moves $kind]}]] ne {1}} {
  utl::error FLW 76 "the inputs of [$check getName] on $credit_some and $tag_some alone are\
    '$found', not their AND or its complement, nor one literal of each"
}

# Where the check takes their AND, the two flags are ANDed beside their
# flops, where a NOR2 of the QN pins serves, and a spare BUFx4f carries the
# result to the check, which lies about 80 um away. An INVx1 on each QN and
# an AND halfway, as in release 1.3, took 285 ps from the flops to the check
# at 1.111 ns against 92 ps for A0's own flags, which synthesis drives with a
# NOR2 and a BUFx6f. Where it takes the complement, an INV beside the NOR2
# gives it. Where it takes each flag alone, a BUFx4f carries each flag's QN,
# behind an INV where the check takes the flag true.
set flag_point [centroid [list [center $credit_two] [center $tag_two]]]
proc far_driver {name source point} {
  set net [new_net u_issue.$name]
  place_gate "$name, driver" buf [list $source] $net $point
  return $net
}
proc near_inverse {name source point} {
  set net [new_net u_issue.${name}_near]
  place_gate $name inv [list $source] $net $point
  return $net
}
set credit_qn [[$credit_two findITerm QN] getNet]
set tag_qn [[$tag_two findITerm QN] getNet]
set targets {}
foreach kind $found {
  switch $kind {
    and - nand {
      set near [new_net u_issue.pair_two_each_near]
      place_gate "two of each" nor2 [list $credit_qn $tag_qn] $near $flag_point
      if {$kind eq "nand"} {
        set near [near_inverse pair_not_two_each $near $flag_point]
        dict set targets $kind [far_driver pair_not_two_each $near $flag_point]
      } else {
        dict set targets $kind [far_driver pair_two_each $near $flag_point]
      }
    }
    not_credit {
      dict set targets $kind [far_driver pair_not_credit_two $credit_qn [center $credit_two]]
    }
    credit {
      set near [near_inverse pair_credit_two $credit_qn [center $credit_two]]
      dict set targets $kind [far_driver pair_credit_two $near [center $credit_two]]
    }
    not_tag {
      dict set targets $kind [far_driver pair_not_tag_two $tag_qn [center $tag_two]]
    }
    tag {
      set near [near_inverse pair_tag_two $tag_qn [center $tag_two]]
      dict set targets $kind [far_driver pair_tag_two $near [center $tag_two]]
    }
  }
}
foreach kind $found {
  set iterm [lindex [dict get $moves $kind] 0]
  set target [dict get $targets $kind]
  utl::info FLW 74 "[$check getName]/[[$iterm getMTerm] getName] moves from [[$iterm getNet] getName]\
    ($kind of $credit_some and $tag_some) to [$target getName]"
  lose [$iterm getNet] $iterm
  $iterm disconnect
  $iterm connect $target
}

route_change
end_change

# Timing of the two flags: setup at SS into their D pins and out of their
# QN pins, and hold at FF into their D pins
set ::figures [open [file rootname $::stage_out].figures a]
set flag_cells [list $credit_two $tag_two]
set flag_names [lmap inst $flag_cells {$inst getName}]
set flag_d [get_pins [lmap name $flag_names {string cat $name /D}]]
set flag_qn [get_pins [lmap name $flag_names {string cat $name /QN}]]
set paths [find_timing_paths -path_delay max -corner ss -to $flag_d -group_path_count 1]
figure setup_slack_flags_d_ss [format %.1f [get_property [lindex $paths 0] slack]]
set paths [find_timing_paths -path_delay max -corner ss -through $flag_qn -group_path_count 1]
figure setup_slack_flags_qn_ss [format %.1f [get_property [lindex $paths 0] slack]]
set paths [find_timing_paths -path_delay min -corner ff -to $flag_d -group_path_count 1]
figure hold_slack_flags_d_ff [format %.1f [get_property [lindex $paths 0] slack]]
close $::figures
report_checks -path_delay max -corner ss -through $flag_qn -fields {fanout cap slew} -digits 1
report_checks -path_delay max -corner ss -to $flag_d -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner ff -to $flag_d -digits 1

save_stage
