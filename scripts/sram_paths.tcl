# Worst setup paths into the SRAMs' inputs and out of their read data, and
# the worst hold path into their inputs, at one corner (CORNER), on a routed
# database (DB) with its SPEF (SPEFF), in mode func
source flow/settings.tcl
foreach lib [concat [corner_libs $::env(CORNER)] $macro_libs] { read_liberty $lib }
read_db $::env(DB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_spef $::env(SPEFF)
read_sdc constraints/tcs.sdc
set ins {}; set outs {}
foreach c [get_cells -hier u_*sram_*] { if {[string match fakeram* [get_property $c ref_name]]} { set n [get_full_name $c]; lappend ins {*}[get_pins $n/ce_in] {*}[get_pins $n/we_in] {*}[get_pins $n/addr_in*] {*}[get_pins $n/wd_in*]; lappend outs {*}[get_pins $n/rd_out*] } }
foreach {name kind pins dir} [list "into SRAM inputs" max $ins -to "from SRAM read data" max $outs -from "into SRAM inputs" min $ins -to] {
  set p [find_timing_paths -path_delay $kind $dir $pins]
  puts [format "sram path %s %s %s: %.1f ps, %s -> %s" $::env(CORNER) $kind $name [get_property $p slack] [get_full_name [get_property $p startpoint]] [get_full_name [get_property $p endpoint]]]
}
