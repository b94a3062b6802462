# Setup and hold slack of every endpoint under one SDC, at one corner, from a netlist and its parasitics
source [file join [file dirname [info script]] .. flow settings.tcl]

set sdc $::env(SDC)
set corner $::env(CORNER)

# Without TCS_GRADE the block's SDC falls back to the flow's grade, so a
# check with no grade named would pass a file of the other grade unseen.
if {![info exists ::env(TCS_GRADE)]} {
    puts "FAIL no speed grade named in TCS_GRADE"
    exit 1
}

# A hand-off SDC must stand alone: it sources no file and calls none of the
# sign-off command's procedures.
if {[info exists ::env(STANDALONE)] && $::env(STANDALONE)} {
    set in [open $sdc]
    set text [read $in]
    close $in
    set found [concat [regexp -all -inline -line {^\s*source\s.*$} $text] \
        [regexp -all -inline -line {^.*\m(at_mean_arrival|mean_clock_arrival)\M.*$} $text]]
    if {[llength $found]} {
        puts "FAIL $sdc does not stand alone: [lindex $found 0]"
        exit 1
    }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_verilog $stage_in
link_design $design
read_spef $::env(SPEF)

set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $sdc

set lines {}
foreach {delay kind} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 1e30]
    if {![llength $paths]} {
        puts "FAIL no $kind path under $sdc"
        exit 1
    }
    foreach path $paths {
        lappend lines [format "%s %s %.3f" $kind [get_full_name [get_property $path endpoint]] \
            [get_property $path slack]]
    }
}
set out [open $stage_out w]
puts $out [join [lsort $lines] \n]
close $out
puts "[llength $lines] endpoint slacks under $sdc"
