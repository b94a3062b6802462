# LEF abstract of the routed block
source [file join [file dirname [info script]] settings.tcl]

read_db $stage_in
write_abstract_lef -bloat_occupied_layers $stage_out
