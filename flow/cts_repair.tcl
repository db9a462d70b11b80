# Setup repair after the clock trees

source [file join [file dirname [info script]] common.tcl]
load_stage 4_1_cts

# Read the constraints again to propagate the clocks
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set report $report_dir/cts_repair.txt
set file [open $report w]
set dac_ports [get_ports {dac_data[*] dac_frame}]
proc slack_line {label} {
    return [format "%-14s wns %8.3f ns  tns %10.3f ns  DAC output slack %7.3f ns" $label \
        [sta::worst_slack -max] [sta::total_negative_slack -max] \
        [tcl::mathfunc::min {*}[lmap port $::dac_ports {get_property $port slack_max}]]]
}
set line [slack_line "before repair"]
puts $file $line
puts "cts_repair: $line"

# Repair the design, then setup
repair_design
repair_setup

# Legalize
set_placement_padding -masters $placement_padding_cell -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set line [slack_line "after repair"]
puts $file $line
puts "cts_repair: $line"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay max -to $dac_ports -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
close $file

save_stage 4_2_cts_repair
