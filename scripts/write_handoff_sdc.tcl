# Hand-off constraints for one mode at one corner

source [file join [file dirname [info script]] .. flow corners.tcl]

proc fail {message} {
    puts "handoff_sdc: $message"
    exit 1
}

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
if {![dict exists $modes $mode] || ![dict exists $corner_libs $corner]} {
    fail "unknown mode $mode or corner $corner"
}
set sdc [dict get $modes $mode]
set handoff_dir $::env(HANDOFF_DIR)
set database $build_dir/6_1_finish.odb
set spef $handoff_dir/${design}_$corner.spef
# A second grade's file carries the grade in its name
set grade [expr {[info exists ::env(HANDOFF_GRADE)] && $::env(HANDOFF_GRADE) ne "" ? "_$::env(HANDOFF_GRADE)" : ""}]
set output $handoff_dir/${design}_${mode}${grade}_$corner.sdc
foreach file [list $sdc $database $spef] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Split the SDC into commands
set input [open $sdc]
set commands {}
set pending ""
foreach line [split [read $input] "\n"] {
    if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
        lappend commands $line
        continue
    }
    append pending $line
    if {[info complete $pending]} {
        lappend commands $pending
        set pending ""
    } else {
        append pending "\n"
    }
}
close $input
if {$pending ne ""} {
    fail "$sdc ends inside a command"
}

# Sort the commands
set means [dict create]
set kept {}
set rewritten 0
foreach command $commands {
    set text [string trim $command]
    if {[regexp {^source\s+\S*/signoff/sdc\.tcl$} $text]} {
        continue
    }
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> name clock]} {
        dict set means $name $clock
        continue
    }
    if {[regexp {^if\s+\{\[info exists ::clock_tree_built\]} $text]} {
        if {![regexp {\{\s*set_propagated_clock \[all_clocks\]\s*\}$} $text]} {
            fail "cannot read the clock tree condition: $text"
        }
        lappend kept [list fixed "set_propagated_clock \[all_clocks\]"]
        continue
    }
    if {[regexp {^(set_(?:input|output)_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $text -> verb name rest]} {
        if {![dict exists $means $name]} {
            fail "\$$name is used before it is set: $text"
        }
        set options {}
        while {[regexp {^(-\w+)\s+(.*)$} $rest -> option rest]} {
            if {$option ni {-max -min -rise -fall -add_delay}} {
                fail "cannot rewrite $option in: $text"
            }
            lappend options $option
        }
        if {![regexp {^(-?[0-9.]+)\s+(\[get_ports .*\])$} $rest -> value objects]} {
            fail "cannot find the delay and ports in: $text"
        }
        # A delay for both sides becomes one for each, since they count from different arrivals
        set sides [expr {"-max" in $options || "-min" in $options ? [list {}] : {-max -min}}]
        foreach side $sides {
            lappend kept [list mean $verb [dict get $means $name] [concat $options $side] $value $objects]
            incr rewritten
        }
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built|\{\*\}|/opt/} $text]} {
        fail "cannot make this command stand alone: $text"
    }
    lappend kept [list text $command]
}
puts "handoff_sdc: $sdc has $rewritten port delays from the mean clock arrival of [lsort -unique [dict values $means]]"

# Time the routed layout at this corner in the project's mode
puts "handoff_sdc: reading $database"
read_corner_libraries [list $corner]
read_db $database
set ::clock_tree_built 1
set liberty [list [dict get $corner_libs $corner] {*}$macro_libs]
set_mode project
define_scene project -mode project -liberty $liberty
read_sdc -mode project $sdc
puts "handoff_sdc: reading $spef"
read_spef $spef

# Read the constraints again, because the reference pins follow the extracted tree
read_sdc -mode project $sdc

# Find each clock's reference register and its early and late arrival
set latency [dict create]
foreach clock [lsort -unique [dict values $means]] {
    set mean [mean_clock_arrival $clock]
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$mean <= 0.0 || $at < 0} {
        fail "$clock has no propagated arrival at its registers"
    }
    set pin [lindex $words $at+1]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $early > $late} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    dict set latency $clock [dict create pin [get_full_name $pin] mean $mean early $early late $late]
    puts [format "handoff_sdc: %s mean arrival %.3f ns at %s, nearest register %s at %.3f ns early and %.3f ns late" \
        $clock $mean $corner [get_full_name $pin] $early $late]
}

# Write the stand-alone file. An input delay adds the late arrival for setup and the
# early one for hold, and an output delay the other way round.
set file [open $output w]
set first 1
foreach item $kept {
    switch [lindex $item 0] {
        text {
            set command [lindex $item 1]
            if {$first && [string match "#*" $command]} {
                puts $file "$command at $corner, as handed off"
                puts $file "# Written by scripts/write_handoff_sdc.tcl from $sdc and the routed layout; do not edit"
            } else {
                puts $file $command
            }
        }
        fixed {
            puts $file "# The clock trees are built, and the port delays below count their latency"
            puts $file [lindex $item 1]
        }
        mean {
            lassign $item kind verb clock options value objects
            set input [expr {$verb eq "set_input_delay"}]
            set hold [expr {"-min" in $options}]
            set side [expr {$input == $hold ? "early" : "late"}]
            set arrival [dict get $latency $clock $side]
            set delay [expr {$input ? $value + $arrival : $value - $arrival}]
            puts $file [format "# %s ns from %s at %s, %s arrival %.3f ns at %s (mean of its registers %.3f ns)" \
                [string trim "[join $options] $value"] $clock [dict get $latency $clock pin] $side $arrival $corner \
                [dict get $latency $clock mean]]
            puts $file [string map {"  " " "} [format "%s -clock %s %s %.3f %s" $verb $clock [join $options] $delay $objects]]
        }
    }
    set first 0
}
close $file
puts "handoff_sdc: wrote $output"

# Time the written file in a second mode. The parasitics are read again, because the
# first reading covered only the scenes then defined.
set_mode handoff
define_scene handoff -mode handoff -liberty $liberty
read_sdc -mode handoff $output
read_spef $spef

# Compare the port slacks with the project's. The written file must not be optimistic
# beyond its 1 ps rounding, but may be pessimistic because it loses reconvergence credit.
set rounding 0.001
set compared 0
set optimistic ""
set pessimistic ""
foreach item $kept {
    if {[lindex $item 0] ne "mean"} continue
    lassign $item kind verb clock options value objects
    set direction [expr {$verb eq "set_input_delay" ? "-from" : "-to"}]
    set delay [expr {"-min" in $options ? "min" : "max"}]
    foreach port [subst $objects] {
        set slacks {}
        foreach scene {project handoff} {
            set found [lmap end [find_timing_paths $direction $port -path_delay $delay -scenes [get_scenes $scene]] {
                get_property $end slack
            }]
            lappend slacks [expr {[llength $found] ? [tcl::mathfunc::min {*}$found] : ""}]
        }
        lassign $slacks project handoff
        if {($project eq "") != ($handoff eq "")} {
            fail "[get_full_name $port] $delay is timed in one mode only"
        }
        if {$project eq ""} continue
        incr compared
        set entry [list [expr {$handoff - $project}] "[get_full_name $port] $delay"]
        if {$optimistic eq "" || [lindex $entry 0] > [lindex $optimistic 0]} {
            set optimistic $entry
        }
        if {$pessimistic eq "" || [lindex $entry 0] < [lindex $pessimistic 0]} {
            set pessimistic $entry
        }
    }
}
if {$compared == 0} {
    if {$rewritten > 0} {
        fail "no rewritten port delay is timed"
    }
    puts "handoff_sdc: no port delay counts from the mean arrival in $mode"
    exit 0
}
puts [format "handoff_sdc: %d port checks against the project's timing: at most %+.3f ns (%s) and at least %+.3f ns (%s)" \
    $compared {*}$optimistic {*}$pessimistic]
if {[lindex $optimistic 0] > $rounding} {
    fail "the written delays are optimistic at [lindex $optimistic 1]"
}
