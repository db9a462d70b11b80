# Placed timing report

source [file join [file dirname [info script]] common.tcl]
load_stage 3_4_detail_place
estimate_parasitics -placement

set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdf*"]
set report $report_dir/place_timing.txt

# Report setup at ss: the worst paths, then those into clock gates and scan inputs
puts "report_place: [llength $scan_flops] scan flops, [llength $gates] clock gates"
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -to [get_pins -of_objects $gates -filter "name == GATE"] \
    -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -to [get_pins -of_objects $scan_flops -filter "name == SCD"] \
    -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
report_design_area >> $report
puts "report_place: wrote $report"
