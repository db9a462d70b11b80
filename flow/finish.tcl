# Fill and hand-off views

source [file join [file dirname [info script]] corners.tcl]
load_corners 5_4_eco {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} 0

# Fill the rows
set fill_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
filler_placement $fill_cells
check_placement -verbose

# Connect the supply pins
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

# Check the fill against the router's rules
set drc_report $report_dir/finish_drc.rpt
detailed_route -check_only -output_drc $drc_report
set violations [drt::detailed_route_num_drvs]
puts "finish: $violations router violations after fill"
if {$violations > 0} {
    error "finish: fill left $violations violations, see $drc_report"
}

# Write the layout and netlists
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
write_def $build_dir/6_1_finish.def
set physical_cells [concat $fill_cells [list $tap_cell]]
write_verilog -remove_cells $physical_cells $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/${design}_power.v

# Save and extract each corner
save_corner_stage 6_1_finish $handoff_dir/$design

# Record the extraction rules
set record [open $report_dir/spef_rules.txt w]
foreach scene [get_scenes func_*] {
    set corner [regsub {^func_} [get_property $scene name] {}]
    set spef $handoff_dir/${design}_$corner.spef
    if {![file exists $spef]} {
        error "finish: no SPEF file for $corner"
    }
    puts $record "[file tail $spef] [file tail [dict get $corner_rules $corner]]"
    puts "finish: [file tail $spef] extracted with [file tail [dict get $corner_rules $corner]]"
}
close $record
