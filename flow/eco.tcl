# Routed layout ECO

source [file join [file dirname [info script]] corners.tcl]
load_corners 5_3_detail_route {ss_100C_1v60 ff_n40C_1v95}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Time each scene on the previous stage's extraction
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    foreach scene [get_scenes *_$corner] {
        read_spef -corner [get_property $scene name] $build_dir/5_3_detail_route_$corner.spef
    }
}

# Write the slew and capacitance misses at any scene and the slack of each scene to the
# log and the stage report, and return the count of misses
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

# Setup slack of a port at the slow corner and its worst hold slack over all scenes
proc port_slacks {port} {
    set setup [get_property [find_timing_paths -to $port -path_delay max -scenes [get_scenes func_ss_100C_1v60]] slack]
    set hold 1e9
    foreach scene [get_scenes] {
        set hold [expr {min($hold, [get_property [find_timing_paths -to $port -path_delay min -scenes $scene] slack])}]
    }
    return [list $setup $hold]
}

# Note each cell's master, place and orientation, so that the changed ones can be found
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

# Nets with a pin that misses its slew or capacitance limit at any scene
proc missing_nets {} {
    set report $::report_dir/eco_limits.txt
    report_check_types -max_slew -max_capacitance -violators > $report
    set file [open $report]
    set nets {}
    foreach {match name} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} [read $file]] {
        lappend nets [get_full_name [get_nets -of_objects [get_pins $name]]]
    }
    close $file
    return [lsort -unique $nets]
}

# Strongest size of a cell that the flow may place
proc strongest_cell {cell} {
    if {![regexp {^(.*)_(\d+)$} $cell -> base size]} {
        return $cell
    }
    set choice $cell
    foreach lib_cell [get_lib_cells ${base}_*] {
        set name [get_name $lib_cell]
        if {![regexp "^${base}_(\\d+)\$" $name -> choice_size] || $choice_size <= $size} continue
        set barred 0
        foreach pattern $::dont_use {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            set choice $name
            set size $choice_size
        }
    }
    return $choice
}

# Legalize, connect and route the cells that a round added or changed, then repair the
# antennas that the new wires break and save the stage. With reroute 0 the nets keep
# their wires, and the detailed router joins them to the moved pins. The first nets are
# routed ahead of all others.
proc route_changes {round reroute first_nets} {
    global block before build_dir report_dir placement_padding_cell power_net ground_net diode_cell

    # Let the new and resized cells move, and on a reroute their neighbours too, with
    # every other cell locked where it stands. The DAC registers sit packed beside their
    # pins, and with all else locked a larger one moved 160 um away.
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
        if {$reroute} {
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
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set_placement_padding -masters $placement_padding_cell -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Check the placement without the padding, which the router's own diodes do not keep
    set_placement_padding -masters $placement_padding_cell -left 0 -right 0
    check_placement -verbose

    # Join the supply pins of the new cells
    add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
    add_global_connection -net $power_net -pin_pattern {^VPB$}
    add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
    add_global_connection -net $ground_net -pin_pattern {^VNB$}
    global_connect

    # Remove the wires of every net whose pins were added, changed or moved, and route
    # them globally
    set overflow 0
    if {$reroute} {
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

        # Let a few tracks of overflow through to the detailed router, which must then
        # close with no violation. They lie at the pins of moved cells in gcells whose
        # tracks the kept wires fill, where the router found room (GRT-9010). More stops
        # the stage, since detailed routing must never start from a congested route.
        set congestion_report $report_dir/eco_congestion_$round.rpt
        file delete -force $congestion_report
        global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
        set overflow [route_overflow $congestion_report]
        puts "eco: round $round: the global route left an overflow of $overflow tracks"
        if {$overflow > 5} {
            error "eco: the global route left an overflow of $overflow tracks, see $congestion_report"
        }
    }

    # Route in detail, then repair the antennas that are left with diodes and route again,
    # until none is left
    set stage_threads [ord::thread_count]
    set_thread_count $::env(ROUTE_THREADS)
    set drc_report $report_dir/eco_drc.rpt
    set first [expr {[llength $first_nets] ? [list -first_nets $first_nets] : {}}]
    detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}$first
    for {set repair 1} {$repair <= 3} {incr repair} {
        set antennas [check_antennas]
        puts "eco: round $round: $antennas antenna violations after route $repair"
        if {$antennas == 0} break
        repair_antennas $diode_cell -ratio_margin 30
        detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    }
    set_thread_count $stage_threads

    # Check the router's violations, antennas and open wires
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $report_dir/antennas_eco.txt]
    set faults [check_wiring]
    puts "eco: round $round: $violations router violations, $antennas antenna violations, $faults wiring faults"
    set file [open $::report a]
    puts $file "\nround $round: global route overflow $overflow tracks, $violations router violations, $antennas antenna violations, $faults wiring faults"
    close $file

    # Save and extract, so that the next round and the report time the new wires
    save_corner_stage 5_4_eco $build_dir/5_4_eco
    if {$violations > 0 || $antennas > 0 || $faults > 0} {
        file rename -force $build_dir/5_4_eco.odb $build_dir/5_4_eco_failed.odb
        error "eco: the route is not clean, see $drc_report"
    }
}

# Take the gate area off the diode's pin. The kit's cell LEF gives the diode_2 pin a gate
# area of 0.43 um2 besides its diffusion, and sign-off's cell LEF does not. With it every
# diode adds gate area to its net, so nets into the SRAMs that break the rule by up to
# twice passed check_antennas after the earlier repairs.
set diode_cell sky130_fd_sc_hd__diode_2
[[[ord::get_db] findMaster $diode_cell] findMTerm DIODE] createDefaultAntennaModel

# Report the misses before the ECO
set antennas [check_antennas]
set file [open $report a]
puts $file "antenna violations before the ECO: $antennas"
close $file
report_misses "before the ECO"

note_cells
global_route -start_incremental

# Add rows north of each table, between its halo and the core's top edge. The floorplan
# left no rows in that 12 um strip, which the tables' dout0 pins face, so that their
# repair buffers landed beyond the tables' corners, up to 340 um away. Each new row
# closes the gap between the rows west and east of the table, and its rails and taps
# continue theirs.
set halo [expr {round($macro_halo * $unit)}]
set core_top [[$block getCoreArea] yMax]
set tap_master [[ord::get_db] findMaster $tap_cell]
set new_rows {}
set buffer_rows [dict create]
set tap_count 0
foreach table [get_cells -filter "ref_name == $table_master"] {
    set box [[$block findInst [get_full_name $table]] getBBox]
    set rows_by_y [dict create]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= [$box yMax] + $halo && [$row_box yMax] <= $core_top} {
            dict lappend rows_by_y [$row_box yMin] $row
        }
    }
    foreach y [lsort -integer [dict keys $rows_by_y]] {
        set west ""
        set east ""
        set covered 0
        foreach row [dict get $rows_by_y $y] {
            set row_box [$row getBBox]
            if {[$row_box xMax] <= [$box xMin] && ($west eq "" || [$row_box xMax] > [[$west getBBox] xMax])} {
                set west $row
            } elseif {[$row_box xMin] >= [$box xMax] && ($east eq "" || [$row_box xMin] < [[$east getBBox] xMin])} {
                set east $row
            } elseif {[$row_box xMax] > [$box xMin] && [$row_box xMin] < [$box xMax]} {
                set covered 1
            }
        }
        if {$covered || $west eq "" || $east eq ""} continue
        set x0 [[$west getBBox] xMax]
        set x1 [[$east getBBox] xMin]
        set site [$west getSite]
        set row [odb::dbRow_create $block [$west getName]_eco $site $x0 $y [$west getOrient] HORIZONTAL \
            [expr {($x1 - $x0) / [$site getWidth]}] [$site getWidth]]
        lappend new_rows $row
        if {![dict exists $buffer_rows [get_full_name $table]]} {
            dict set buffer_rows [get_full_name $table] [expr {double($y) / $unit}]
        }

        # Continue the west row's tap pattern across the new one
        set taps {}
        foreach inst [$block getInsts] {
            lassign [$inst getLocation] x inst_y
            if {[$inst getMaster] eq $tap_master && $inst_y == $y && $x < $x0 && $x >= [[$west getBBox] xMin]} {
                lappend taps $x
            }
        }
        set taps [lsort -integer $taps]
        set step [expr {[lindex $taps end] - [lindex $taps end-1]}]
        for {set x [expr {[lindex $taps end] + $step}]} {$x + [$tap_master getWidth] <= $x1} {incr x $step} {
            set tap [odb::dbInst_create $block $tap_master TAP_ECO_[incr tap_count]]
            $tap setOrient [$west getOrient]
            $tap setLocation $x $y
            $tap setPlacementStatus LOCKED
        }

        # Bridge the west row's met1 rails to the east row's
        foreach net_name [list $power_net $ground_net] {
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach rail [$swire getWires] {
                    if {[$rail isVia] || [$rail getWireShapeType] ne "FOLLOWPIN" || [$rail xMax] != $x0} continue
                    set centre [expr {([$rail yMin] + [$rail yMax]) / 2}]
                    if {$centre != $y && $centre != $y + [$site getHeight]} continue
                    if {[info exists bridged($net_name,$x0,$centre)]} continue
                    set bridged($net_name,$x0,$centre) 1
                    odb::dbSBox_create $swire [$rail getTechLayer] $x0 [$rail yMin] $x1 [$rail yMax] FOLLOWPIN
                }
            }
        }
    }
}
puts "eco: added [llength $new_rows] rows, $tap_count taps and [array size bridged] rail bridges"

# Buffer each table's dout0 pins in the lowest new row, right above the pin
set read_buffers {}
dict for {table row_y} $buffer_rows {
    foreach pin [get_pins $table/dout0*] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
        set pin_box [[$block findITerm [get_full_name $pin]] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $unit}]
        lappend read_buffers [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $net \
            -location [list $pin_x $row_y] -buffer_name table_read_buffer -net_name table_read_net]
    }
}
puts "eco: buffered [llength $read_buffers] table read pins"

# Repair slew and capacitance on the extracted wires
repair_design

# Size the DAC register and the port driver of each port path that misses setup. Such a
# path's setup in func and its hold in shift are both bound at the slow corner, so a gain
# in one is a loss in the other: of the sizes that meet setup with the margin, the one that
# keeps the most hold is taken. repair_timing -setup overshot here and then padded the
# same ends for hold again, which missed setup once more.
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

route_changes 1 1 {}

# Hold slew to 0.69 ns from here on, in place of the SDC's 0.75 ns, since the flow's
# extraction read up to 5% less slew than sign-off's on the long nets east of the stores.
# Round 1 repairs to the SDC's limit, since its further buffers overflowed the global route.
foreach mode [dict keys $modes] {
    set_mode $mode
    set_max_transition 0.69 [current_design]
}
set_mode func
set misses [report_misses "after round 1"]

# Route each net that still misses its slew or capacitance limit again, ahead of all
# others, and in the next round give each net that misses the strongest driver of its
# kind, keeping its wire. The misses lie on nets that the router led far round the crowded
# channel east of the stores, up to 2.3 mm for pins 150 um apart, and a further round of
# repair_design only added nets that were led round in the same way.
for {set round 2} {$round <= 5 && $misses > 0} {incr round} {
    note_cells
    set nets [missing_nets]
    if {$round % 2 == 0} {
        foreach name $nets {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "eco: round $round: [llength $nets] nets to route again ahead of the others"
        route_changes $round 0 $nets
    } else {
        set resized 0
        foreach name $nets {
            foreach driver [get_pins -of_objects [get_nets $name] -filter "direction == output"] {
                set inst [get_property $driver instance]
                set cell [get_property $inst ref_name]
                set choice [strongest_cell $cell]
                if {$choice eq $cell} {
                    puts "eco: round $round: [get_full_name $inst] ($cell) is left as it is"
                    continue
                }
                replace_cell $inst $choice
                incr resized
            }
        }
        puts "eco: round $round: gave $resized nets a stronger driver"
        if {$resized == 0} continue
        route_changes $round 0 {}
    }
    set misses [report_misses "after round $round"]
}
puts "eco: [expr {$misses > 0 ? "$misses slew and capacitance misses left" : "no slew or capacitance miss left"}]"
