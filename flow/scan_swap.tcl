# Swap every flop for its scan twin
source [file join [file dirname [info script]] settings.tcl]
read_db $stage_in

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# The scan twins have only QN, so a flop with Q gets an inverter behind it
# and keeps the polarity of its stored bit for the equivalence check.
set swapped 0
set inverted 0
foreach inst $flops {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x(\d+)_(ASAP7_75t_\w+)$} $name -> edge qn drive vt]} {
    utl::error FLW 10 "[$inst getName] is a $name, which has no scan twin"
  }
  set twin [$db findMaster SDF${edge}x${drive}_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 11 "no scan twin SDF${edge}x${drive}_$vt for [$inst getName]"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  set group [$inst getGroup]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  if {$status ne "NONE"} {
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }

  foreach {pin net} $connections {
    if {$pin eq "Q"} {
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_$vt] ${inst_name}_q]
      set qn_net [odb::dbNet_create $block ${inst_name}_qn]
      [$scan_flop findITerm QN] connect $qn_net
      [$inverter findITerm A] connect $qn_net
      [$inverter findITerm Y] connect $net
      incr inverted
    } else {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

utl::info FLW 12 "swapped $swapped flops for scan flops, $inverted of them with an output inverter"
save_stage
