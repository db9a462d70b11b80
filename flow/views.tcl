# Abstract and timing views

source [file join [file dirname [info script]] corners.tcl]
set corner $::env(VIEW_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set spef $handoff_dir/${design}_$corner.spef
if {![file readable $spef]} {
    error "views: cannot read $spef"
}

# Load one corner alone, because with several the fast view takes the slow clock-to-output
read_corner_libraries [list $corner]
read_db $build_dir/6_1_finish.odb

# Drop the port drivers from the functional SDC, because a timing model would count them
# into every arc
set view_dir $build_dir/views
file mkdir $view_dir
set sdc_copy $view_dir/func_no_drivers.sdc
set input [open $::env(SDC_FILE)]
set output [open $sdc_copy w]
set drivers {}
foreach line [split [read $input] "\n"] {
    if {[string match "set_driving_cell *" [string trim $line]]} {
        lappend drivers [string trim $line]
        continue
    }
    puts $output $line
}
close $input
close $output
if {[llength $drivers] == 0} {
    error "views: no set_driving_cell line found in $::env(SDC_FILE)"
}
set ::clock_tree_built 1
read_sdc $sdc_copy
read_spef $spef

# Write the Liberty view
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
puts "views: wrote $handoff_dir/${design}_$corner.lib"

# Record the port slacks with the drivers restored
foreach line $drivers {
    eval $line
}
set figures $view_dir/port_slack_$corner.txt
set file [open $figures w]
set count 0
foreach port [get_ports $::env(VIEW_CHECK_PORTS)] {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
        set slacks [lmap end [find_timing_paths $direction $port -path_delay $delay] {get_property $end slack}]
        set slack [expr {[llength $slacks] ? [format %.4f [tcl::mathfunc::min {*}$slacks]] : "untimed"}]
        puts $file "[get_full_name $port] $delay $slack"
        incr count
    }
}
close $file
puts "views: wrote $count port slacks to $figures"

# Write the abstract at tt
if {$corner eq "tt_025C_1v80"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
    puts "views: wrote $handoff_dir/$design.lef"
}
