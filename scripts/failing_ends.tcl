# Setup ends by cause

source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(ENDS_STAGE)
load_stage $stage
if {[string compare $stage 4_1_cts] >= 0} {
    set ::clock_tree_built 1
    read_constraints
}
estimate_parasitics -placement

# Name the unit of a pin by its instance's first name
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^([A-Za-z0-9_]+(?:\\?\[[0-9]+\\?\])?)[./]} $name -> unit]} {
        return [string map {\\ {}} $unit]
    }
    return top
}

# Sort each failing end into a group
proc group_of {path} {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set end_name [get_full_name $end]
    if {[get_property $end is_port]} {
        return "outputs [regsub {\[.*} $end_name {}]"
    }
    set end_ref [get_property [get_property $end instance] ref_name]
    set start_ref [expr {[get_property $start is_port] ? "" : [get_property [get_property $start instance] ref_name]}]
    if {[string match *sdlclkp* $end_ref]} {
        return "gate enables"
    }
    if {[string match *sky130_sram* $end_ref]} {
        return "macro pins"
    }
    if {[get_property $start is_port]} {
        return "inputs [regsub {\[.*} [get_full_name $start] {}]"
    }
    if {[string match *sky130_sram* $start_ref]} {
        return "macro read data to [unit_of $end]"
    }
    return "registers [unit_of $end]"
}

# Take the ends under a slack bound, 0 unless ENDS_SLACK is set
set bound [expr {[info exists ::env(ENDS_SLACK)] ? $::env(ENDS_SLACK) : 0.0}]
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $bound]
set groups [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set key [group_of $path]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 0.0 1e9 {}]
    }
    lassign [dict get $groups $key] count total worst example
    if {$slack < $worst} {
        set example [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        set worst $slack
    }
    dict set groups $key [list [incr count] [expr {$total + $slack}] $worst $example]
}

set report $report_dir/failing_ends_${stage}_$bound.txt
set file [open $report w]
puts $file [format "%-40s %6s %9s %11s  %s" group ends worst tns "worst path"]
foreach key [lsort -command {apply {{a b} {
        expr {[lindex [dict get $::groups $a] 2] < [lindex [dict get $::groups $b] 2] ? -1 : 1}}}} [dict keys $groups]] {
    lassign [dict get $groups $key] count total worst example
    set line [format "%-40s %6d %9.3f %11.3f  %s" $key $count $worst $total [join $example " -> "]]
    puts $file $line
    puts "failing_ends: $line"
}
puts $file [format "%-40s %6d %9.3f %11.3f" total [llength $paths] [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $file
puts "failing_ends: [llength $paths] ends under $bound ns in [dict size $groups] groups, wrote $report"
