source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $stage_in
# The stages up to the power grid need no timing, so the cells are linked
# from their LEF alone.
suppress_message ORD 2011
link_design $design

# Outline
# 4064 sites by 1020 rows gives a core of 219.456 x 275.4 um (60,438 um2,
# 48% for the routed cells and macros); with the 2.16 um margin (40 sites,
# 8 rows) on every side, which keeps the rows on the die's grid, the die is
# 223.776 x 279.72 um, exactly 1.25 tall to wide, and 62,594 um2.
set core_width [expr {4064 * $site_width}]
set core_height [expr {1020 * $row_height}]
set margin 2.16
set core_llx $margin
set core_lly $margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_urx + $margin}] [expr {$core_ury + $margin}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $tracks_tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bands and strips around the macro groups
# The bands are whole rows: 52 for the first pass-through stage and 45 for
# the second.
set north_band 14.04
set south_band 12.15
set west_strip 10.8
set east_strip 8.0
set read_pins_height 128.0

# Gather group, north-west
# Two rows of two under the north band, pin edges west. The upper row is
# mirrored so that the address and control pins of both rows meet at the
# channel between them. The 20 um middle channel takes the pins of the east
# column on M4.
set gather [macros_of fakeram7_64x256 4]
set gather_channel 20.0
set gather_left [expr {$core_llx + $west_strip + $macro_halo}]
set gather_top [expr {$core_ury - $north_band - $macro_halo}]
set gather_bottom [expr {$core_ury - $read_pins_height + $macro_halo}]
for {set i 0} {$i < [llength $gather]} {incr i} {
    set inst [lindex $gather $i]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {$gather_left + ($i % 2) * ($width + $gather_channel)}]
    if {$i < 2} {
        place_macro -macro_name [$inst getName] -location [list $x [expr {$gather_top - $height}]] -orientation MX
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $gather_bottom] -orientation R0
    }
}

# Return group, south-east
# Two rows of four above the south band, pin edges west, with an 8 um channel
# west of every column. Lanes 0 to 3 take the upper row and 4 to 7 the lower,
# each from west to east. The upper row is mirrored as in the gather group.
set returns [macros_of fakeram_256x128 8]
set return_channel 8.0
set return_row_gap 4.0
set return_right [expr {$core_urx - $east_strip}]
set return_bottom [expr {$core_lly + $south_band}]
for {set i 0} {$i < [llength $returns]} {incr i} {
    set inst [lindex $returns $i]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set column [expr {$i % 4}]
    set x [expr {$return_right - (4 - $column) * $width - (3 - $column) * $return_channel}]
    if {$i < 4} {
        place_macro -macro_name [$inst getName] \
            -location [list $x [expr {$return_bottom + $height + $return_row_gap}]] -orientation MX
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $return_bottom] -orientation R0
    }
}

# Descriptor SRAMs, lower west
# Stacked beside the write strip along the west edge, whose crossbar their
# read data steers, pin edges west and control pins meeting in the middle.
set descriptors [macros_of fakeram7_256x34 2]
set descriptor_gap 4.0
set descriptor_middle [expr {($core_lly + $core_ury - $read_pins_height) / 2.0}]
for {set i 0} {$i < [llength $descriptors]} {incr i} {
    set inst [lindex $descriptors $i]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$i == 0} {
        set y [expr {$descriptor_middle - $descriptor_gap / 2.0 - $height}]
        place_macro -macro_name [$inst getName] -location [list $gather_left $y] -orientation R0
    } else {
        set y [expr {$descriptor_middle + $descriptor_gap / 2.0}]
        place_macro -macro_name [$inst getName] -location [list $gather_left $y] -orientation MX
    }
}

# Fetch-word SRAMs, north-east
# Side by side in the middle of the region above the return group, with their
# pins facing each other across a 10 um channel that intake writes into and
# the slot table reads from.
set fetches [macros_of fakeram_256x64 2]
set fetch_channel 10.0
lassign [group_box $returns] return_llx
set fetch_width [expr {[[[lindex $fetches 0] getMaster] getWidth] / double($dbu)}]
set fetch_height [expr {[[[lindex $fetches 0] getMaster] getHeight] / double($dbu)}]
set fetch_left [expr {($return_llx + $core_urx) / 2.0 - $fetch_width - $fetch_channel / 2.0}]
set fetch_y [expr {$gather_top - $fetch_height}]
place_macro -macro_name [[lindex $fetches 0] getName] -location [list $fetch_left $fetch_y] -orientation MY
place_macro -macro_name [[lindex $fetches 1] getName] \
    -location [list [expr {$fetch_left + $fetch_width + $fetch_channel}] $fetch_y] -orientation R0

# Channel blockages
# The placer would fill the channels inside each group with logic and choke
# their mouths, so they are soft: only buffers added by repair and
# legalization may go there.
foreach group [list $gather $returns $descriptors $fetches] {
    create_blockage -region [group_box $group] -soft
}

# Pass-through stages
# Each stage is an exclusive region over the span of the bus, the first in the
# north band and the second in the south band. The flops are found from the
# ports: the first stage is the flops that fab_in reaches, the second the
# flops that the first stage reaches, together with the gates between.
proc flops_after {nets} {
    set flops {}
    set gates {}
    for {set depth 0} {$depth < 4 && $nets ne {}} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set sequential 0
                foreach mterm [[$inst getMaster] getMTerms] {
                    if {[$mterm getSigType] eq "CLOCK"} {
                        set sequential 1
                    }
                }
                if {$sequential} {
                    dict set flops $inst 1
                } elseif {![dict exists $gates $inst]} {
                    dict set gates $inst 1
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return [list [dict keys $flops] [dict keys $gates]]
}

proc output_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

proc fence {name box insts} {
    set dbu $::dbu
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType EXCLUSIVE
    lassign [lmap v $box {expr {round($v * $dbu)}}] llx lly urx ury
    odb::dbBox_create $region $llx $lly $urx $ury
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}

set fab_in_nets [lmap bterm [$block getBTerms] {
    if {![string match {fab_in\[*} [$bterm getName]]} continue
    $bterm getNet
}]
set fab_out_nets [lmap bterm [$block getBTerms] {
    if {![string match {fab_out\[*} [$bterm getName]]} continue
    $bterm getNet
}]
lassign [flops_after $fab_in_nets] first_stage first_gates
lassign [flops_after [output_nets $first_stage]] second_stage second_gates
# gates from the second stage to fab_out, such as an inverter behind QN
set out_gates {}
foreach net $fab_out_nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [lsearch -exact $second_stage [$driver getInst]] < 0} {
        lappend out_gates [$driver getInst]
    }
}
foreach {stage flops gates} [list first $first_stage $first_gates second $second_stage [concat $second_gates $out_gates]] {
    if {[llength $flops] != [llength $fab_in_nets]} {
        error "the $stage pass-through stage has [llength $flops] flops for [llength $fab_in_nets] bus bits"
    }
    puts "$stage pass-through stage: [llength $flops] flops and [llength $gates] gates"
}

set bus_left [expr {$gather_left - $macro_halo}]
lassign [group_box $gather] - - gather_urx
set bus_right [expr {$core_llx + round(($gather_urx + $macro_halo - $core_llx) / $site_width) * $site_width}]
fence fab_first [list $bus_left [expr {$core_ury - $north_band}] $bus_right $core_ury] \
    [concat $first_stage $first_gates]
fence fab_second [list $bus_left $core_lly $bus_right [expr {$core_lly + $south_band}]] \
    [concat $second_stage $second_gates $out_gates]

# Area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "core %.3f x %.3f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $core_width $core_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

save_stage
