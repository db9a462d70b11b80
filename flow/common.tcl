# Stage set-up

source [file join [file dirname [info script]] settings.tcl]

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set stage_start [clock milliseconds]

proc read_libraries {} {
    read_liberty $::slow_lib
    foreach macro $::macro_masters {
        read_liberty $::env(MACRO_VIEWS)/${macro}_TT_1p8V_25C.lib
    }
}

proc read_physical_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach macro $::macro_masters {
        read_lef $::env(MACRO_VIEWS)/$macro.lef
    }
}

# Free scan_en and test_mode so that repair also covers the shift paths. The sign-off
# modes set them by case analysis.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
}

# Take the wire RC from the kit's max extraction rules, because setup is closed at ss with
# max RC. Each value is for a minimum-width wire at twice the minimum spacing.
proc set_wire_values {} {
    set_layer_rc -layer met1 -resistance 8.93e-4 -capacitance 1.91e-4
    set_layer_rc -layer met2 -resistance 8.93e-4 -capacitance 1.96e-4
    set_layer_rc -layer met3 -resistance 1.57e-4 -capacitance 1.86e-4
    set_layer_rc -layer met4 -resistance 1.57e-4 -capacitance 1.89e-4
    set_layer_rc -layer met5 -resistance 1.78e-5 -capacitance 1.90e-4
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met3
}

proc load_stage {previous} {
    read_db $::build_dir/$previous.odb
    read_libraries
    read_constraints
    set_wire_values
    set_dont_use $::dont_use
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc cell_area {} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        incr count
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    }
    return [list $count $area]
}

# Repair setup without the DAC port paths, and then time them again. Their cells are fixed by
# the tree stage, and the repair, which works from the worst end, would stop at their miss
# at 9.09 ns and leave other ends unrepaired.
proc repair_setup {} {
    set ports [get_ports {dac_data[*] dac_frame}]
    set_false_path -setup -to $ports
    repair_timing -setup
    unset_path_exceptions -setup -to $ports
}

# Save the database and stage figures
proc save_stage {name {placed 1}} {
    write_db $::build_dir/$name.odb
    lassign [cell_area] count area
    set line [format "%-20s cells %7d  area %11.1f um2" $name $count $area]
    if {$placed} {
        estimate_parasitics -placement
        append line [format "  wns %8.3f ns  tns %10.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
    } else {
        append line [format "  %-34s" "unplaced"]
    }
    append line [format "  runtime %6.1f s" [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
    puts $line
    set file [open $::report_dir/stages.txt a]
    puts $file $line
    close $file
}
