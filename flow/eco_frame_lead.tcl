# Frame lead ECO

source [file join [file dirname [info script]] corners.tcl]
set start_dir $::env(ECO_START_DIR)
set stage $::env(ECO_STAGE)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set report $report_dir/frame_lead_$stage.txt
set output [open $report w]

proc note {line} {
    puts "eco_frame_lead: $line"
    puts $::output $line
}

# Load the released stage
read_corner_libraries $corners
read_db $start_dir/$stage.odb
set block [ord::get_db_block]

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Follow a net back through buffers to the register that drives it
proc source_register {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco_frame_lead: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            return $inst
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} {
            error "eco_frame_lead: [$inst getName] ([$master getName]) on the way back from [$net getName] is no buffer"
        }
        set net [[lindex $inputs 0] getNet]
    }
}

# Find the frame register from its port, the register before it and that one's data net
set port_net [[$block findBTerm dac_frame] getNet]
set frame_register [source_register $port_net]
set frame_net [[$frame_register findITerm D] getNet]
set old_source [source_register $frame_net]
set new_net [[$old_source findITerm D] getNet]
set new_source [source_register $new_net]
foreach {inst pattern} [list $frame_register {u_dac_tx.dac_frame*} $old_source {u_dac_tx.frame_delay*12*} \
        $new_source {u_dac_tx.frame_delay*11*}] {
    if {![string match $pattern [$inst getName]]} {
        error "eco_frame_lead: found [$inst getName] where $pattern was expected"
    }
}

# Find the buffer between the two registers
set buffer [[$frame_net getFirstOutput] getInst]
set buffer_input [lindex [signal_inputs $buffer] 0]
set old_net [$buffer_input getNet]
if {$buffer eq $old_source || [[$old_net getFirstOutput] getInst] ne $old_source} {
    error "eco_frame_lead: no single buffer between [$old_source getName] and [$frame_register getName]"
}

# Plan the pin moves. The register's data pin keeps its buffer, whose input moves to the
# earlier register, because from that register alone the 0.97 mm line to the frame
# register slewed 1.10 ns against the 0.75 ns limit. The scan link that the buffer also
# drove stays on the later register.
set moves [list $buffer_input $new_net]
foreach iterm [$frame_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend moves $iterm $old_net
    }
}
foreach {iterm net} $moves {
    note "$stage: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [[$iterm getNet] getName]\
 to [$net getName] (driven by [[[$net getFirstOutput] getInst] getName])"
}

# Move the pins. The flow marks the DAC port cells dont_touch, so each mark is lifted for
# the edit alone.
proc move_pins {} {
    foreach {iterm net} $::moves {
        set inst [$iterm getInst]
        set touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $touch
    }
}

# Time the moved data pins in each scene
set timed_pins [list [$frame_register getName]/D]
foreach {iterm net} [lrange $moves 2 end] {
    lappend timed_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc path_slacks {label} {
    foreach name $::timed_pins {
        foreach scene [get_scenes] {
            set setup [find_timing_paths -to [get_pins $name] -path_delay max -scenes $scene]
            set hold [find_timing_paths -to [get_pins $name] -path_delay min -scenes $scene]
            note [format "%s: %s %-20s setup %7.3f ns  hold %7.3f ns  from %s" $label $name [get_property $scene name] \
                [get_property $setup slack] [get_property $hold slack] \
                [get_full_name [get_property [get_property $setup startpoint] instance]]]
        }
    }
}

# Edit the placed database alone, for the equivalence proof and the floorplan check
if {$stage ne "6_1_finish"} {
    move_pins
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
    note "$stage: wrote $build_dir/$stage.odb and .def"
    close $output
    exit
}

# Set up the sign-off modes and corners
define_mode_scenes $corners 0
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read the released extraction
set handoff_dir $::env(HANDOFF_DIR)
foreach corner $corners {
    foreach scene [get_scenes *_$corner] {
        read_spef -corner [get_property $scene name] $start_dir/handoff/${design}_$corner.spef
    }
}
read_mode_constraints 0
path_slacks "before"

# Move the pins and route the three nets again
global_route -start_incremental
move_pins
foreach net [list $old_net $new_net $frame_net] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set congestion_report $report_dir/frame_lead_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [regexp {congestion:[1-9]} [exec cat $congestion_report]]} {
    error "eco_frame_lead: the global route left overflow, see $congestion_report"
}

# Route in detail. ECO_ROUTE_ARGS keeps a router that cures antennas with repeaters to
# metal alone, because the layout takes no new cell.
set stage_threads [ord::thread_count]
set_thread_count $::env(ROUTE_THREADS)
set drc_report $report_dir/frame_lead_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 \
    {*}$::env(ECO_ROUTE_ARGS)
set_thread_count $stage_threads

# Check the route
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/antennas_frame_lead.txt]
set faults [check_wiring]
note "route: $violations router violations, $antennas antenna violations, $faults wiring faults"

# Write the layout and netlists as the finish stage does
file mkdir $handoff_dir
write_def $build_dir/6_1_finish.def
set physical_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
lappend physical_cells $tap_cell
write_verilog -remove_cells $physical_cells $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/${design}_power.v

# Save, extract each corner and time the new path
save_corner_stage 6_1_finish $handoff_dir/$design
set record [open $report_dir/spef_rules.txt w]
foreach corner $corners {
    puts $record "${design}_$corner.spef [file tail [dict get $corner_rules $corner]]"
}
close $record
read_mode_constraints 0
path_slacks "after"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $report_dir/frame_lead_checks.txt
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
note "after: $misses slew and capacitance misses"
set negative 0
foreach scene [get_scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    note [format "after: %-22s worst setup %7.3f ns  worst hold %7.3f ns" [get_property $scene name] $setup $hold]
    if {$setup < 0 || $hold < 0} {
        incr negative
    }
}
close $output

# Keep a failed ECO under another name
if {$violations > 0 || $antennas > 0 || $faults > 0 || $misses > 0 || $negative > 0} {
    file rename -force $build_dir/6_1_finish.odb $build_dir/6_1_finish_failed.odb
    error "eco_frame_lead: the ECO left router violations, slew or capacitance misses or negative slack, see $report"
}
