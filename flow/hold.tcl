# Hold repair

source [file join [file dirname [info script]] corners.tcl]
load_corners 4_2_cts_repair {ss_100C_1v60 ff_n40C_1v95}
estimate_parasitics -placement

# Report slack before repair
set report $report_dir/hold_repair.txt
set file [open $report w]
puts $file "Before hold repair"
foreach line [scene_slacks] {
    puts $file $line
    puts "hold: $line"
}

# Repair hold
set block [ord::get_db_block]
set before [lmap inst [$block getInsts] {$inst getName}]
repair_hold -placement

# Find the added cells
set unit [$block getDbUnitsPerMicron]
foreach name $before {
    set old($name) 1
}
foreach inst [$block getInsts] {
    if {![info exists old([$inst getName])]} {
        set added_insts([$inst getName]) $inst
    }
}

# Classify the end a chain pads
proc padded_end {inst} {
    for {set step 0} {$step < 100} {incr step} {
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq ""} {
            return "no output net"
        }
        if {[llength [$net getBTerms]] > 0} {
            return "output port"
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[info exists ::added_insts([$load getName])]} {
                set next $load
                continue
            }
            set master [[$load getMaster] getName]
            if {[string match sky130_sram_* $master]} {
                return "SRAM input"
            }
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return "scan input"
            }
            if {[string match *.first_stage* [$load getName]]} {
                return "synchronizer first stage"
            }
            if {[regexp {__s?df} $master]} {
                return "other register input"
            }
            return "logic input"
        }
        if {$next eq ""} break
        set inst $next
    }
    return "unknown"
}

# Count the added cells by master and end
set added 0
set added_area 0.0
set by_master {}
set by_end {}
foreach name [array names added_insts] {
    set inst $added_insts($name)
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    incr added
    set added_area [expr {$added_area + $area}]
    foreach table {by_master by_end} key [list [$master getName] [padded_end $inst]] {
        if {![dict exists [set $table] $key]} {
            dict set $table $key {0 0.0}
        }
        lassign [dict get [set $table] $key] count sum
        dict set $table $key [list [incr count] [expr {$sum + $area}]]
    }
}

puts $file "\nAfter hold repair (margin $hold_margin ns)"
foreach line [scene_slacks] {
    puts $file $line
    puts "hold: $line"
}
foreach {title table} {"master" by_master "end that they pad" by_end} {
    puts $file "\nCells added by hold repair, by $title"
    foreach key [lsort [dict keys [set $table]]] {
        lassign [dict get [set $table] $key] count sum
        set line [format "%-34s %6d  %10.1f um2" $key $count $sum]
        puts $file $line
        puts "hold: $line"
    }
}
set line [format "%-34s %6d  %10.1f um2" total $added $added_area]
puts $file $line
puts "hold: $line"
puts $file "\nWorst hold paths at the fast corner"
close $file
foreach mode [dict keys $modes] {
    report_checks -path_delay min -scenes [get_scenes ${mode}_ff_n40C_1v95] -group_path_count 3 \
        -format full_clock_expanded -digits 3 >> $report
}

# Legalize
set_placement_padding -masters $placement_padding_cell -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_corner_stage 5_1_hold
