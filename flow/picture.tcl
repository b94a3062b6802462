# Placement and congestion pictures, drawn from the DEF
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $stage_in
set_routing_layers -signal $signal_layers -clock $clock_layers

set plain [list -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false}]
save_image -resolution 0.2 {*}$plain $stage_out

# The placer's wire-demand estimate (RUDY), since a DEF carries no routes
save_image -resolution 0.2 {*}$plain -display_option {Instances/StdCells/* false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} [file rootname $stage_out]_congestion.png
