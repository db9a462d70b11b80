# Trial clock tree

source [file join [file dirname [info script]] common.tcl]
load_stage 3_4_detail_place
estimate_parasitics -placement

# Build the trial trees. The main flow does not continue from this stage.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    {*}$::env(CTS_ARGS)
set_placement_padding -masters $placement_padding_cell -left 1 -right 1
detailed_placement

# Read the constraints again to propagate the clocks
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set report $report_dir/cts_trial.txt
report_clock_latency -digits 3 > $report
report_clock_skew -digits 3 >> $report

# Report the DAC paths and clock arrival
set dac_ports [get_ports {dac_data[*] dac_frame}]
report_checks -path_delay max -to $dac_ports -format full_clock_expanded -digits 3 >> $report
set arrivals {}
foreach pin [get_fanin -to $dac_ports -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set dac_slack [tcl::mathfunc::min {*}[lmap port $dac_ports {get_property $port slack_max}]]
set lines {}
foreach clock {clk_core clk_echo clk_cal clk_ring} {
    set latencies [lmap pin [all_registers -rise_clock $clock -clock_pins] {
        get_property $pin arrival_max_rise
    }]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    lappend lines [format "%-8s %5d registers, insertion %.3f to %.3f ns, mean %.3f ns" $clock \
        [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $mean]
}
lappend lines \
    [format "DAC registers           %d" [llength $arrivals]] \
    [format "DAC clock arrival       %.3f to %.3f ns (target %.1f ns)" \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $dac_clock_target] \
    [format "DAC output slack        %.3f ns" $dac_slack]
set file [open $report a]
foreach line $lines {
    puts $file $line
    puts "cts_trial: $line"
}
close $file

save_stage 4_1_cts_trial
