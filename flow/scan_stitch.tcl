# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]
load_stage 3_2_global_place

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc input_port_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

# Trace a clock net back to its port
proc clock_port {net} {
    global clock_port_of
    if {[info exists clock_port_of($net)]} {
        return $clock_port_of($net)
    }
    set port [input_port_of $net]
    if {$port eq ""} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "scan_stitch: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__sdlclkp_* $cell]} {
            set port [clock_port [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {__(clk)?(buf|inv)_} $cell]} {
            set port [clock_port [[$inst findITerm A] getNet]]
        } else {
            error "scan_stitch: clock net [$net getName] is driven by $cell [$inst getName]"
        }
    }
    set clock_port_of($net) $port
    return $port
}

# Trace a data net back through buffers
proc data_source {net} {
    while {$net ne "NULL"} {
        set port [input_port_of $net]
        if {$port ne ""} {
            return [list port $port]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list none ""]
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match *__conb_* $cell]} {
            return [list constant ""]
        }
        if {[string match *__sdf* $cell]} {
            return [list register $inst]
        }
        if {![regexp {__buf_} $cell]} {
            return [list logic $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none ""]
}

# Find the scan flops and their domains
set flops {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
        set domain($inst) [clock_port [[$inst findITerm CLK] getNet]]
    }
}
puts "scan_stitch: [llength $flops] scan flops"

# Mark the synchronizer first stages
foreach inst $flops {
    set first_stage($inst) 0
    lassign [data_source [[$inst findITerm D] getNet]] kind source
    set foreign [expr {$kind in {port constant} || ($kind eq "register" && $domain($source) ne $domain($inst))}]
    set output [[$inst findITerm Q] getNet]
    if {!$foreign || $output eq "NULL"} continue
    set sinks [lmap iterm [$output getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $sinks] == 1 && [llength [$output getBTerms]] == 0} {
        set sink [lindex $sinks 0]
        set sink_inst [$sink getInst]
        if {[[$sink getMTerm] getName] eq "D" && [info exists domain($sink_inst)] \
                && $domain($sink_inst) eq $domain($inst)} {
            set first_stage($inst) 1
        }
    }
}
puts "scan_stitch: [llength [lmap inst $flops {expr {$first_stage($inst) ? 1 : [continue]}}]] synchronizer first stages"

# Bar chain ends on first stages and port drivers
foreach inst $flops {
    set output [[$inst findITerm Q] getNet]
    set no_end($inst) [expr {$first_stage($inst) || ($output ne "NULL" && [llength [$output getBTerms]] > 0)}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Snake through strips, bottom to top
proc snake {group strip} {
    set keyed {}
    foreach inst $group {
        lassign [centre $inst] x y
        set row [expr {int($y / $strip)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Cut each domain into chains by height
set strip [expr {round(40.0 * $unit)}]
set chains {}
dict for {clock count} $scan_chains {
    set members [lmap inst $flops {expr {$domain($inst) eq $clock ? $inst : [continue]}}]
    if {[llength $members] < $count} {
        error "scan_stitch: $clock has [llength $members] flops for $count chains"
    }
    set by_height [lmap item [lsort -integer -index 0 [lmap inst $members {list [lindex [centre $inst] 1] $inst}]] {lindex $item 1}]
    set total [llength $by_height]
    for {set part 0} {$part < $count} {incr part} {
        set from [expr {$part * $total / $count}]
        set to [expr {($part + 1) * $total / $count - 1}]
        set order [snake [lrange $by_height $from $to] $strip]

        # Put falling-edge flops first, to avoid losing a value between edges
        set falling [lmap inst $order {expr {[string match *__sdf*n_* [[$inst getMaster] getName]] ? $inst : [continue]}}]
        set rising [lmap inst $order {expr {[string match *__sdf*n_* [[$inst getMaster] getName]] ? [continue] : $inst}}]
        set order [concat $falling $rising]

        # Move the last flop that may end a chain to the end
        if {$no_end([lindex $order end])} {
            for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
                if {!$no_end([lindex $order $index])} break
            }
            if {$index < 0} {
                error "scan_stitch: no flop of a $clock chain may end it"
            }
            set moved [lindex $order $index]
            set order [concat [lreplace $order $index $index] [list $moved]]
        }
        lappend chains [list $clock $order]
    }
}
if {[llength $chains] != 16} {
    error "scan_stitch: [llength $chains] chains planned, the ports carry 16"
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $q connect $net
    }
    return $net
}

# Connect the chains
set scan_enable [port_net scan_en]
set spare_drivers {}
set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-5s %-9s %6s  %-40s %s" chain domain length first last]
set index 0
foreach chain $chains {
    lassign $chain clock order
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set previous [output_net $inst]
    }

    # Drive the scan output from the last flop
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        set old_driver [driver_of $old_net]
        $out_port disconnect
        if {$old_driver ne "NULL" && [llength [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] == 0} {
            set old_inst [$old_driver getInst]
            if {[regexp {__(buf_|conb_)} [[$old_inst getMaster] getName]]} {
                lappend spare_drivers $old_inst
            }
        }
    }
    $out_port connect $previous

    set line [format "%-5d %-9s %6d  %-40s %s" $index $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts $report $line
    puts "scan_stitch: $line"
    incr index
}
close $report

# Remove the old scan output drivers
set removed 0
while {[llength $spare_drivers]} {
    set next {}
    foreach inst [lsort -unique $spare_drivers] {
        set inputs {}
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                set used [expr {$used || [llength [$net getBTerms]] > 0 \
                    || [llength [lmap sink [$net getITerms] {expr {[$sink isInputSignal] ? 1 : [continue]}}]] > 0}]
            } else {
                lappend inputs $net
            }
        }
        if {$used} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        incr removed
        foreach net $inputs {
            set driver [driver_of $net]
            if {$driver ne "NULL"} {
                lappend next [$driver getInst]
            }
        }
    }
    set spare_drivers $next
}
puts "scan_stitch: removed $removed cells that tied the scan outputs"

save_stage 3_3_scan_stitch
