# gatesyn tools/synth.tcl OUT SDC SOURCES..

lassign $argv out sdc
set sources [lrange $argv 2 end]
file mkdir $out/reports

# cells at SS, RVT and LVT
# SLVT is left out here, so that the layout's repair adds it only where slack needs it.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    foreach group {SEQ SIMPLE AO OA INVBUF} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# SRAM macros, last because their views are in ns and pF
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x34 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
}

# The platform's bars, then every flop without a scan twin of the same kind. What is left is DFFHQNx1 to x3,
# which the layout swaps for SDFHx1 to x3. The clock gates that the RTL places stay despite ICG*. The RVT XOR2
# and XNOR2 cells are barred as in the layout (flow/settings.tcl), since their FF view has arcs that the SS and
# TT views lack.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* XOR2*_ASAP7_75t_R XNOR2*_ASAP7_75t_R}

# Every register of the RTL keeps its name and polarity, so that the equivalence and RTL checks pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {srst_n frst_n}
set_thread_count $::env(SYNTH_THREADS)

read_rtl -top tcs {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# The port budgets count from the mean clock arrival at the registers. A zero latency keeps the estimated
# clock tree off the port paths, which would otherwise give inputs its depth and take it from outputs.
set_clock_latency 0 [get_clocks {sclk fclk}]

# Build register paths 5% slower than the SDC's derate, as room for what placement and repair lose.
set_layout_estimate -figures {derate 0.05}

# The issue loop must keep 130 ps of setup slack until the B0a change is routed into it, so its paths are
# built with that much less time.
set_path_margin 130 -from [get_cells u_issue.*]
set_path_margin 130 -to [get_cells u_issue.*]

synthesize -effort high -stages $out/1_synth_stages

# reports
report_results > $out/reports/synth_results.txt
report_cell_usage -flat > $out/reports/synth_cells.txt
report_estimate -path_count 4 > $out/reports/synth_estimate.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
report_check_types -violators > $out/reports/synth_drv.txt

# Vt share of the standard cells
set names [lmap cell [get_cells *] {get_property $cell ref_name}]
set standard [llength [lsearch -all -glob $names *_ASAP7_75t_*]]
set report [open $out/reports/synth_vt.txt w]
foreach {vt suffix} {RVT R LVT L SLVT SL} {
    set count [llength [lsearch -all -glob $names *_ASAP7_75t_$suffix]]
    puts $report [format "%-5s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $standard}]]
}
close $report

write_netlist $out/1_synth.v
