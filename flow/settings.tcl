# Platform, libraries and layers shared by every layout stage
#
# Each stage is run with IN (the database or netlist that it starts from) and
# OUT (the database that it saves) in the environment, which the Makefile sets.
# A stage also writes OUT with .def in place of .odb, because OpenROAD proper
# cannot read the router's database and draws its pictures from the DEF.

set design tcs
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Cell libraries
set vt_tags {R L SL}
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_R

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Liberty of one corner, for every Vt
proc corner_libs {corner} {
    set libs {}
    foreach vt $::vt_tags {
        set dir $::platform_dir/lib/NLDM
        lappend libs \
            $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
            $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $libs
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

# Cells kept out of the design
# The FF view of the RVT SIMPLE cells is a later release than the SS and TT
# views (the kit's _211120 name links to its _250407 file), and only there do
# the XOR2, XNOR2 and HAxp5 cells carry a non-unate arc beside their
# conditional ones. A session that reads both corners links every cell to its
# SS view, so its FF corner drops that arc, while sign-off reads one corner a
# session and times it. We keep those cells out, so that every cell in the
# design is timed from exactly one view at each corner in every session. The
# LVT ones serve instead.
set mixed_view_cells {XOR2*_ASAP7_75t_R XNOR2*_ASAP7_75t_R HAxp5_ASAP7_75t_R}
set dont_use_cells [concat {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG*} $mixed_view_cells]

proc check_cell_views {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        foreach pattern $::mixed_view_cells {
            if {[string match $pattern $master]} {
                dict incr found $master
            }
        }
    }
    if {[dict size $found]} {
        utl::error FLW 43 "the design holds cells whose views differ between corners: $found"
    }
}

# SRAM macros
# Their Liberty views are typical only, so the same file serves every corner.
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeram7_256x34 fakeram_256x128}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Rows are kept this far from every macro edge, and the macro grids leave
# the same margin free of rails.
set macro_halo 2.16

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_west_east {M4 M6}
set pin_layers_north_south {M5 M7}
set power_pin_layer M9

# Power straps by layer: width, spacing between the VDD and VSS strap, pitch
# of the pair, and offset of the first strap's centre from the core's lower
# left corner, all in um. The pin stage reads the vertical ones to keep the
# pass-through bus off them.
set straps {
    M5 {0.12 0.072 5.4 0.3}
    M6 {0.288 0.096 10.8 0.5}
    M7 {0.544 0.48 21.6 13.5}
    M8 {1.6 2.0 10.8 5.4}
    M9 {1.6 2.0 10.8 2.7}
}
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set rc_tcl $platform_dir/setRC.tcl

# Scan chains
# The four highest chains hold the fclk flops and the others the sclk flops.
set scan_fclk_chains 4
set scan_chain_limit 512

# Timing
# Setup is timed at SS, hold at SS and FF.
proc read_corners {} {
    define_corners ss ff
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty -corner ss $lib
    }
    foreach lib [concat $::fast_libs $::macro_libs] {
        read_liberty -corner ff $lib
    }
}

# A warning while the SDC is read, such as a port or cell that matches
# nothing, stops the stage, because the constraint that named it is lost.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[WARNING .*$} $messages]
    if {$warnings ne {}} {
        utl::error FLW 40 "[llength $warnings] warnings while reading $sdc"
    }
}

# Stage input and output
set stage_in $::env(IN)
set stage_out $::env(OUT)
set stage_def [file rootname $stage_out].def

# Macros of one master, in the order of the index in their instance names
proc macros_of {master count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            regexp {_sram_(\d+)} [$inst getName] -> index
            lappend found [list $index $inst]
        }
    }
    if {[llength $found] != $count} {
        error "found [llength $found] instances of $master, expected $count"
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

# Bounding box of instances in microns
proc group_box {insts} {
    set boxes [lmap inst $insts {$inst getBBox}]
    set xs [concat [lmap b $boxes {$b xMin}] [lmap b $boxes {$b xMax}]]
    set ys [concat [lmap b $boxes {$b yMin}] [lmap b $boxes {$b yMax}]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap v [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] {expr {double($v) / $dbu}}]
}

proc save_stage {} {
    write_db $::stage_out
    write_def $::stage_def
}
