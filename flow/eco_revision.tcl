# Revision B0 in ID[15:8]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_procs.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

read_corners
read_db $stage_in
set ::clock_tree_built 1
read_sdc constraints/tcs.sdc
source $rc_tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

begin_change revision
set block [ord::get_db_block]
set revision 0xB0

# Each bit of the revision has its own tie cell, whose loads are those of
# synthesis: layout gave some of them copies of the tie. A bit that must turn
# high takes its loads to a spare INV whose input stays on its cluster's tie
# net, and a bit that must turn low takes them to a spare cluster's tie net,
# so no gate input changes.
set changed 0
for {set bit 0} {$bit < 8} {incr bit} {
  set tie ""
  foreach inst [$block getInsts] {
    if {[regexp "^u_config\\.gen_revision\\\\?\\\[$bit\\\\?\\\]\\.gen_(high|low)\\.u_revision_tie\$" [$inst getName] -> level]} {
      set tie $inst
      set high [expr {$level eq "high"}]
    }
  }
  if {$tie eq ""} {
    utl::error FLW 90 "no tie cell for revision bit $bit"
  }
  set wanted [expr {($revision >> $bit) & 1}]
  if {$wanted == $high} {
    continue
  }
  set loads [synthesized_tie_loads $tie]
  if {$loads eq {}} {
    utl::error FLW 91 "the tie cell of revision bit $bit drives nothing"
  }
  if {$wanted} {
    set net [new_net u_config.revision_$bit]
    move_pins $loads $net
    place_gate "revision bit $bit" inv {} $net
  } else {
    set point [centroid [lmap iterm $loads {center [$iterm getInst]}]]
    set nearest ""
    set best 1e18
    foreach net [$block getNets] {
      if {[string match spare_*_tie [$net getName]] && [tied_low $net]} {
        lassign [center [[driver_of $net] getInst]] x y
        set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
        if {$distance < $best} {
          set best $distance
          set nearest $net
        }
      }
    }
    $nearest setDoNotTouch 0
    move_pins $loads $nearest
    $nearest setDoNotTouch 1
    dict set ::eco_tie_nets [$nearest getName] 1
  }
  utl::info FLW 92 "revision bit $bit turns [expr {$wanted ? "high" : "low"}]"
  incr changed
}
utl::info FLW 93 [format "revision 0x%02X: %d bits changed" $revision $changed]

route_change
end_change
save_stage
