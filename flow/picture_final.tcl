# Picture of the routed wires, drawn from the final DEF
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $stage_in

# Signal and clock wires over the cells, supply straps left out so that the
# routing stays visible
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $stage_out
