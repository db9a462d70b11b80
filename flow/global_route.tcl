# Global routing

source [file join [file dirname [info script]] corners.tcl]
load_corners 5_1_hold {ss_100C_1v60 ff_n40C_1v95}

# Set the layer adjustments here alone, because the placer reads them too and would
# inflate the cells
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set map_script [file normalize [file join [file dirname [info script]] .. scripts congestion_map.py]]

# Stop on overflow, with a congestion map. The first routes only feed the repair's
# estimates, and every net is routed again after it, so overflow there is only reported.
proc stop_on_overflow {step {stop 1}} {
    set report $::congestion_report
    if {![file exists $report]} {
        puts "global_route: $step left no overflow"
        return
    }
    set file [open $report]
    set overflow 0
    foreach {match count} [regexp -all -inline {congestion:(\d+)} [read $file]] {
        incr overflow $count
    }
    close $file
    if {$overflow == 0} {
        puts "global_route: $step left no overflow"
        return
    }
    set def_file $::report_dir/congestion.def
    write_def $def_file
    exec python3 $::map_script $def_file $report \
        $::env(MACRO_VIEWS) $::report_dir/congestion.png >@ stdout 2>@ stderr
    if {!$stop} {
        puts "global_route: $step left an overflow of $overflow tracks, see $::report_dir/congestion.png;\
            every net is routed again after the repair"
        return
    }
    error "global_route: $step left an overflow of $overflow tracks, see $::report_dir/congestion.png"
}

# Route globally
set congestion_report $report_dir/congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report -verbose
stop_on_overflow "global_route" 0

# Repair on the global routes
estimate_parasitics -global_routing
foreach line [scene_slacks] {
    puts "global_route: before repair $line"
}
repair_design
repair_setup
repair_hold -global_routing
set_placement_padding -masters $placement_padding_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# Route every net again, because an incremental route of the repaired nets left overflow
file delete -force $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report -verbose
stop_on_overflow "global_route after repair"

# Repair once more on the final routes, which take some nets round the crowded channel
# east of the stores. Slew and capacitance keep a margin for the routed extraction.
estimate_parasitics -global_routing
puts [format "global_route: final routes: slew misses %d, capacitance misses %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
foreach line [scene_slacks] {
    puts "global_route: final routes: $line"
}
global_route -start_incremental
repair_setup
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin

# Put a buffer back at each input port whose net the repair gave logic, because sign-off wants
# a buffer between a port and logic. Setup repair at 9.09 ns moved reset synchronizers onto
# the reset pins' nets.
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
    if {[string match clk_* [get_name $port]]} continue
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] == 1 && [string match *__buf_* [get_property [get_property $loads instance] ref_name]]} continue
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $loads -buffer_name port_buffer -net_name port_buffer
    incr port_buffers
}
puts "global_route: $port_buffers input ports given their buffer back"
detailed_placement
check_placement -verbose
file delete -force $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
stop_on_overflow "global_route of the repaired nets"

# Repair antennas with a 30% margin, because the SRAM pins' gate area is an estimate
set antenna_cell sky130_fd_sc_hd__diode_2
set antennas_before [check_antennas]
repair_antennas $antenna_cell -ratio_margin 30
set antennas_after [check_antennas -report_file $report_dir/antennas_global_route.txt]
puts "global_route: antenna violations $antennas_before before repair, $antennas_after after"

estimate_parasitics -global_routing
foreach line [scene_slacks] {
    puts "global_route: after repair $line"
}

# Report slew and capacitance misses
report_check_types -max_slew -max_capacitance -violators -digits 3 > $report_dir/global_route_limits.txt
puts [format "global_route: slew misses %d, capacitance misses %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
save_corner_stage 5_2_global_route
