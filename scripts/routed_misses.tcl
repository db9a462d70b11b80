# Setup and hold misses of a routed stage, one corner a session

source [file join [file dirname [info script]] .. flow corners.tcl]

proc fail {message} {
    puts "routed_misses: FAIL: $message"
    exit 1
}

set corner $::env(MISSES_CORNER)
set stage $::env(MISSES_STAGE)
set report $::env(MISSES_FILE)
if {![dict exists $corner_libs $corner]} {
    fail "unknown corner $corner"
}
set database $build_dir/$stage.odb
set spef $build_dir/${stage}_$corner.spef
foreach file [list $database $spef {*}[dict values $modes]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Load the stage with the flow's own view of the modes
puts "routed_misses: reading $database"
load_corners $stage [list $corner]
puts "routed_misses: reading $spef"
foreach scene [get_scenes] {
    read_spef -corner [get_property $scene name] $spef
}

# Read the constraints again, because port delays follow the extracted tree
read_mode_constraints 1

# List every end under zero slack in each scene, and a count line that the gate requires
set file [open $report a]
puts $file "stage $stage corner $corner"
foreach scene [get_scenes] {
    set name [get_property $scene name]
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0]
        set worst [expr {[sta::worst_slack_scene $scene $delay] * 1e9}]
        foreach path $paths {
            puts $file [format "miss %s %s %.4f %s" $name $check [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
        puts $file [format "ends %s %s %d worst %.4f" $name $check [llength $paths] $worst]
        puts [format "routed_misses: %s %s: %d ends under 0 ns, worst %.3f ns" $name $check [llength $paths] $worst]
    }
}
close $file
puts "routed_misses: wrote $report"
