# tcs constraints, in ps and fF

# Sign-off names its mode in SIGNOFF_MODE (func or shift). Synthesis and layout leave it unset: they time the
# func clocks with scan_en free, so that the shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
set shift [expr {$mode eq "shift"}]

# Speed grades: the functional sclk period of each, in ps. This table is the one place that the period is set.
# Sign-off and the hand-off views name their grade in TCS_GRADE; synthesis and layout leave it unset and
# close the fastest grade, so that one layout serves both.
set sclk_grades {800 1250 900 1111}
set flow_grade 900
if {[info exists ::env(TCS_GRADE)]} {
    set grade $::env(TCS_GRADE)
} else {
    set grade $flow_grade
}
if {![dict exists $sclk_grades $grade]} {
    error "TCS_GRADE names no speed grade: $grade (grades: [dict keys $sclk_grades])"
}

# clocks
set sclk_period [expr {$shift ? 10000 : [dict get $sclk_grades $grade]}]
set fclk_period [expr {$shift ? 10000 : 1000}]
create_clock -name sclk -period $sclk_period [get_ports sclk]
create_clock -name fclk -period $fclk_period [get_ports fclk]
set_clock_uncertainty -setup 35 [get_clocks sclk]
set_clock_uncertainty -setup 30 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks {sclk fclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have typical views only, so they take a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# mode
if {$mode eq "func"} {
    # Scan shift is off in functional operation.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$shift} {
    # The chains shift.
    set_case_analysis 1 [get_ports scan_en]
    # Both resets are held inactive while the chains shift.
    set_case_analysis 1 [get_ports {srst_n frst_n}]
}

# drivers and loads
# The block's timing views leave the input drive to the chip's own timing,
# or each of their arcs would carry the driving buffer twice.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

proc port_budget {outside budget inputs outputs} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

proc scan_bits {port first last} {
    set bits {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend bits "$port\[$chain\]"
    }
    return [get_ports $bits]
}

if {$shift} {
    set rf_budget [expr {0.4 * $sclk_period}]
    set seq_budget [expr {0.4 * $sclk_period}]
    set tex_budget [expr {0.4 * $sclk_period}]
    set fab_budget [expr {0.4 * $fclk_period}]
} else {
    set rf_budget 450
    set seq_budget 550
    set tex_budget 625
    set fab_budget 400
}

# sclk: register file, west
set sclk_outside [at_mean_arrival sclk]
port_budget $sclk_outside $rf_budget \
    [get_ports {rf_rd_req_ready rf_rd_valid rf_rd_data* rf_wr_ready}] \
    [get_ports {rf_rd_req_valid rf_rd_req_addr* rf_wr_valid rf_wr_addr* rf_wr_mask* rf_wr_data*}]

# sclk: sequencer, north
port_budget $sclk_outside $seq_budget \
    [get_ports {seq_in_valid seq_in_data*}] \
    [get_ports {seq_in_ready seq_wake_valid seq_wake_data* seq_rsp_valid seq_rsp_data*}]

# sclk: texture unit, east
port_budget $sclk_outside $tex_budget \
    [get_ports {tex_credit tex_ret_valid tex_ret_data*}] \
    [get_ports {tex_req_valid tex_req_data*}]

# sclk: scan chains 0 to 59
port_budget $sclk_outside [expr {0.4 * $sclk_period}] [scan_bits scan_in 0 59] [scan_bits scan_out 0 59]

# fclk: pass-through, north to south
set fclk_outside [at_mean_arrival fclk]
port_budget $fclk_outside $fab_budget [get_ports fab_in*] [get_ports fab_out*]

# fclk: scan chains 60 to 63
port_budget $fclk_outside [expr {0.4 * $fclk_period}] [scan_bits scan_in 60 63] [scan_bits scan_out 60 63]

# scan enable, into both domains
# Sign-off holds scan_en by case analysis in both modes, at 0 in func and at 1 in shift. Only the flow times it,
# against the functional clocks, into the scan muxes and the clock gates' test enables, so that the layout keeps
# that tree short; the test controller switches it between shift and capture at the shift clock, never on a
# functional edge. So a speed grade does not change the time it has inside the
# block: the flow gives it 750 ps after the mean clock arrival in the sclk domain and 600 ps in the fclk domain
# (what 40% of the 800 MHz and 1 GHz periods left it) at every grade.
if {$mode eq "flow"} {
    set scan_en_sclk_budget [expr {$sclk_period - 750}]
    set scan_en_fclk_budget [expr {$fclk_period - 600}]
} else {
    set scan_en_sclk_budget [expr {0.4 * $sclk_period}]
    set scan_en_fclk_budget [expr {0.4 * $fclk_period}]
}
set_input_delay {*}$sclk_outside -max $scan_en_sclk_budget [get_ports scan_en]
set_input_delay {*}$sclk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fclk_outside -max $scan_en_fclk_budget [get_ports scan_en] -add_delay
set_input_delay {*}$fclk_outside -min 0 [get_ports scan_en] -add_delay

# Only the flow times scan_en, since sign-off holds it in both modes. It switches between shift and capture,
# never on a functional edge, so each domain times it against its own clock alone.
if {$mode eq "flow"} {
    # scan_en into the sclk domain, timed against sclk only
    set_false_path -from [get_clocks fclk] -through [get_ports scan_en] -to [get_clocks sclk]
    # scan_en into the fclk domain, timed against fclk only
    set_false_path -from [get_clocks sclk] -through [get_ports scan_en] -to [get_clocks fclk]
}

# resets
# srst_n and frst_n are asynchronous, each into a two-flop synchronizer in its own domain. The zero input delay
# only starts their paths on a clock, and the bound below times them.
set_input_delay 0 -clock sclk [get_ports srst_n]
set_input_delay 0 -clock fclk [get_ports frst_n]
# Bound the wire to the first stage so that the synchronizer sits near its pin.
set_max_delay 500 -ignore_clock_latency -from [get_ports {srst_n frst_n}]
# An asynchronous edge has no hold window to meet at the first stage.
set_false_path -hold -from [get_ports {srst_n frst_n}]
