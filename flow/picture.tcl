# Placement and congestion pictures, drawn from the DEF
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $stage_in
source $tracks_tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set name [file rootname $stage_out]
set plain [list -display_option {Nets/* false} -display_option {Instances/Physical/* false}]
set heat_only [concat $plain [list -display_option {Instances/StdCells/* false}]]

# Placement, every cell at 0.2 um a pixel
save_image -resolution 0.2 {*}$plain $stage_out

# Cells vanish below about a pixel each, so the small picture shows their
# density in 2 um squares instead.
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_heatmap Placement ShowLegend 1
save_image -width 600 {*}$heat_only -display_option {{Heat Maps/Placement Density} true} ${name}_small.png

# Congestion of a global route of the placed cells
global_route -allow_congestion
gui::set_heatmap Routing ShowLegend 1
set congestion [list -display_option {{Heat Maps/Routing Congestion} true}]
save_image -resolution 0.2 {*}$heat_only {*}$congestion ${name}_congestion.png
save_image -width 600 {*}$heat_only {*}$congestion ${name}_congestion_small.png
