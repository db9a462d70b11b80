# Corners and modes

source [file join [file dirname [info script]] common.tcl]

set cell_lib_dir $kit_dir/sky130_fd_sc_hd/lib
set corner_libs [dict create \
    ss_100C_1v60 $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    tt_025C_1v80 $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
    ff_n40C_1v95 $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]

# Extraction rules by corner
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rules [dict create \
    ss_100C_1v60 $rules_dir/rules.openrcx.sky130A.max.calibre \
    tt_025C_1v80 $rules_dir/rules.openrcx.sky130A.nom.calibre \
    ff_n40C_1v95 $rules_dir/rules.openrcx.sky130A.min.calibre]

set macro_libs [lmap macro $macro_masters {format %s/%s_TT_1p8V_25C.lib $::env(MACRO_VIEWS) $macro}]
set modes [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]

# Hold repair
set delay_cells {
    sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1
}
set other_buffers {
    sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkdlybuf4s*
    sky130_fd_sc_hd__dlymetal6s* sky130_fd_sc_hd__bufbuf_*
}
set hold_margin 0.15

# Read the corner libraries. The SRAMs have only a typical view, which every corner uses
# with the SDC's derate.
proc read_corner_libraries {corners} {
    foreach corner $corners {
        read_liberty [dict get $::corner_libs $corner]
    }
    foreach lib $::macro_libs {
        read_liberty $lib
    }
}

# Define the scenes before the constraints, because port delays taken from the mean clock
# arrival need the tree at every corner
proc define_mode_scenes {corners free_tests} {
    set ::clock_tree_built 1
    foreach mode [dict keys $::modes] {
        set_mode $mode
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode \
                -liberty [list [dict get $::corner_libs $corner] {*}$::macro_libs]
        }
    }
    read_mode_constraints $free_tests
}

# Read each mode's constraints. Call this again after reading extracted parasitics,
# because port delays taken from the mean clock arrival follow them.
proc read_mode_constraints {free_tests} {
    dict for {mode sdc} $::modes {
        read_sdc -mode $mode $sdc
    }
    set_mode func
    if {$free_tests} {
        unset_case_analysis [get_ports scan_en]
        unset_case_analysis [get_ports test_mode]
    }
}

# Repair hold with a margin for the gap between estimated and extracted parasitics at ff.
# Plain and clock buffers are barred meanwhile, to pad with the delay cells.
proc repair_hold {estimate} {
    set_hold_only $::delay_cells
    set_dont_use $::other_buffers
    repair_timing -hold -hold_margin $::hold_margin -verbose
    unset_dont_use $::other_buffers
    set_dont_use $::dont_use
    for {set round 1} {$round <= 3} {incr round} {
        if {[pad_hold_ends] == 0} break
        estimate_parasitics $estimate
    }
}

# Pad the ends that the repair leaves under the margin (RSZ-0064) but with setup slack to
# spare, one delay cell a round
proc pad_hold_ends {} {
    set ends [dict create]
    foreach scene [get_scenes *_ff_n40C_1v95] {
        foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000 \
                -endpoint_path_count 1 -slack_max $::hold_margin] {
            set pin [get_property $end endpoint]
            set name [get_full_name $pin]
            if {[string first / $name] < 0 || [get_property $pin slack_max] < 1.0} continue
            dict set ends $name 1
        }
    }
    foreach name [dict keys $ends] {
        insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -load_pins [get_pins $name] \
            -buffer_name hold_pad -net_name hold_pad
    }
    puts "repair_hold: padded [dict size $ends] ends under the margin"
    return [dict size $ends]
}

# Load a stage at the given corners
proc load_corners {previous corners {free_tests 1}} {
    read_corner_libraries $corners
    read_db $::build_dir/$previous.odb
    define_mode_scenes $corners $free_tests
    set_wire_values
    set_dont_use $::dont_use
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Worst setup and hold slack of each scene, in ns
proc scene_slacks {} {
    set lines {}
    foreach scene [get_scenes] {
        lappend lines [format "%-20s setup %8.3f ns  hold %8.3f ns" [get_property $scene name] \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
    return $lines
}

# Extract and read one SPEF file per corner. Write the database first, because extraction
# drops the router's patches.
proc extract_corners {prefix} {
    set corners [lsort -unique [lmap scene [get_scenes] {
        regsub {^[a-z]+_} [get_property $scene name] {}
    }]]
    foreach corner $corners {
        extract_parasitics -ext_model_file [dict get $::corner_rules $corner]
        write_spef ${prefix}_$corner.spef
        foreach scene [get_scenes *_$corner] {
            read_spef -corner [get_property $scene name] ${prefix}_$corner.spef
        }
    }
}

# Save the database and stage figures, setup at ss and hold at ff
proc save_corner_stage {name {spef_prefix ""}} {
    write_db $::build_dir/$name.odb
    if {$spef_prefix ne ""} {
        extract_corners $spef_prefix
    }
    lassign [cell_area] count area
    set setup_wns 1e9
    set setup_tns 0.0
    set hold_wns 1e9
    set hold_tns 0.0
    foreach scene [get_scenes *_ss_100C_1v60] {
        set setup_wns [expr {min($setup_wns, [sta::worst_slack_scene $scene max] * 1e9)}]
        set setup_tns [expr {$setup_tns + [sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    }
    foreach scene [get_scenes *_ff_n40C_1v95] {
        set hold_wns [expr {min($hold_wns, [sta::worst_slack_scene $scene min] * 1e9)}]
        set hold_tns [expr {$hold_tns + [sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
    }
    set line [format "%-20s cells %7d  area %11.1f um2  wns %8.3f ns  tns %10.3f ns  hold %8.3f ns  tns %10.3f ns  runtime %6.1f s" \
        $name $count $area $setup_wns $setup_tns $hold_wns $hold_tns \
        [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
    puts $line
    set file [open $::report_dir/stages.txt a]
    puts $file $line
    close $file
}
