# Removal from the reset pins

source [file join [file dirname [info script]] .. flow corners.tcl]

proc fail {message} {
    puts "reset_removal: $message"
    exit 1
}

set corner $::env(REMOVAL_CORNER)
if {![dict exists $corner_libs $corner]} {
    fail "unknown corner $corner"
}
set synchronizers $::env(REMOVAL_SYNCHRONIZERS)
set database $build_dir/6_1_finish.odb
set spef $::env(HANDOFF_DIR)/${design}_$corner.spef
set report $::env(REMOVAL_FILE)
foreach file [list $database $spef {*}[dict values $modes]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Copy constraints without the exception
set copy_dir $build_dir/checks/reset_removal
file mkdir $copy_dir
dict for {mode sdc} $modes {
    set input [open $sdc]
    set lines [split [read $input] "\n"]
    close $input
    set dropped 0
    set output [open $copy_dir/$mode.sdc w]
    foreach line $lines {
        if {[regexp {^set_false_path -hold -from \[get_ports [^]]*rst_} $line]} {
            incr dropped
            continue
        }
        puts $output $line
    }
    close $output
    if {$dropped == 0} {
        fail "$mode: $sdc has no hold exception on a reset pin"
    }
    puts "reset_removal: $mode: timing without $dropped hold exceptions on reset pins"
    dict set modes $mode $copy_dir/$mode.sdc
}

# Load the routed layout
read_corner_libraries [list $corner]
read_db $database
define_mode_scenes [list $corner] 0
read_spef $spef

# Read the constraints again, because port delays follow the extracted tree
dict for {mode sdc} $modes {
    read_sdc -mode $mode $sdc
}

# Time removal from each pin
set resets [get_ports rst_*]
if {[llength $resets] == 0} {
    fail "no reset pin found"
}
set rows {}
set misses 0
foreach mode [dict keys $modes] {
    set scene [get_scenes ${mode}_$corner]
    foreach port $resets {
        set name [get_full_name $port]
        set paths [find_timing_paths -path_delay min -scenes $scene -from $port \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            fail "$mode: no timed path from $name"
        }
        set worst [dict create synchronizer "" other ""]
        foreach path $paths {
            set endpoint [get_full_name [get_property $path endpoint]]
            set group other
            foreach pattern $synchronizers {
                if {[string match $pattern $endpoint]} {
                    set group synchronizer
                }
            }
            if {[dict get $worst $group] eq ""} {
                dict set worst $group [list [get_property $path slack] $endpoint]
            }
        }

        # Judge every end but the synchronizers, whose second stage absorbs a late release
        dict for {group figure} $worst {
            if {$figure eq ""} {
                lappend rows [list $mode $corner $name $group none ""]
                continue
            }
            lassign $figure slack endpoint
            if {$group eq "other" && $slack < 0} {
                puts "reset_removal: $mode $name misses removal by [format %.3f [expr {-$slack}]] ns at $endpoint"
                incr misses
            }
            lappend rows [list $mode $corner $name $group [format %.3f $slack] $endpoint]
        }
    }
}

# Write the rows
set new [expr {![file exists $report]}]
set file [open $report a]
set format "%-6s %-14s %-11s %-13s %8s  %s"
if {$new} {
    puts $file "Worst removal slack in ns from each reset pin on the routed layout, timed without the"
    puts $file "constraints' hold exception on the reset pins, with the SPEF that the finish stage"
    puts $file "extracted for each corner. Synchronizer ends are the reset synchronizers' own flip-flops"
    puts $file "($synchronizers), which are reported and not judged. Other ends must not miss."
    puts $file ""
    puts $file [format $format mode corner pin ends slack endpoint]
}
foreach row $rows {
    set line [format $format {*}$row]
    puts $file $line
    puts "reset_removal: $line"
}
close $file
if {$misses > 0} {
    fail "$misses misses at $corner"
}
puts "reset_removal: every end but the synchronizers holds at $corner"
