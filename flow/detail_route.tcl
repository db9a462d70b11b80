# Detailed routing

source [file join [file dirname [info script]] corners.tcl]
load_corners 5_2_global_route {ss_100C_1v60 ff_n40C_1v95}
set stage_threads [ord::thread_count]
set_thread_count $::env(ROUTE_THREADS)

# Route in detail
set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set_thread_count $stage_threads

# Check the route
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/antennas_detail_route.txt]
set faults [check_wiring]
puts "detail_route: $violations router violations, $antennas antenna violations, $faults wiring faults"

save_corner_stage 5_3_detail_route $build_dir/5_3_detail_route
if {$violations > 0 || $antennas > 0 || $faults > 0} {
    file rename -force $build_dir/5_3_detail_route.odb $build_dir/5_3_detail_route_failed.odb
    error "detail_route: the route is not clean, see $drc_report"
}
