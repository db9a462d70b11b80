# DAC sync slip ECO

source [file join [file dirname [info script]] corners.tcl]
set start_dir $::env(ECO_START_DIR)
set stage $::env(ECO_STAGE)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set output [open $report_dir/slip_$stage.txt w]
set cell_file $report_dir/slip_cells.txt

proc note {line} {
    puts "eco_slip: $line"
    puts $::output $line
    flush $::output
}

proc fail {line} {
    note "FAIL: $line"
    error "eco_slip: $line"
}

# Load the stage of release 3.1. The synthesized netlist takes the change alone, with cells
# named as the spare cells that stand for them in the layout.
read_corner_libraries $corners
set synthesized [expr {$stage eq "synth"}]
set finished [expr {$stage eq "6_1_finish"}]
if {$synthesized} {
    read_physical_views
    read_verilog $start_dir/synth_edit/$design.v
    link_design $design
} else {
    read_db $start_dir/$stage.odb
}
set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

proc find_inst {pattern} {
    set found [$::block findInst $pattern]
    if {$found eq "NULL"} {
        set matches [lsearch -all -inline -glob [lmap inst [$::block getInsts] {$inst getName}] $pattern]
        if {[llength $matches] != 1} {
            fail "[llength $matches] cells match $pattern"
        }
        set found [$::block findInst [lindex $matches 0]]
    }
    return $found
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {point} {
    return [format "(%.1f, %.1f) um" [expr {double([lindex $point 0]) / $::unit}] \
        [expr {double([lindex $point 1]) / $::unit}]]
}

proc is_repeater {inst} {
    return [regexp {__(buf|clkbuf|bufbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)} [[$inst getMaster] getName]]
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Follow a net back through buffers and inverters to the cell or port that drives it
proc source_of {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? "port:[[lindex $ports 0] getName]" : "NULL"}]
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return $inst
        }
        set net [[lindex [signal_inputs $inst] 0] getNet]
    }
}

set changed_nets [dict create]
set new_nets {}
set used {}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::changed_nets [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed_nets [$net getName] $net
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
        fail "net $name exists"
    }
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $name
    return $net
}

# A spare cell is unused while every input sits on its cluster's tie net
proc spare_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
            return 0
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match spare_*_low [[$iterm getNet] getName]]} {
            return 0
        }
    }
    return 1
}

# Objects of the change, by query
set rise_net [pin_net [find_inst eco_status_set] A]
set synced_flop [find_inst {u_reg_file.dac_synced$_DFFE_PP0P_}]
set synced_net [pin_net $synced_flop Q]
set select_net [$block findNet _001656_]
if {$select_net eq "NULL" || [lsearch -exact [lmap iterm [$select_net getITerms] {[$iterm getInst] getName}] eco_status_read] < 0} {
    fail "no STATUS select _001656_ feeding eco_status_read"
}
note "found: rise [$rise_net getName], synchronized [$synced_net getName], STATUS select [$select_net getName]"

# The microsecond count's flip-flops, whose outputs the decode of 99 takes
foreach bit {0 1 2 3 4 5 6} {
    set count_flop($bit) [find_inst [format {u_trajectory.microsecond\\\[%d\\\]$_DFF_PP0_} $bit]]
}

# Find STATUS bit 3's own read term: the o211ai gate in the read data flop's fan-in that takes
# CONTROL bit 3
set read_flop [find_inst {u_reg_file.access_read_data\\\[3\\\]*}]
set control_flop [find_inst {u_reg_file.target_enable\\\[3\\\]*}]
set own_gate NULL
set frontier [list $read_flop]
for {set depth 0} {$depth < 6 && $own_gate eq "NULL"} {incr depth} {
    set next {}
    foreach inst $frontier {
        foreach input [signal_inputs $inst] {
            if {$inst eq $read_flop && [[$input getMTerm] getName] ne "D"} continue
            set driver [$input getNet]
            set driver [$driver getFirstOutput]
            if {$driver eq "NULL"} continue
            set driver [$driver getInst]
            if {[[$driver getMaster] isSequential]} continue
            foreach term [signal_inputs $driver] {
                if {[source_of [$term getNet]] eq $control_flop && [string match *o211ai* [[$driver getMaster] getName]]} {
                    set own_gate $driver
                }
            }
            lappend next $driver
        }
    }
    set frontier $next
}
if {$own_gate eq "NULL"} {
    fail "no o211ai gate of CONTROL bit 3 before [$read_flop getName]"
}
set own_net [pin_net $own_gate Y]
note "found: own read term of bit 3 [$own_net getName] from [$own_gate getName]"

# Walk the scan chains from their ports, and find the shortest clk_core chains, which can take
# the new flip-flop with every chain within one of the others
if {!$synthesized} {
    proc scan_loads {net} {
        set found {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $iterm
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend found {*}[scan_loads [$output getNet]]
                    }
                }
            }
        }
        return $found
    }
    set chain_file [open $start_dir/reports/scan_chains.txt]
    set chain_lines [split [string trim [read $chain_file]] "\n"]
    close $chain_file
    set chains {}
    for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
        set chain {}
        set links [scan_loads [$port getNet]]
        while {[llength $links] == 1} {
            set inst [[lindex $links 0] getInst]
            lappend chain $inst
            dict set link_into $inst [lindex $links 0]
            set links [scan_loads [pin_net $inst Q]]
        }
        if {[llength $links] > 1} {
            fail "chain $index forks after [llength $chain] flip-flops"
        }
        lassign [lindex $chain_lines [expr {$index + 1}]] number domain length
        if {$length != [llength $chain]} {
            fail "chain $index holds [llength $chain] flip-flops where the stitching report has $length"
        }
        lappend chains $chain
        dict set chain_domain $index $domain
    }
    set shortest 1e9
    set places {}
    dict for {index domain} $chain_domain {
        if {$domain eq "clk_core"} {
            set shortest [expr {min($shortest, [llength [lindex $chains $index]])}]
        }
    }
    dict for {index domain} $chain_domain {
        set chain [lindex $chains $index]
        if {$domain ne "clk_core" || [llength $chain] != $shortest} continue
        foreach inst [lrange $chain 0 end-1] after [lrange $chain 1 end] {
            set driver [[[dict get $link_into $after] getNet] getFirstOutput]
            lappend places [list $index $inst {*}[center [$driver getInst]] {*}[center $after]]
        }
    }
}

# The place in a shortest chain that adds least scan wire for a flip-flop: the added length in
# database units, the chain and the flip-flop before it. The link in is the last net of the old
# link, whose driver may be one of its repeaters, so the old link's length is taken from that
# driver. The link out is counted twice, because the flip-flop drives it.
proc scan_place {flop} {
    lassign [center $flop] x y
    set best [list 1e18 -1 NULL]
    foreach place $::places {
        lassign $place index inst x0 y0 x1 y1
        set link_in [expr {abs($x0 - $x) + abs($y0 - $y)}]
        set link_out [expr {abs($x1 - $x) + abs($y1 - $y)}]
        set added [expr {$link_in + 2 * $link_out - abs($x1 - $x0) - abs($y1 - $y0)}]
        if {$added < [lindex $best 0]} {
            set best [list $added $index $inst $link_out]
        }
    }
    return $best
}

# Time release 3.1 in every scene, and start the routing session before any edit, so that the
# router sees every change
if {$finished} {
    define_mode_scenes $corners 0
    set_wire_values
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach corner $corners {
        foreach scene [get_scenes *_$corner] {
            read_spef -corner [get_property $scene name] $start_dir/handoff/${design}_$corner.spef
        }
    }
    read_mode_constraints 0
    foreach line [scene_slacks] {
        note "before: $line"
    }
    foreach scene [get_scenes] {
        dict set before_setup [get_property $scene name] [expr {[sta::worst_slack_scene $scene max] * 1e9}]
        dict set before_hold [get_property $scene name] [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    }

    # Keep the setup misses of each scene (the DAC outputs at 9.09 ns), which the ECO must not
    # deepen, and their total
    proc setup_misses {} {
        set ends [dict create]
        foreach scene [get_scenes] {
            foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 200000 \
                    -endpoint_path_count 1 -slack_max 0.0] {
                dict set ends "[get_property $scene name] [get_full_name [get_property $path endpoint]]" \
                    [get_property $path slack]
            }
        }
        return $ends
    }
    set before_misses [setup_misses]
    foreach scene [get_scenes] {
        dict set before_total [get_property $scene name] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    }
    note "before: [dict size $before_misses] setup misses in all scenes"

    # Keep the clock and reset trees of each scene's worst ends free of new loads
    set protected {}
    foreach scene [get_scenes] {
        foreach delay {max min} {
            foreach path [find_timing_paths -path_delay $delay -scenes $scene] {
                set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
                if {$iterm eq "NULL" || [catch {$iterm getInst} inst]} continue
                foreach pin {CLK RESET_B} {
                    set iterm [$inst findITerm $pin]
                    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
                    while {$net ne "NULL"} {
                        lappend protected [$net getName]
                        set driver [$net getFirstOutput]
                        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
                        set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
                    }
                }
            }
        }
    }
    set protected [lsort -unique $protected]
    note "before: [llength $protected] nets of the clock and reset trees of the scenes' worst ends kept"
    dict for {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
}

# Spare cells for each role, and the registers whose clock and reset the new flip-flop takes.
# The finished stage chooses them and the other stages read its choice.
set roles {
    slip_flop sdfrtp_1 register  set_nand nand2_1 register    slip_nor nor2_1 register
    hold_nor nor2_1 register     next_inv inv_2 register      read_mux mux2_1 register
    read_nand nand2_1 mux        select_buf buf_2 select      low_nand nand2_1 count
    middle_nor nor2_1 count      top_nand nand2_1 count       outer_nor nor2_1 count
    count_nand nand2_1 count     last_nor nor2_1 count        count_buf buf_2 count
    line_buf_0 buf_2 line_0      line_buf_1 buf_2 line_1
}
if {$finished} {
    set spares {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && [spare_unused $inst]} {
            lappend spares $inst
        }
    }

    # Take the nearest unused spare of a master to a point
    proc choose_spare {role master point} {
        lassign $point x y
        set best NULL
        set best_distance 1e18
        foreach inst $::spares {
            if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$master"} continue
            if {[lsearch -exact [dict values $::chosen] $inst] >= 0} continue
            lassign [center $inst] cx cy
            set distance [expr {hypot($cx - $x, $cy - $y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} {
            fail "no unused spare $master for $role"
        }
        dict set ::chosen $role $best
        note [format "spare: %-12s %-18s %s, %.1f um from its aim %s" $role [$best getName] [microns [center $best]] \
            [expr {$best_distance / $::unit}] [microns $point]]
        return $best
    }

    # Aim the flip-flop and the read mux at the own read term, and the count side at the
    # count
    set aim(register) [center $own_gate]
    set x 0
    set y 0
    foreach bit {0 1 2 3 4 5 6} {
        lassign [center $count_flop($bit)] cx cy
        incr x $cx
        incr y $cy
    }
    set aim(count) [list [expr {$x / 7}] [expr {$y / 7}]]
    set chosen [dict create]
    foreach {role master side} $roles {

        # Gate the read beside the mux, and repeat the STATUS select halfway from its driver,
        # which is a weak and3b gate
        if {$side eq "mux"} {
            set aim(mux) [center [dict get $chosen read_mux]]
        }
        if {$side eq "select"} {
            lassign [center [[$select_net getFirstOutput] getInst]] x0 y0
            lassign [center [dict get $chosen read_nand]] x1 y1
            set aim(select) [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }

        # Repeat the line at a third and two thirds of its length
        if {[string match line_* $side]} {
            lassign [center [dict get $chosen count_buf]] x0 y0
            lassign [center [dict get $chosen slip_nor]] x1 y1
            set share [expr {$side eq "line_0" ? 1.0 / 3 : 2.0 / 3}]
            set aim($side) [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
        }
        choose_spare $role $master $aim($side)
    }
    regexp {^spare_(\d+)_} [[dict get $chosen read_mux] getName] - cluster
    dict set chosen read_tie [find_inst spare_${cluster}_tie]

    # Find the core reset, which leaves its synchronizer through the test mode's reset mux
    set core_reset [source_of [pin_net $control_flop RESET_B]]
    if {[string match port:* $core_reset] || $core_reset eq "NULL" || [lsearch -exact [lmap iterm [signal_inputs $core_reset] {
            set source [source_of [$iterm getNet]]
            expr {[string match port:* $source] || $source eq "NULL" ? "" : [$source getName]}
        }] {u_core_reset.second_stage$_DFF_PN0_}] < 0} {
        fail "the reset of [$control_flop getName] does not come from the core reset synchronizer"
    }
    # Take the clock and the reset each from the nearest register that has it, and neither
    # from a tree of a scene's worst end
    lassign [center [dict get $chosen slip_flop]] x y
    foreach {kind pin source} [list clock CLK port:clk_core reset RESET_B $core_reset] {
        set best NULL
        set best_distance 1e18
        foreach inst [$block getInsts] {
            if {![regexp {__sdf} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
            lassign [center $inst] cx cy
            set distance [expr {hypot($cx - $x, $cy - $y)}]
            if {$distance >= $best_distance || [$inst findITerm $pin] eq "NULL"} continue
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || [$net getName] in $protected || [source_of $net] ne $source} continue
            set best $inst
            set best_distance $distance
        }
        if {$best eq "NULL"} {
            fail "no register with a $kind net from $source"
        }
        set reference($kind) $best
        note [format "found: %s net %s of %s, %.1f um from the new flip-flop" $kind [[pin_net $best $pin] getName] \
            [$best getName] [expr {$best_distance / $unit}]]
    }
    set cells [open $cell_file w]
    dict for {role inst} $chosen {
        puts $cells "$role [$inst getName] [[$inst getMaster] getName]"
    }
    foreach kind {clock reset} {
        puts $cells "$kind [$reference($kind) getName]"
    }
    close $cells
}

# Read the choice
if {![file exists $cell_file]} {
    fail "no choice of cells in $cell_file; the finished stage writes it"
}
set chosen [dict create]
set file [open $cell_file]
foreach line [split [string trim [read $file]] "\n"] {
    lassign $line role name master
    if {$role in {clock reset}} {
        set reference($role) [find_inst $name]
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" && $synthesized} {
        if {$role eq "slip_flop"} {
            set master sky130_fd_sc_hd__dfrtp_1
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    } elseif {$inst eq "NULL"} {
        fail "no spare cell $name in $stage"
    } elseif {[[$inst getMaster] getName] ne $master || ($role ne "read_tie" && ![spare_unused $inst])} {
        fail "$name is not an unused $master"
    }
    dict set chosen $role $inst
    lappend used $name
}
close $file
dict for {role inst} $chosen {
    set $role $inst
}
note "found: clock of [$reference(clock) getName], reset of [$reference(reset) getName], [llength $used] spare cells"

# Decode the last microsecond, 99 or 1100011, beside the count and drive it to the register
# side through two repeaters
foreach name {low middle top outer both last line_0 line_1 far} {
    set count_net($name) [new_net eco_slip_count_$name]
}
connect $low_nand A [pin_net $count_flop(0) Q]
connect $low_nand B [pin_net $count_flop(1) Q]
connect $low_nand Y $count_net(low)
connect $middle_nor A [pin_net $count_flop(3) Q]
connect $middle_nor B [pin_net $count_flop(4) Q]
connect $middle_nor Y $count_net(middle)
connect $top_nand A [pin_net $count_flop(5) Q]
connect $top_nand B [pin_net $count_flop(6) Q]
connect $top_nand Y $count_net(top)
connect $outer_nor A $count_net(low)
connect $outer_nor B $count_net(top)
connect $outer_nor Y $count_net(outer)
connect $count_nand A $count_net(outer)
connect $count_nand B $count_net(middle)
connect $count_nand Y $count_net(both)
connect $last_nor A $count_net(both)
connect $last_nor B [pin_net $count_flop(2) Q]
connect $last_nor Y $count_net(last)
connect $count_buf A $count_net(last)
connect $count_buf X $count_net(line_0)
connect $line_buf_0 A $count_net(line_0)
connect $line_buf_0 X $count_net(line_1)
connect $line_buf_1 A $count_net(line_1)
connect $line_buf_1 X $count_net(far)
set last_far $count_net(far)

# Set the slip on an edge after the first that does not fall on the last microsecond
set enable [new_net eco_slip_enable]
set edge [new_net eco_slip_edge]
set hold [new_net eco_slip_hold]
set next [new_net eco_slip_next]
set slip [new_net u_reg_file.dac_slip]
connect $set_nand A $rise_net
connect $set_nand B $synced_net
connect $set_nand Y $enable
connect $slip_nor A $enable
connect $slip_nor B $last_far
connect $slip_nor Y $edge
connect $hold_nor A $edge
connect $hold_nor B $slip
connect $hold_nor Y $hold
connect $next_inv A $hold
connect $next_inv Y $next
connect $slip_flop D $next
connect $slip_flop Q $slip
connect $slip_flop CLK [pin_net $reference(clock) CLK]
connect $slip_flop RESET_B [pin_net $reference(reset) RESET_B]

# Read it as STATUS bit 3: the mux passes the own term, or its tie's high output where the
# select and the slip are both 1
set select_copy [new_net eco_slip_select]
set read_select [new_net eco_slip_read_select]
connect $select_buf A $select_net
connect $select_buf X $select_copy
set high [new_net eco_slip_high]
set own_new [new_net eco_slip_own]
connect $read_nand A $select_copy
connect $read_nand B $slip
connect $read_nand Y $read_select
connect $read_tie HI $high
set own_loads [lmap iterm [$own_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $own_loads {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $own_new
}
connect $read_mux A0 $high
connect $read_mux A1 $own_net
connect $read_mux S $read_select
connect $read_mux X $own_new
note "change: [llength $used] spare cells, [llength $new_nets] new nets, [dict size $changed_nets] nets touched so far"

if {$synthesized} {
    file mkdir $build_dir/synth_edit
    write_verilog $build_dir/synth_edit/$design.v
    note "synth: wrote $build_dir/synth_edit/$design.v"
    close $output
    exit
}

# Leave the flip-flop out of the scan chains, with its scan pins tied low. Only a chain of the
# fewest flip-flops can take it with every chain within one of the others, and none passes
# the register file, so the link would need repeaters that the spare cells nearby lack.
if {$finished} {
    lassign [scan_place $slip_flop] added scan_chain scan_before link_out
    note [format "scan: left out; the best place, after %s in chain %d of %d clk_core flip-flops, adds %.1f um\
 of scan wire and a link out of %.1f um" [$scan_before getName] $scan_chain $shortest [expr {$added / $unit}] \
        [expr {$link_out / $unit}]]
}
note "change: [llength $used] spare cells, [llength $new_nets] new nets, [dict size $changed_nets] nets touched"

# Keep the stitching report, which the shift test reads
file copy -force $start_dir/reports/scan_chains.txt $report_dir/scan_chains.txt

# Stop here for the plan's counts, or save the placed database alone, for the equivalence
# proof and the floorplan check
if {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY) ne ""} {
    note "plan: [llength $used] spare cells used, [llength $new_nets] nets added, [dict size $changed_nets] nets touched"
    close $output
    exit
}
if {!$finished} {
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
    note "$stage: wrote $build_dir/$stage.odb and .def"
    close $output
    exit
}

# Route the new and changed nets. No cell may be added, so an antenna fault stops the stage
# rather than taking a diode.
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set congestion_report $report_dir/slip_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report

# Count overflow as usage beyond capacity. The incremental route also lists gcell edges whose
# usage only reaches their capacity, which the detailed route below can take.
set overflow 0
set edges 0
if {[file exists $congestion_report]} {
    foreach {- capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [exec cat $congestion_report]] {
        incr edges
        incr overflow [expr {max(0, $usage - $capacity)}]
    }
}
note "route: $edges gcell edges listed as congested, $overflow tracks of usage beyond capacity"
if {$overflow > 0} {
    fail "the global route left overflow, see $congestion_report"
}
set stage_threads [ord::thread_count]
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/slip_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set_thread_count $stage_threads
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/antennas_slip.txt]
set faults [check_wiring]
note "route: $violations router violations, $antennas antenna violations, $faults wiring faults"

# Write the layout and netlists as the finish stage does
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
write_def $build_dir/6_1_finish.def
set fill_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/${design}_power.v

# Save, extract each corner and time the new paths in every scene
save_corner_stage 6_1_finish $handoff_dir/$design
set record [open $report_dir/spef_rules.txt w]
foreach corner $corners {
    puts $record "${design}_$corner.spef [file tail [dict get $corner_rules $corner]]"
}
close $record
read_mode_constraints 0
set timed_pins [list [$slip_flop getName]/D [$read_flop getName]/D]
foreach name $timed_pins {
    foreach scene [get_scenes] {
        set setup [find_timing_paths -to [get_pins $name] -path_delay max -scenes $scene]
        set hold [find_timing_paths -to [get_pins $name] -path_delay min -scenes $scene]
        set setup_slack [expr {[llength $setup] ? [format %.3f [get_property $setup slack]] : "none"}]
        set hold_slack [expr {[llength $hold] ? [format %.3f [get_property $hold slack]] : "none"}]
        note [format "path: %-42s %-20s setup %7s ns  hold %7s ns" $name [get_property $scene name] $setup_slack $hold_slack]
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $report_dir/slip_checks.txt
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
note "after: $misses slew, capacitance and fanout misses"

# No scene may lose hold against release 3.1, to the reports' 1 ps, nor gain a setup miss,
# deepen one or add to their total, nor lose setup where its worst slack is within 1 ns. A
# larger setup slack may narrow by a few ps, because new wires cross die-wide nets such as the
# core reset's trunk and add to their capacitance.
set worse 0
foreach line [scene_slacks] {
    note "after: $line"
}
foreach scene [get_scenes] {
    set name [get_property $scene name]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    set setup_change [expr {$setup - [dict get $before_setup $name]}]
    set hold_change [expr {$hold - [dict get $before_hold $name]}]
    set total_change [expr {$total - [dict get $before_total $name]}]
    note [format "change: %-20s setup %+7.3f ns  hold %+7.3f ns  negative total %+7.3f ns" $name $setup_change \
        $hold_change $total_change]
    if {($setup < 1.0 && $setup_change < -0.001) || $hold_change < -0.001 || $hold < 0 || $total_change < -0.001} {
        note [format "after: %s is worse than release 3.1" $name]
        incr worse
    }
}
set deeper 0
set new_misses 0
dict for {key slack} [setup_misses] {
    if {![dict exists $before_misses $key]} {
        incr new_misses
        note [format "after: new setup miss %s at %.3f ns" $key $slack]
    } elseif {$slack < [dict get $before_misses $key] - 0.001} {
        incr deeper
        note [format "after: setup miss %s deepened from %.3f to %.3f ns" $key [dict get $before_misses $key] $slack]
    }
}
note "after: [dict size $before_misses] setup misses of release 3.1, $deeper deeper, $new_misses new"
incr worse [expr {$deeper + $new_misses}]
close $output

# Keep a failed ECO under another name
if {$violations > 0 || $antennas > 0 || $faults > 0 || $misses > 0 || $worse > 0} {
    file rename -force $build_dir/6_1_finish.odb $build_dir/6_1_finish_failed.odb
    error "eco_slip: the ECO left router violations, antenna or wiring faults, slew, capacitance or fanout misses, or lost slack"
}
