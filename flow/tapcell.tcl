source [file join [file dirname [info script]] settings.tcl]

read_db $stage_in
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Taps and end caps
# The kit's tap cell also ends every row. A distance of 25 um puts a tap at
# most 25 um from any site of its row, against the kit's limit of 30 um, and
# rows are cut back by the macro halo on every side.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Tap reach
# Short rows beside macros and in the channels must hold a tap as well.
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend taps $y $x
    }
}
set worst 0
set worst_row {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {![dict exists $taps $y]} {
        error "row [$row getName] holds no tap"
    }
    set xs [lsort -integer [lmap x [dict get $taps $y] {
        if {$x < [$box xMin] || $x >= [$box xMax]} continue
        set x
    }]]
    if {$xs eq {}} {
        error "row [$row getName] holds no tap"
    }
    set gaps [list [expr {[lindex $xs 0] - [$box xMin]}] [expr {[$box xMax] - [lindex $xs end]}]]
    foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
        lappend gaps [expr {($b - $a) / 2}]
    }
    set reach [tcl::mathfunc::max {*}$gaps]
    if {$reach > $worst} {
        set worst $reach
        set worst_row [$row getName]
    }
}
puts [format "rows %d, tap cells %d, farthest site from a tap %.2f um (%s)" \
    [llength [$block getRows]] [llength [concat {*}[dict values $taps]]] [expr {double($worst) / $dbu}] $worst_row]
if {$worst > 30 * $dbu} {
    error "a site lies more than 30 um from a tap"
}

save_stage
