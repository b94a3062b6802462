source [file join [file dirname [info script]] settings.tcl]

read_db $stage_in
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set die [$block getDieArea]
set die_llx [expr {[$die xMin] / double($dbu)}]
set die_lly [expr {[$die yMin] / double($dbu)}]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]
set die_middle [expr {($die_llx + $die_urx) / 2.0}]
set core [$block getCoreArea]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]

set gather [macros_of fakeram7_64x256 4]
set returns [macros_of fakeram_256x128 8]

# Bus ports by name, with their bits in index order
set buses {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> name index]} {
        dict lappend buses $name [list $index [$bterm getName]]
    }
}
proc bus_bits {port} {
    return [lmap pair [lsort -integer -index 0 [dict get $::buses $port]] {lindex $pair 1}]
}

# Sort keys
# A thread data bit sorts by the height of the macro pin that its lane uses,
# so the lanes and their bits come out along the edge in the order of the
# macros and their pins. The lanes of one macro row interleave bit by bit.
# Each gather macro holds two threads (256 bits), each return macro one.
proc macro_pin_y {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc lane_keys {port macros pin} {
    set bits_per_macro [expr {1024 / [llength $macros]}]
    set keys {}
    foreach name [lrange [bus_bits $port] 0 1023] {
        regexp {\[(\d+)\]} $name -> bit
        set inst [lindex $macros [expr {$bit / $bits_per_macro}]]
        lappend keys [list $name [macro_pin_y $inst "$pin\[[expr {$bit % $bits_per_macro}]\]"]]
    }
    return $keys
}

# Keys that keep ports in the given order, from base up
proc in_order {ports base} {
    set keys {}
    foreach port $ports {
        lappend keys [list $port $base]
        set base [expr {$base + 1}]
    }
    return $keys
}

# Ports listed in order of the key are spread evenly from lo to hi along the
# edge, the layers taken in turn, each over the free tracks of its layer. On
# the north and south edges a track within two pitches of a power strap is not
# free, so that the wire from every pin there runs straight down into the core.
set pin_table {}
# Each pin is given on the die edge and moved inward by half its length,
# which the pin placer would report for every one of them.
suppress_message PPL 70
proc place_edge {interface edge lo hi keys} {
    if {$edge in {west east}} {
        set layers $::pin_layers_west_east
    } else {
        set layers $::pin_layers_north_south
    }
    set ports [lmap pair [lsort -real -index 1 $keys] {lindex $pair 0}]

    set free {}
    foreach layer $layers {
        set grid [$::block findTrackGrid [$::tech findLayer $layer]]
        set blocked {}
        if {$edge in {west east}} {
            lassign [$grid getGridPatternY 0] origin count pitch
        } else {
            lassign [$grid getGridPatternX 0] origin count pitch
            if {[dict exists $::straps $layer]} {
                # the offset gives the centre of the pair's first strap
                lassign [dict get $::straps $layer] width spacing strap_pitch offset
                set clearance [expr {2.0 * $pitch / $::dbu}]
                for {set x [expr {$::core_llx + $offset}]} {$x < $::core_urx} {set x [expr {$x + $strap_pitch}]} {
                    lappend blocked [expr {$x - $width / 2.0 - $clearance}] \
                        [expr {$x + 1.5 * $width + $spacing + $clearance}]
                }
            }
        }
        set tracks {}
        set first [expr {int(ceil(($lo * $::dbu - $origin) / $pitch))}]
        set last [expr {int(floor(($hi * $::dbu - $origin) / $pitch))}]
        for {set track $first} {$track <= $last} {incr track} {
            set along [expr {($origin + $track * $pitch) / double($::dbu)}]
            set clear 1
            foreach {from to} $blocked {
                if {$along > $from && $along < $to} {
                    set clear 0
                }
            }
            if {$clear} {
                lappend tracks $along
            }
        }
        dict set free $layer $tracks
    }

    set layer_count [llength $layers]
    for {set k 0} {$k < [llength $ports]} {incr k} {
        set port [lindex $ports $k]
        set layer [lindex $layers [expr {$k % $layer_count}]]
        set tracks [dict get $free $layer]
        set on_layer [expr {([llength $ports] - $k % $layer_count + $layer_count - 1) / $layer_count}]
        set along [lindex $tracks [expr {int(($k / $layer_count + 0.5) * [llength $tracks] / $on_layer)}]]
        switch $edge {
            west {set location [list $::die_llx $along]}
            east {set location [list $::die_urx $along]}
            south {set location [list $along $::die_lly]}
            north {set location [list $along $::die_ury]}
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set box [lindex [[lindex [[$::block findBTerm $port] getBPins] 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        if {abs(($edge in {west east} ? $y : $x) - $along) > 0.0005} {
            error "$port left its track at $along"
        }
        lappend ::pin_table [list $port $interface $edge $layer $x $y]
    }
}

# Register file, west edge
# Reads take the height of the gather group and above (the upper 128 um),
# writes the rest. The control pins of both ports meet at the split.
lassign [group_box $gather] - gather_lly
set west_split [expr {$gather_lly - $macro_halo}]

set keys [lane_keys rf_rd_data $gather wd_in]
lappend keys {*}[in_order [concat rf_rd_valid rf_rd_req_valid rf_rd_req_ready [bus_bits rf_rd_req_addr]] -1e6]
place_edge rf_read west $west_split $core_ury $keys

set keys [lane_keys rf_wr_data $returns rd_out]
foreach port [bus_bits rf_wr_mask] {
    # component c of thread t stands with its 32 data bits
    regexp {\[(\d+)\]} $port -> bit
    set thread [expr {$bit / 4}]
    set component [expr {$bit % 4}]
    lappend keys [list $port [macro_pin_y [lindex $returns $thread] "rd_out\[[expr {32 * $component + 31}]\]"]]
}
lappend keys {*}[in_order [concat rf_wr_valid rf_wr_ready [bus_bits rf_wr_addr]] 1e6]
place_edge rf_write west $core_lly $west_split $keys

# Texture unit, east edge
# Requests take the height above the return group (the upper 92 um), returns
# the rest. The credit, valid, header and tag pins meet at the split, beside
# the issue loop.
lassign [group_box $returns] - - - return_ury
set east_split $return_ury

set keys [lane_keys tex_req_data $gather rd_out]
lappend keys {*}[in_order [concat tex_credit tex_req_valid [lrange [bus_bits tex_req_data] 1024 end]] -1e6]
place_edge tex_request east $east_split $core_ury $keys

set keys [lane_keys tex_ret_data $returns wd_in]
lappend keys {*}[in_order [concat [lrange [bus_bits tex_ret_data] 1024 end] tex_ret_valid] 1e6]
place_edge tex_return east $core_lly $east_split $keys

# Pass-through bus, north and south edges
# Bit i of fab_in and fab_out stands at the same x over the span of the
# stage fences, so that the bus runs straight down on M5 and M7.
set fence [lindex [[$block findRegion fab_first] getBoundaries] 0]
set bus_left [expr {[$fence xMin] / double($dbu)}]
set bus_right [expr {[$fence xMax] / double($dbu)}]
place_edge pass_through north $bus_left $bus_right [in_order [bus_bits fab_in] 0]
place_edge pass_through south $bus_left $bus_right [in_order [bus_bits fab_out] 0]

# Sequencer, clocks and resets, north edge east half
# fclk and its reset come first, nearest the pass-through fences, and sclk
# with its reset next, near the middle of the block.
set ports [concat fclk frst_n sclk srst_n seq_in_valid seq_in_ready [bus_bits seq_in_data] \
    seq_wake_valid [bus_bits seq_wake_data] seq_rsp_valid [bus_bits seq_rsp_data]]
place_edge sequencer_clocks north $die_middle $core_urx [in_order $ports 0]

# Scan, south edge east half
# scan_en fans out over the whole block, so it stands nearest the middle.
# The chains follow from the highest number down, since the highest hold the
# fclk flops, which lie towards the south fence.
set ports scan_en
foreach scan_in [lreverse [bus_bits scan_in]] scan_out [lreverse [bus_bits scan_out]] {
    lappend ports $scan_in $scan_out
}
place_edge scan south $die_middle $core_urx [in_order $ports 0]

# Every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ne "FIRM"} {
        error "port [$bterm getName] has no place"
    }
}

# Pin order table
set table [open $::env(PIN_TABLE) w]
puts $table "# Written by flow/pins.tcl from the floorplan. Pin centres are in um from the die's lower left corner."
puts $table "port,interface,edge,layer,x,y"
foreach row $pin_table {
    lassign $row port interface edge layer x y
    puts $table [format "%s,%s,%s,%s,%.3f,%.3f" $port $interface $edge $layer $x $y]
}
close $table

save_stage
