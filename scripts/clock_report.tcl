# Clock tree report for one corner

source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
puts "clock_report: $stage at $corner"

# Read the corner's libraries
read_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach macro $macro_masters {
    read_liberty $::env(MACRO_VIEWS)/${macro}_TT_1p8V_25C.lib
}
read_db $build_dir/$stage.odb

# Read the parasitics before the constraints, because port delays follow the tree
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne ""} {
    if {![file readable $spef]} {
        error "clock_report: cannot read $spef"
    }
    read_spef $spef
    puts "clock_report: parasitics from $spef"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {$spef eq ""} {
    set_wire_values
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
    puts "clock_report: parasitics estimated from the placement"
}

# Set the insertion and skew limits
set limits [dict create \
    clk_core [list $::env(CORE_INSERTION_LIMIT) $::env(CORE_SKEW_LIMIT)] \
    clk_echo [list $::env(SHORT_INSERTION_LIMIT) $::env(SHORT_SKEW_LIMIT)] \
    clk_cal [list $::env(SHORT_INSERTION_LIMIT) $::env(SHORT_SKEW_LIMIT)]]

set lines {}
set failures 0
proc show {text} {
    set line [format "%-14s %s" $::corner $text]
    lappend ::lines $line
    puts "clock_report: $line"
}

proc judge {text pass} {
    set verdict [expr {$pass ? "PASS" : "FAIL"}]
    if {!$pass} {
        incr ::failures
    }
    set line [format "%-14s %-78s %s" $::corner $text $verdict]
    lappend ::lines $line
    puts "clock_report: $line"
}

proc max_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Report insertion and skew
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"]
set core_mean 0.0
foreach clock {clk_core clk_echo clk_cal clk_ring} {
    set port_net [get_nets -of_objects [get_ports $clock]]
    set pins [all_registers -rise_clock $clock -clock_pins]
    if {$clock eq "clk_core"} {
        set pins [concat $pins $macro_clock_pins]
    }
    if {[llength $pins] == 0} {
        judge "$clock has no sinks" 0
        continue
    }

    # Count the sinks that hang on the pin's own net, with no tree between
    set bare 0
    foreach pin [get_pins -of_objects $port_net -filter "direction==input"] {
        if {[get_property $pin is_register_clock] || $pin in $macro_clock_pins} {
            incr bare
        }
    }
    show [format "%-8s %d of %d sinks on the pin's own net" $clock $bare [llength $pins]]

    set latencies [lmap pin $pins {get_property $pin arrival_max_rise}]
    set earliest [tcl::mathfunc::min {*}$latencies]
    set latest [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set skew [expr {$latest - $earliest}]
    set text [format "%-8s insertion %.3f min %.3f mean %.3f max ns over %d sinks" $clock $earliest $mean $latest [llength $pins]]
    if {[dict exists $limits $clock]} {
        lassign [dict get $limits $clock] insertion_limit skew_limit
        judge [format "%s, limit %.2f" $text $insertion_limit] [expr {$latest <= $insertion_limit}]
        judge [format "%-8s skew %.3f ns, limit %.2f" $clock $skew $skew_limit] [expr {$skew <= $skew_limit}]
    } else {
        show $text
        show [format "%-8s skew %.3f ns" $clock $skew]
    }
    if {$clock eq "clk_core"} {
        set core_mean $mean
    }

    # Report the worst slew in the tree and at the sinks
    set tree_worst 0.0
    set tree_pin ""
    set nets [list $port_net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            if {[dict exists $seen [get_full_name $pin]]} continue
            dict set seen [get_full_name $pin] 1
            if {[get_property $pin is_register_clock] || $pin in $macro_clock_pins} continue
            set slew [max_slew $pin]
            if {$slew > $tree_worst} {
                set tree_worst $slew
                set tree_pin $pin
            }
            foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
                lappend nets [get_nets -of_objects $output]
            }
        }
    }
    set sink_worst -1.0
    foreach pin $pins {
        set slew [max_slew $pin]
        if {$slew > $sink_worst} {
            set sink_worst $slew
            set sink_pin $pin
        }
    }
    set tree_name [expr {$tree_pin eq "" ? "none" : [get_full_name $tree_pin]}]
    show [format "%-8s slew %.3f ns at most in the tree (%s), %.3f ns at the sinks (%s)" \
        $clock $tree_worst $tree_name $sink_worst [get_full_name $sink_pin]]
}

# Report the DAC registers' clock against the mean
set dac_pins [lmap pin [get_fanin -to [get_ports {dac_data[*] dac_frame}] -startpoints_only -flat] {
    expr {[get_property $pin is_register_clock] ? $pin : [continue]}
}]
if {[llength $dac_pins] == 0} {
    judge "no DAC registers found" 0
} else {
    set dac [lmap pin $dac_pins {get_property $pin arrival_max_rise}]
    set low [expr {[tcl::mathfunc::min {*}$dac] - $core_mean}]
    set high [expr {[tcl::mathfunc::max {*}$dac] - $core_mean}]
    show [format "DAC registers %d at %.3f to %.3f ns, %+.3f to %+.3f ns from the mean" \
        [llength $dac] [tcl::mathfunc::min {*}$dac] [tcl::mathfunc::max {*}$dac] $low $high]
    set names [lmap pin $dac_pins {get_full_name $pin}]
    set others [lmap pin [concat [all_registers -rise_clock clk_core -clock_pins] $macro_clock_pins] {
        expr {[get_full_name $pin] in $names ? [continue] : [get_property $pin arrival_max_rise]}
    }]
    show [format "clk_core without the DAC registers: insertion %.3f min %.3f max ns, skew %.3f ns" \
        [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others] \
        [expr {[tcl::mathfunc::max {*}$others] - [tcl::mathfunc::min {*}$others]}]]
}

set report $report_dir/clock_$corner.txt
set file [open $report w]
puts $file "Clock trees of $stage at $corner"
foreach line $lines {
    puts $file $line
}
close $file
puts "clock_report: $failures failed, wrote $report"
exit [expr {$failures > 0}]
