# Macros and supplies of the placed design
source [file join [file dirname [info script]] settings.tcl]

read_db $stage_in
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Macros
# Each must be fixed, on the manufacturing grid, inside the core and clear
# of every other macro.
set core [$block getCoreArea]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  foreach corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$corner % $grid} {
      lappend faults "macro $name has an edge off the $grid dbu manufacturing grid"
      break
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults [format "macro %s at %.3f %.3f reaches outside the core" $name \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Supply pins
# Every power pin on a power net and every ground pin on a ground net, as the
# stages that add cells leave them after global_connect.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 5} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
      }
    }
  }
}
if {$unconnected > 5} {
  lappend faults "[expr {$unconnected - 5}] more supply pins on no supply net"
}

# Supply nets, each one connected grid
set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    incr supplies
    if {[catch {check_power_grid -net [$net getName]} connected] || !$connected} {
      lappend faults "supply net [$net getName] fails the grid check"
    }
  }
}
if {$supplies < 2} {
  lappend faults "$supplies supply nets, not a power and a ground net"
}

if {$faults ne {}} {
  foreach fault $faults {
    puts "fault: $fault"
  }
  utl::error FLW 42 "[llength $faults] faults in macros or supplies"
}

set report [open $stage_out w]
puts $report "[llength $macros] macros fixed, on grid, inside the core and apart"
puts $report "every supply pin on its net, $supplies supply nets connected"
close $report
