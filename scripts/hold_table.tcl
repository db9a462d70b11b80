# Hold table by mode and path group, one corner a session

source [file join [file dirname [info script]] .. flow corners.tcl]

proc fail {message} {
    puts "hold_table: $message"
    exit 1
}

set corner $::env(HOLD_CORNER)
if {![dict exists $corner_libs $corner]} {
    fail "unknown corner $corner"
}
set database $build_dir/6_1_finish.odb
set spef $::env(HANDOFF_DIR)/${design}_$corner.spef
set report $::env(HOLD_TABLE_FILE)
foreach file [list $database $spef {*}[dict values $modes]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Load the routed layout
puts "hold_table: reading $database"
read_corner_libraries [list $corner]
read_db $database
dict for {mode sdc} $modes {
    puts "hold_table: reading $sdc for $mode"
}
define_mode_scenes [list $corner] 0
puts "hold_table: reading $spef"
read_spef $spef

# Read the constraints again, because port delays follow the extracted tree
dict for {mode sdc} $modes {
    puts "hold_table: reading $sdc again for $mode"
    read_sdc -mode $mode $sdc
}
set_mode func

# Sort the registers into domains by functional clock, because shift mode has one clock
set_mode func
set domains {clk_core clk_echo clk_cal clk_ring}
foreach clock $domains {
    set clock_pins($clock) [all_registers -clock $clock -clock_pins]
    set data_pins($clock) [all_registers -clock $clock -data_pins]
    puts "hold_table: $clock has [llength $clock_pins($clock)] register clock pins"
    if {[llength $clock_pins($clock)] == 0} {
        fail "no register found on $clock"
    }
}

# Find the ends of each group
set first_stages [get_cells *.first_stage*]
set macros [get_cells -filter "ref_name =~ sky130_sram_*"]
set scan_flops [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdf*"]
set macro_inputs [lmap pin [get_pins -of_objects $macros -filter "direction == input"] {
    expr {[string match clk* [get_property $pin lib_pin_name]] ? [continue] : $pin}
}]
set scan_inputs [get_pins -of_objects $scan_flops -filter "lib_pin_name == SCD"]
puts "hold_table: [llength $first_stages] synchronizer first stages, [llength $macro_inputs] SRAM inputs, [llength $scan_inputs] scan inputs"
if {[llength $first_stages] == 0 || [llength $macro_inputs] == 0 || [llength $scan_inputs] == 0} {
    fail "a group of ends is empty"
}
set first_stage_clocks [get_pins -of_objects $first_stages -filter "is_clock == true"]
set first_stage_data [get_pins -of_objects $first_stages -filter "direction == input && is_clock == false"]

# Worst hold slack over the paths that a search finds, with the endpoint, or none
proc worst {scene args} {
    set worst ""
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack {*}$args] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

# Least of the figures that were found, or none
proc least {args} {
    set least ""
    foreach figure $args {
        if {$figure ne "" && ($least eq "" || [lindex $figure 0] < [lindex $least 0])} {
            set least $figure
        }
    }
    return $least
}

# Time each group in each mode
set rows {}
set misses 0
foreach mode [dict keys $modes] {
    set scene [get_scenes ${mode}_$corner]

    # Find the crossings
    set crossing [least [worst $scene -to $first_stage_data] [worst $scene -from $first_stage_clocks]]
    if {$mode eq "shift"} {
        foreach clock $domains {
            set others [concat {*}[lmap other $domains {
                expr {$other eq $clock ? [continue] : $data_pins($other)}
            }]]
            set between [worst $scene -from $clock_pins($clock) -to $others]
            if {$between eq ""} {
                fail "shift has no timed path from $clock to the other domains"
            }
            puts [format "hold_table: shift, from %s to the other domains: %.3f ns at %s" $clock {*}$between]
            set crossing [least $crossing $between]
        }
    }
    set macro [worst $scene -to $macro_inputs]
    set scan [worst $scene -to $scan_inputs]

    # The search over every group must find the scene's worst slack
    set overall [worst $scene]
    set scene_worst [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    if {$overall eq "" || abs([lindex $overall 0] - $scene_worst) > 0.0005} {
        fail [format "$mode: the search found %s, the scene's worst hold slack is %.3f ns" \
            [expr {$overall eq "" ? "no path" : [format "%.3f ns" [lindex $overall 0]]}] $scene_worst]
    }

    # Fail a group with no timed path, except scan paths in the functional mode
    foreach group {crossing macro scan overall} {
        set figure [set $group]
        if {$figure eq ""} {
            if {$group eq "scan" && $mode eq "func"} {
                lappend rows [list $mode $corner $group untimed "scan_en holds every scan flop on its data input"]
                continue
            }
            puts "hold_table: $mode $group has no timed path"
            incr misses
            lappend rows [list $mode $corner $group none ""]
            continue
        }
        lassign $figure slack endpoint
        if {$slack < 0} {
            puts "hold_table: $mode $group misses hold by [format %.3f [expr {-$slack}]] ns at $endpoint"
            incr misses
        }
        lappend rows [list $mode $corner $group [format %.3f $slack] $endpoint]
    }
}

# Write the rows, with a header when the table is new
set new [expr {![file exists $report]}]
set file [open $report a]
set format "%-6s %-14s %-9s %8s  %s"
if {$new} {
    puts $file "Worst hold slack in ns on the routed layout, by mode, corner and group of paths, with the"
    puts $file "SPEF that the finish stage extracted for each corner and the constraints of each mode."
    puts $file "Crossing paths run into or out of a synchronizer's first stage, and in shift mode also"
    puts $file "between the trees of the four clocks. Macro paths end at an SRAM input, scan paths at a"
    puts $file "scan flop's scan input, and overall is the worst path of the mode."
    puts $file ""
    puts $file [format $format mode corner group slack endpoint]
}
foreach row $rows {
    set line [format $format {*}$row]
    puts $file $line
    puts "hold_table: $line"
}
close $file
if {$misses > 0} {
    fail "$misses misses at $corner"
}
