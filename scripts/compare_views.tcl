# Liberty view against the routed block, one corner a session

proc fail {message} {
    puts "compare_views: $message"
    exit 1
}

set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set build_dir $::env(BUILD_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set view $handoff_dir/${design}_$corner.lib
set netlist $handoff_dir/$design.v
set sdc $handoff_dir/${design}_func_$corner.sdc
set figures $build_dir/views/port_slack_$corner.txt
set report $build_dir/reports/view_check_$corner.txt
foreach file [list $cell_lib $view $netlist $sdc $figures] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# The view's tables interpolate between their slew and load points, which costs up to about
# 10 ps at ss on these ports. A wrong corner or a lost arc costs a hundred or more.
set tolerance 0.020

# Read the routed block's port slacks, one line a port and side
set routed [dict create]
set input [open $figures]
set number 0
while {[gets $input line] >= 0} {
    incr number
    if {![regexp {^(\S+) (max|min) (-?[0-9]+\.[0-9]+|untimed)$} $line -> port side slack]} {
        fail "$figures line $number is not understood: $line"
    }
    dict set routed $port $side $slack
}
close $input
if {[dict size $routed] == 0} {
    fail "$figures holds no port"
}

# Wrap the view in a top with the block's ports, taken from the routed netlist's header
set input [open $netlist]
set declarations {}
set names {}
set header 1
while {[gets $input line] >= 0} {
    if {$header} {
        if {[regexp {\);\s*$} $line]} {
            set header 0
        }
        continue
    }
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*);\s*$} $line -> direction range name]} {
        lappend declarations [string trim "$direction $range$name"]
        lappend names $name
        continue
    }
    if {[regexp {^\s*$} $line]} continue
    break
}
close $input
if {[llength $names] == 0} {
    fail "no port declaration found in $netlist"
}
set wrapper $build_dir/views/${design}_view_top.v
set output [open $wrapper w]
puts $output "module ${design}_view_top ([join $names {, }]);"
foreach declaration $declarations {
    puts $output " $declaration;"
}
puts $output " $design u_view ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $output "endmodule"
close $output

# Time the view alone, with the block's own hand-off constraints at this corner
puts "compare_views: reading $view"
read_liberty $cell_lib
read_liberty $view
read_verilog $wrapper
link_design ${design}_view_top
puts "compare_views: reading $sdc"
read_sdc $sdc

# Compare each port and side with the routed block, by group of ports
set lines {}
set beyond {}
set checked 0
set ports [get_ports $::env(VIEW_CHECK_PORTS)]
if {[llength $ports] != [dict size $routed]} {
    fail "[llength $ports] ports match $::env(VIEW_CHECK_PORTS) in the view's top, and $figures has [dict size $routed]"
}
set worst [dict create]
foreach port $ports {
    set name [get_full_name $port]
    if {![dict exists $routed $name]} {
        fail "$figures has no line for $name"
    }
    regexp {^[a-z]+} $name group
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
        if {![dict exists $routed $name $side]} {
            fail "$figures has no $side line for $name"
        }
        set expected [dict get $routed $name $side]
        set slacks [lmap end [find_timing_paths $direction $port -path_delay $side] {get_property $end slack}]
        set slack [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "untimed"}]
        if {$expected eq "untimed" || $slack eq "untimed"} {
            if {$expected ne $slack} {
                lappend beyond [format "%-18s %s  routed %s, view %s" $name $side $expected $slack]
            }
            continue
        }
        incr checked
        set difference [expr {$slack - $expected}]
        if {abs($difference) > $tolerance} {
            lappend beyond [format "%-18s %s  routed %8.3f ns, view %8.3f ns, difference %+.3f ns" \
                $name $side $expected $slack $difference]
        }
        if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
            dict set worst $group [list $difference "$name $side"]
        }
    }
}
if {$checked == 0} {
    fail "no port is timed in both"
}

# Write the report
lappend lines "Liberty view ${design}_$corner.lib read back alone, against the routed block at $corner"
lappend lines "Constraints: ${design}_func_$corner.sdc, with the block's drivers, loads and derates"
lappend lines [format "Port slack, view less routed, tolerance %.3f ns, %d checks" $tolerance $checked]
lappend lines ""
lappend lines [format "%-6s %12s  %s" group worst port]
dict for {group entry} $worst {
    lappend lines [format "%-6s %+12.4f  %s" $group {*}$entry]
}
lappend lines ""
lappend lines "Beyond the tolerance: [llength $beyond]"
lappend lines {*}$beyond
set file [open $report w]
puts $file [join $lines "\n"]
close $file
foreach line $lines {
    puts "compare_views: $line"
}
if {[llength $beyond] > 0} {
    fail "[llength $beyond] port checks differ beyond $tolerance ns at $corner"
}
