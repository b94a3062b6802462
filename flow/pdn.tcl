source [file join [file dirname [info script]] settings.tcl]

read_db $stage_in
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M6 and M8 both run east to west, so M7 carries a strap pair every 21.6 um
# to join them, although it is a signal layer. That takes about 8% of its
# tracks. The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer strap} $straps {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches that keep V6 and V8 apart as far as the kit's deck wants
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The core's M5 straps cross every macro and take its M4 supply pins. A strap
# that only grazes a macro's edge gets no via there, which the grid reports
# for every supply stripe of the macro, while the straps across it connect.
suppress_message PDN 110
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Straps clear of the north and south pins
# The pin stage keeps those pins off the straps by the strap settings, which
# this confirms against the wires drawn. Only a strap that runs to the pin's
# edge of the core counts. The grid adds short straps in the channels of the
# return group, which end well before the north edge.
set core [$block getCoreArea]
set reach [expr {[$block getDbUnitsPerMicron] * $row_height}]
set strap_boxes {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict lappend strap_boxes [[$wire getTechLayer] getName] \
                    [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $pin_layers_north_south || ![dict exists $strap_boxes $layer]} {
                continue
            }
            set north [expr {[$box yMin] > [$core yMax]}]
            foreach strap [dict get $strap_boxes $layer] {
                lassign $strap from to bottom top
                set to_edge [expr {$north ? $top >= [$core yMax] - $reach : $bottom <= [$core yMin] + $reach}]
                if {$to_edge && [$box xMax] > $from && [$box xMin] < $to} {
                    error "pin [$bterm getName] lies under a strap on $layer"
                }
            }
        }
    }
}

foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "$net is not one connected grid"
    }
}

save_stage
