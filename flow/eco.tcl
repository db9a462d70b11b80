# Routed layout ECO

source [file join [file dirname [info script]] corners.tcl]
load_corners 5_3_detail_route {ss_100C_1v60 ff_n40C_1v95}
set block [ord::get_db_block]

# Read the routed extraction
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    foreach scene [get_scenes *_$corner] {
        read_spef -corner [get_property $scene name] $build_dir/5_3_detail_route_$corner.spef
    }
}
read_mode_constraints 1

# Report and count slew and capacitance misses
set report $report_dir/eco.txt
file delete -force $report
proc report_misses {title} {
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set lines [list [format "slew misses %d, capacitance misses %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]]
    set file [open $::report a]
    puts $file "\n$title"
    foreach line [concat $lines [scene_slacks]] {
        puts $file $line
        puts "eco: $title: $line"
    }
    close $file
    return $misses
}

# Port setup and hold slack
proc port_slacks {port} {
    set setup [get_property [find_timing_paths -to $port -path_delay max -scenes [get_scenes func_ss_100C_1v60]] slack]
    set hold 1e9
    foreach scene [get_scenes] {
        set hold [expr {min($hold, [get_property [find_timing_paths -to $port -path_delay min -scenes $scene] slack])}]
    }
    return [list $setup $hold]
}

# Note every cell's master and place
proc note_cells {} {
    unset -nocomplain ::before
    foreach inst [[ord::get_db_block] getInsts] {
        set ::before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}

proc route_overflow {report} {
    set overflow 0
    if {[file exists $report]} {
        set file [open $report]
        foreach {match count} [regexp -all -inline {congestion:(\d+)} [read $file]] {
            incr overflow $count
        }
        close $file
    }
    return $overflow
}

# Route the cells a round changed
proc route_changes {round} {
    global block before build_dir report_dir placement_padding_cell power_net ground_net diode_cell

    # Let the changed cells and their neighbours move. With all else locked, a larger DAC
    # register moved 160 um away from its packed pin.
    set room [expr {round(15.0 * [$block getDbUnitsPerMicron])}]
    set changed_bins [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} continue
        lassign [$inst getLocation] x y
        dict set changed_bins [expr {$x / $room}],[expr {$y / $room}] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![info exists before($name)]
                || [lindex $before($name) 0] ne [[$inst getMaster] getName]} continue
        lassign [$inst getLocation] x y
        set near 0
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if {[dict exists $changed_bins [expr {$x / $room + $dx}],[expr {$y / $room + $dy}]]} {
                    set near 1
                }
            }
        }
        if {$near} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set_placement_padding -masters $placement_padding_cell -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Check without the padding, which the router's diodes do not keep
    set_placement_padding -masters $placement_padding_cell -left 0 -right 0
    check_placement -verbose

    # Connect the new supply pins
    add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
    add_global_connection -net $power_net -pin_pattern {^VPB$}
    add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
    add_global_connection -net $ground_net -pin_pattern {^VNB$}
    global_connect

    # Rip up the changed nets
    set touched [dict create]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)]
                && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: round $round: $changed cells added, changed or moved, [dict size $touched] more nets to route again"

    # Route globally and stop on overflow
    set congestion_report $report_dir/eco_congestion_$round.rpt
    file delete -force $congestion_report
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
    set overflow [route_overflow $congestion_report]
    puts "eco: round $round: the global route left an overflow of $overflow tracks"
    if {$overflow > 0} {
        error "eco: the global route left an overflow of $overflow tracks, see $congestion_report"
    }

    # Route in detail and repair antennas
    set stage_threads [ord::thread_count]
    set_thread_count $::env(ROUTE_THREADS)
    set drc_report $report_dir/eco_drc.rpt
    detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    for {set repair 1} {$repair <= 3} {incr repair} {
        set antennas [check_antennas]
        puts "eco: round $round: $antennas antenna violations after route $repair"
        if {$antennas == 0} break
        repair_antennas $diode_cell -ratio_margin 30
        detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    }
    set_thread_count $stage_threads

    # Check the route
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $report_dir/antennas_eco.txt]
    set faults [check_wiring]
    puts "eco: round $round: $violations router violations, $antennas antenna violations, $faults wiring faults"
    set file [open $::report a]
    puts $file "\nround $round: global route overflow $overflow tracks, $violations router violations, $antennas antenna violations, $faults wiring faults"
    close $file

    # Save and extract
    save_corner_stage 5_4_eco $build_dir/5_4_eco
    if {$violations > 0 || $antennas > 0 || $faults > 0} {
        file rename -force $build_dir/5_4_eco.odb $build_dir/5_4_eco_failed.odb
        error "eco: the route is not clean, see $drc_report"
    }
}

# Drop the diode pin's gate area. The kit's cell LEF gives it 0.43 um2, which sign-off's
# does not, and with it SRAM nets up to twice over the rule passed check_antennas.
set diode_cell sky130_fd_sc_hd__diode_2
[[[ord::get_db] findMaster $diode_cell] findMTerm DIODE] createDefaultAntennaModel

# Report misses before the ECO
set antennas [check_antennas]
set file [open $report a]
puts $file "antenna violations before the ECO: $antennas"
close $file
report_misses "before the ECO"

note_cells
global_route -start_incremental

# Repair slew and capacitance with the global routing margin
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin

# Size each DAC port path that misses setup by hand, because repair_timing overshot and
# hold repair then broke setup again. Setup in func and hold in shift trade off at ss, so
# the size that meets setup with the most hold is kept.
set port_setup_margin 0.03
set register_cells {sky130_fd_sc_hd__sdfrtp_1 sky130_fd_sc_hd__sdfrtp_2 sky130_fd_sc_hd__sdfrtp_4}
set driver_cells {
    sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2
}
set sized 0
foreach port [get_ports {dac_data[*] dac_frame}] {
    lassign [port_slacks $port] setup hold
    if {$setup >= $port_setup_margin} continue
    set path [find_timing_paths -to $port -path_delay max -scenes [get_scenes func_ss_100C_1v60]]
    set pins [lmap point [get_property $path points] {get_property $point pin}]
    set register [get_property [lindex $pins 0] instance]
    set driver [get_property [lindex $pins end-1] instance]
    set register_cell [get_property $register ref_name]
    set driver_cell [get_property $driver ref_name]
    if {[lsearch $register_cells $register_cell] < 0 || [lsearch $driver_cells $driver_cell] < 0} {
        puts "eco: [get_full_name $port] misses setup by [format %.3f $setup] ns through $register_cell and $driver_cell, left as it is"
        continue
    }
    set best [list $register_cell $driver_cell]
    set best_hold -1e9
    foreach register_choice $register_cells {
        replace_cell $register $register_choice
        foreach driver_choice $driver_cells {
            replace_cell $driver $driver_choice
            lassign [port_slacks $port] choice_setup choice_hold
            if {$choice_setup >= $port_setup_margin && $choice_hold > $best_hold} {
                set best [list $register_choice $driver_choice]
                set best_hold $choice_hold
            }
        }
    }
    replace_cell $register [lindex $best 0]
    replace_cell $driver [lindex $best 1]
    lassign [port_slacks $port] after_setup after_hold
    puts [format "eco: %-14s setup %6.3f to %6.3f ns, hold %6.3f to %6.3f ns, with %s and %s" [get_full_name $port] \
        $setup $after_setup $hold $after_hold {*}$best]
    incr sized
}
puts "eco: sized the cells of $sized port paths"

route_changes 1
set misses [report_misses "after the ECO"]
puts "eco: [expr {$misses > 0 ? "$misses slew and capacitance misses left" : "no slew or capacitance miss left"}]"
