# DAC synchronized status ECO

source [file join [file dirname [info script]] corners.tcl]
set start_dir $::env(ECO_START_DIR)
set stage $::env(ECO_STAGE)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set output [open $report_dir/status_$stage.txt w]

proc note {line} {
    puts "eco_status: $line"
    puts $::output $line
    flush $::output
}

proc fail {line} {
    note "FAIL: $line"
    error "eco_status: $line"
}

# Load the released stage. The synthesized netlist takes the change alone, as the
# reference of the sign-off command's equivalence check, which fails to decide the
# multipliers of a resynthesis against the routed netlist.
read_corner_libraries $corners
set synthesized [expr {$stage eq "synth"}]
if {$synthesized} {
    read_physical_views
    read_verilog $start_dir/synth/$design.v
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

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        fail "no cell $name in the library"
    }
    return $master
}

proc new_inst {master name} {
    set inst [odb::dbInst_create $::block [find_master sky130_fd_sc_hd__$master] $name]
    if {$inst eq "NULL"} {
        fail "cannot add $name"
    }
    lappend ::added $name
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        fail "cannot add net $name"
    }
    lappend ::new_nets $name
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::changed_nets [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed_nets [$net getName] $net
}

set added {}
set new_nets {}
set changed_nets [dict create]

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|bufbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
}

# Scan links may also pass inverter pairs that repair left
proc is_repeater {inst} {
    return [expr {[is_buffer $inst] || [regexp {__(inv|clkinv)_} [[$inst getMaster] getName]]}]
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

# Follow a net back through buffers to the cell that drives it
proc source_inst {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return $inst
        }
        set net [[lindex [signal_inputs $inst] 0] getNet]
    }
}

# Find the set term: the gate that takes sync_sample and not sync_previous
set sample [find_inst {u_dac_tx.sync_sample*}]
set previous [find_inst {u_dac_tx.sync_previous*}]
set rise_gate NULL
foreach iterm [[pin_net $previous Q] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} continue
    foreach input [signal_inputs $inst] {
        if {[source_inst [$input getNet]] eq $sample} {
            set rise_gate $inst
        }
    }
}
if {$rise_gate eq "NULL" || ![string match *nor2b* [[$rise_gate getMaster] getName]]} {
    fail "no nor2b gate of sync_sample and sync_previous"
}
set rise_net [pin_net $rise_gate Y]

# Find STATUS bit 2's own read term: the gate in the read data flop's fan-in that takes
# CONTROL bit 2
set read_flop [find_inst {u_reg_file.access_read_data\\\[2\\\]*}]
set control_flop [find_inst {u_reg_file.target_enable\\\[2\\\]*}]
set own_gate NULL
set frontier [list $read_flop]
for {set depth 0} {$depth < 5 && $own_gate eq "NULL"} {incr depth} {
    set next {}
    foreach inst $frontier {
        foreach input [signal_inputs $inst] {
            if {$inst eq $read_flop && [[$input getMTerm] getName] ne "D"} continue
            set driver [source_inst [$input getNet]]
            if {$driver eq "NULL" || [[$driver getMaster] isSequential]} continue
            foreach term [signal_inputs $driver] {
                if {[source_inst [$term getNet]] eq $control_flop} {
                    set own_gate $driver
                }
            }
            lappend next $driver
        }
    }
    set frontier $next
}
if {$own_gate eq "NULL" || ![string match *a21o* [[$own_gate getMaster] getName]]} {
    fail "no a21o gate of CONTROL bit 2 before [$read_flop getName]"
}
set own_net [pin_net $own_gate X]

# STATUS select, by its synthesized name. It must also feed the read terms of bits 0 and 1.
set select_net [$block findNet _001656_]
if {$select_net eq "NULL"} {
    fail "no STATUS select net _001656_"
}
set select_loads [lmap iterm [$select_net getITerms] {
    expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}
}]
foreach bit {0 1} {
    set cone {}
    set frontier [list [find_inst [format {u_reg_file.access_read_data\\\[%d\\\]*} $bit]]]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next {}
        foreach inst $frontier {
            foreach input [signal_inputs $inst] {
                set driver [source_inst [$input getNet]]
                if {$driver eq "NULL" || [[$driver getMaster] isSequential]} continue
                lappend cone [$driver getName]
                lappend next $driver
            }
        }
        set frontier $next
    }
    if {![llength [lmap name $select_loads {expr {$name in $cone ? $name : [continue]}}]]} {
        fail "_001656_ does not feed the read term of STATUS bit $bit"
    }
}
note "found: set term [$rise_net getName] from [$rise_gate getName], own read term [$own_net getName] from\
 [$own_gate getName], STATUS select [$select_net getName]"

# Take clock, reset and scan enable from CONTROL bit 2's flip-flop, which sits beside the
# read term
set clock_net [pin_net $control_flop CLK]
set reset_net [pin_net $control_flop RESET_B]
note "found: clock [$clock_net getName], reset [$reset_net getName]"
if {$synthesized} {
    set status_flop [new_inst dfrtp_1 {u_reg_file.dac_synced$_DFFE_PP0P_}]
    set set_gate [new_inst or2_1 eco_status_set]
    set read_gate [new_inst a21o_2 eco_status_read]
    set status [new_net {u_reg_file.dac_synced}]
    set next [new_net eco_status_next]
    set own_new [new_net eco_status_own]
    connect $set_gate A $rise_net
    connect $set_gate B $status
    connect $set_gate X $next
    connect $status_flop D $next
    connect $status_flop Q $status
    connect $status_flop CLK $clock_net
    connect $status_flop RESET_B $reset_net
    set own_loads [lmap iterm [$own_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $own_loads {
        connect [$iterm getInst] [[$iterm getMTerm] getName] $own_new
    }
    connect $read_gate A1 $select_net
    connect $read_gate A2 $status
    connect $read_gate B1 $own_net
    connect $read_gate X $own_new
    file mkdir $build_dir/synth_edit
    write_verilog $build_dir/synth_edit/$design.v
    note "synth: [llength $added] cells added, wrote $build_dir/synth_edit/$design.v"
    close $output
    exit
}
set enable_net [pin_net $control_flop SCE]
note "found: scan enable [$enable_net getName]"

# Walk the scan chains from their ports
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

# Stitch the new flip-flop after the nearest clk_core flip-flop of a shortest clk_core chain
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set shortest 1e9
dict for {index domain} $chain_domain {
    if {$domain eq "clk_core"} {
        set shortest [expr {min($shortest, [llength [lindex $chains $index]])}]
    }
}
lassign [center $own_gate] target_x target_y
set scan_before NULL
set best 1e18
dict for {index domain} $chain_domain {
    set chain [lindex $chains $index]
    if {$domain ne "clk_core" || [llength $chain] != $shortest} continue
    foreach inst $chain {
        lassign [center $inst] x y
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$distance < $best} {
            set best $distance
            set scan_before $inst
            set scan_chain $index
        }
    }
}
set chain [lindex $chains $scan_chain]
set position [lsearch -exact $chain $scan_before]
set scan_after [expr {$position + 1 < [llength $chain] ? [lindex $chain [expr {$position + 1}]] : "NULL"}]
note "scan: after [$scan_before getName] in chain $scan_chain of [llength $chain] clk_core flip-flops"

# Rows and the sites that are taken. Fill and decap cells count as free, and so does the
# halo round each macro.
set fill_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
# Rows are split at the macros, so one line of rows holds several segments. The gaps
# between segments count as taken.
set segments [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [[$row getSite] getWidth]
    dict lappend segments $y [list $x [expr {$x + [$row getSiteCount] * $site}] $site [$row getOrient]]
}
set rows {}
array set taken {}
foreach y [lsort -integer [dict keys $segments]] {
    set line [lsort -integer -index 0 [dict get $segments $y]]
    lassign [lindex $line 0] x0 - site orient
    set x1 [lindex [lsort -integer -index 1 $line] end 1]
    set index [llength $rows]
    lappend rows [list $index $y $x0 $site [expr {($x1 - $x0) / $site}] $orient]
    set end $x0
    foreach segment $line {
        lassign $segment low high
        if {$low > $end} {
            lappend taken($index) [list $end $low]
        }
        set end [expr {max($end, $high)}]
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [lindex $rows 0 1]
proc row_of {y} {
    return [expr {($y - $::row_base) / $::row_height}]
}
foreach line $rows {
    lassign $line index y
    if {[row_of $y] != $index} {
        fail "row line $index at [expr {$y / $unit}] um is off the row pitch"
    }
}
array set fillers {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    set halo 0
    if {[[$inst getMaster] isBlock]} {
        set halo [expr {round($macro_halo * $unit)}]
    }
    set first [expr {max(0, [row_of [expr {[$box yMin] - $halo}]])}]
    set last [expr {min([llength $rows] - 1, [row_of [expr {[$box yMax] + $halo - 1}]])}]
    for {set row $first} {$row <= $last} {incr row} {
        if {$master in $fill_cells} {
            lappend fillers($row) [list [$box xMin] [$box xMax] $inst]
        } else {
            lappend taken($row) [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
        }
    }
}

# Free runs of a row, in sites
proc free_runs {row} {
    lassign [lindex $::rows $row] - y x0 site count
    set runs {}
    set start 0
    set spans [expr {[info exists ::taken($row)] ? $::taken($row) : {}}]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        set end [expr {int(floor(double($low - $x0) / $site))}]
        if {$end > $start} {
            lappend runs [list $start [expr {min($end, $count)}]]
        }
        set start [expr {max($start, int(ceil(double($high - $x0) / $site)))}]
    }
    if {$start < $count} {
        lappend runs [list $start $count]
    }
    return $runs
}

# Find the free place of a given width nearest to a point, take it and remove the fill
# under it. Returns the row and the first site.
set removed {}
proc take_place {x y sites {limit 1e18}} {
    set best {}
    set best_cost 1e18
    set center_row [row_of $y]
    for {set step 0} {$step < 200} {incr step} {
        foreach row [lsort -unique [list [expr {$center_row - $step}] [expr {$center_row + $step}]]] {
            if {$row < 0 || $row >= [llength $::rows]} continue
            lassign [lindex $::rows $row] - row_y x0 site
            set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
            if {$dy >= $best_cost} continue
            set wanted [expr {int(round(double($x - $x0) / $site - $sites / 2.0))}]
            foreach run [free_runs $row] {
                lassign $run low high
                if {$high - $low < $sites} continue
                set first [expr {min(max($wanted, $low), $high - $sites)}]
                set cost [expr {$dy + abs($x0 + ($first + $sites / 2.0) * $site - $x)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $row $first]
                }
            }
        }
        if {[llength $best] && $step * $::row_height > $best_cost} break
        if {$step * $::row_height > $limit} break
    }
    if {[llength $best] && $best_cost > $limit} {
        return {}
    }
    if {![llength $best]} {
        if {$limit < 1e18} {
            return {}
        }
        fail "no free place of $sites sites near ([expr {$x / $::unit}], [expr {$y / $::unit}])"
    }
    lassign $best row first
    lassign [lindex $::rows $row] - row_y x0 site
    set low [expr {$x0 + $first * $site}]
    set high [expr {$low + $sites * $site}]
    lappend ::taken($row) [list $low $high]
    if {[info exists ::fillers($row)]} {
        set kept {}
        foreach filler $::fillers($row) {
            lassign $filler filler_low filler_high inst
            if {$filler_high > $low && $filler_low < $high} {
                lappend ::removed [$inst getName]
                odb::dbInst_destroy $inst
            } else {
                lappend kept $filler
            }
        }
        set ::fillers($row) $kept
    }
    return $best
}

# Place cells in a row from a given site, each after the one before
proc place_cells {place cells} {
    lassign $place row first
    lassign [lindex $::rows $row] - row_y x0 site count orient
    set x [expr {$x0 + $first * $site}]
    foreach cell $cells {
        if {$cell eq "gap"} {
            incr x $site
            continue
        }
        $cell setOrient $orient
        $cell setLocation $x $row_y
        $cell setPlacementStatus PLACED
        incr x [[$cell getMaster] getWidth]
    }
}

proc width_in_sites {cells} {
    set width 0
    set site [lindex $::rows 0 3]
    foreach cell $cells {
        incr width [expr {$cell eq "gap" ? 1 : [[$cell getMaster] getWidth] / $site}]
    }
    return $width
}

# Start the routing session before any edit, so that the router sees every change
set finished [expr {$stage eq "6_1_finish"}]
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
    }
    global_route -start_incremental
}

# Add the status flip-flop, its set term and its read term beside the read term of
# CONTROL bit 2
set status_flop [new_inst sdfrtp_1 {u_reg_file.dac_synced$_DFFE_PP0P_}]
set set_gate [new_inst or2_1 eco_status_set]
set read_gate [new_inst a21o_2 eco_status_read]
lassign [center $own_gate] x y
place_cells [take_place $x $y [width_in_sites [list $status_flop $set_gate $read_gate]]] \
    [list $status_flop $set_gate $read_gate]

# Drive the set term across the die with a buffer beside the edge detector, because the
# detector is 1.4 mm from the register
set rise_buffer [new_inst buf_8 eco_sync_rise_buffer]
lassign [center $rise_gate] x y
place_cells [take_place $x $y [width_in_sites [list $rise_buffer]]] [list $rise_buffer]

# Repeat it halfway, because from the buffer alone the line slewed 0.78 ns at ss
set rise_repeater [new_inst buf_8 eco_sync_rise_repeater]
lassign [center $own_gate] x0 y0
lassign [center $rise_gate] x1 y1
place_cells [take_place [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [width_in_sites [list $rise_repeater]]] \
    [list $rise_repeater]

# Wire the change
set status [new_net {u_reg_file.dac_synced}]
set next [new_net eco_status_next]
set rise_middle [new_net eco_sync_rise_middle]
set rise_far [new_net eco_sync_rise]
set own_new [new_net eco_status_own]
connect $rise_buffer A $rise_net
connect $rise_buffer X $rise_middle
connect $rise_repeater A $rise_middle
connect $rise_repeater X $rise_far
connect $set_gate A $rise_far
connect $set_gate B $status
connect $set_gate X $next
connect $status_flop D $next
connect $status_flop Q $status
connect $status_flop CLK $clock_net
connect $status_flop RESET_B $reset_net
connect $status_flop SCE $enable_net
set own_loads [lmap iterm [$own_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $own_loads {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $own_new
}
connect $read_gate A1 $select_net
connect $read_gate A2 $status
connect $read_gate B1 $own_net
connect $read_gate X $own_new

# Stitch it into the chain
set scan_net [pin_net $scan_before Q]
if {$scan_after ne "NULL"} {
    set link [dict get $link_into $scan_after]
    set scan_net [$link getNet]
    connect $scan_after SCD $status
} else {
    set port_net [[$block findBTerm "scan_out\[$scan_chain\]"] getNet]
    fail "chain $scan_chain ends on [$scan_before getName]; appending at the chain's end is not written"
}
connect $status_flop SCD $scan_net
note "change: [llength $added] cells, [llength $new_nets] new nets, [dict size $changed_nets] nets touched"

# Spare clusters on a grid over the core. A grid point on a macro or its halo moves to the
# nearest point outside it. The east strip, where the DAC registers and port buffers stand,
# takes no cluster, because new wires there slowed the DAC outputs' clock lines.
set spare_pitch [expr {round(200.0 * $unit)}]
set core [$block getCoreArea]
set east_strip [expr {[$core xMax] - round(60.0 * $unit)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round(($macro_halo + 5.0) * $unit)}]
        lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc on_macro {x y} {
    foreach box $::macros {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $box
        }
    }
    return {}
}
set points {}
for {set x [expr {round(100.0 * $unit)}]} {$x < $east_strip} {incr x $spare_pitch} {
    for {set y [expr {round(80.0 * $unit)}]} {$y < [$core yMax]} {incr y $spare_pitch} {
        set point [list $x $y]
        set box [on_macro $x $y]
        if {[llength $box]} {
            lassign $box x0 y0 x1 y1
            set point {}
            set nearest 1e18
            set candidates [list [list [expr {$x0 - 1}] $y] [list [expr {$x1 + 1}] $y] \
                [list $x [expr {$y0 - 1}]] [list $x [expr {$y1 + 1}]]]
            foreach candidate $candidates {
                lassign $candidate cx cy
                if {$cx <= [$core xMin] || $cx >= $east_strip || $cy <= [$core yMin] || $cy >= [$core yMax]} continue
                if {[llength [on_macro $cx $cy]]} continue
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set point $candidate
                }
            }
        }
        if {![llength $point]} continue
        set crowded 0
        foreach other $points {
            if {hypot([lindex $other 0] - [lindex $point 0], [lindex $other 1] - [lindex $point 1]) < 60.0 * $unit} {
                set crowded 1
            }
        }
        if {!$crowded} {
            lappend points $point
        }
    }
}

# Registers, for the reach of the clusters
set registers {}
foreach inst [$block getInsts] {
    if {![regexp {__s?e?df} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lassign [center $inst] x y
    lappend registers [list $x $y $inst]
}

# Place a cluster in four runs of cells, because the tap cells split the rows into runs of
# 29 sites and the crowded ones hold less: the tie cell and the NAND gates, the flip-flop,
# the NOR gates and inverters, and the larger gates. The tie
# cell holds every input low, the flip-flop's clock and reset among them, and keeps a free
# site on each side.
set spare_units {
    {nand2_1 nand2 nand2_1 nand2}
    {sdfrtp_1 flop}
    {nor2_1 nor2 nor2_1 nor2 inv_2 inv inv_2 inv}
    {mux2_1 mux2 xor2_1 xor2 buf_2 buf}
}
set clusters {}
proc add_cluster {x y limit} {
    set cluster [llength $::clusters]
    set place [take_place $x $y 11 $limit]
    if {![llength $place]} {
        return 0
    }
    set tie [new_inst conb_1 spare_${cluster}_tie]
    set cells {}
    set count [dict create]
    foreach unit $::spare_units {
        set unit_cells {}
        foreach {master role} $unit {
            set number [expr {[dict exists $count $role] ? [dict get $count $role] : 0}]
            dict set count $role [expr {$number + 1}]
            set name [expr {$role eq "flop" ? "spare_${cluster}_flop" : "spare_${cluster}_${role}_$number"}]
            lappend unit_cells [new_inst $master $name]
        }
        if {[llength $cells] == 0} {
            set unit_cells [concat [list gap $tie gap] $unit_cells]
            if {[width_in_sites $unit_cells] != 11} {
                fail "the first unit of a cluster is not 23 sites"
            }
        } else {
            lassign [center $tie] tx ty
            set place [take_place $tx $ty [width_in_sites $unit_cells]]
        }
        place_cells $place $unit_cells
        lappend cells {*}[lsearch -all -inline -not -exact $unit_cells gap]
    }
    set cells [lsearch -all -inline -not -exact $cells $tie]
    set low [new_net spare_${cluster}_low]
    connect $tie LO $low
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                connect $inst [[$iterm getMTerm] getName] $low
            }
        }
    }
    set x0 1e18
    set y0 1e18
    set x1 -1e18
    set y1 -1e18
    foreach inst [concat [list $tie] $cells] {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    lappend ::clusters [list $cx $cy]
    note [format "spare: cluster %d at (%.1f, %.1f) um, %.1f by %.1f um" $cluster \
        [expr {double($cx) / $::unit}] [expr {double($cy) / $::unit}] [expr {double($x1 - $x0) / $::unit}] \
        [expr {double($y1 - $y0) / $::unit}]]
    return 1
}

# Place a cluster at each grid point within 40 um of it, then add clusters for the
# registers left beyond the reach, nearest first
foreach point $points {
    add_cluster {*}$point [expr {40.0 * $unit}]
}
set grid_clusters [llength $clusters]
set reach [expr {140.0 * $unit}]
set nearest {}
foreach register $registers {
    lassign $register x y
    set distance 1e18
    foreach cluster $clusters {
        set distance [expr {min($distance, hypot($x - [lindex $cluster 0], $y - [lindex $cluster 1]))}]
    }
    lappend nearest $distance
}
set passed {}
for {set round 0} {$round < 80} {incr round} {
    set candidates [lmap distance $nearest index [lsearch -all $nearest *] {
        expr {$index in $passed ? 0 : $distance}
    }]
    set worst [tcl::mathfunc::max {*}$candidates]
    if {$worst <= $reach} break
    set index [lsearch -exact -real $candidates $worst]
    lassign [lindex $registers $index] x y inst
    add_cluster [expr {min($x, $east_strip - round(20.0 * $unit))}] $y 1e18
    lassign [lindex $clusters end] cx cy
    set nearest [lmap register $registers distance $nearest {
        expr {min($distance, hypot([lindex $register 0] - $cx, [lindex $register 1] - $cy))}
    }]
    if {[lindex $nearest $index] > $reach} {
        lappend passed $index
        note [format "spare: %s stays %.1f um from a cluster, the nearest room to it" [$inst getName] \
            [expr {[lindex $nearest $index] / $unit}]]
    }
}
set worst [tcl::mathfunc::max {*}$nearest]
set spare_cells [expr {[llength $added] - 5}]
note "spare: [llength $clusters] clusters ($grid_clusters on the grid), $spare_cells cells, worst register\
 [format %.1f [expr {$worst / $unit}]] um from a cluster"
note "fill: [llength $removed] fill and decap cells removed"

# Fill the gaps and connect the supply pins
if {$finished} {
    filler_placement -prefix ECO_FILL_ $fill_cells
}
set refill 0
foreach inst [$block getInsts] {
    if {[string match ECO_FILL_* [$inst getName]]} {
        incr refill
    }
}
note "fill: $refill fill and decap cells added"
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
check_placement -verbose

# Write the new chain lengths
set chain_report [open $report_dir/scan_chains.txt w]
puts $chain_report [lindex $chain_lines 0]
foreach line [lrange $chain_lines 1 end] {
    lassign $line index domain length
    if {$index == $scan_chain} {
        regsub {^(\S+\s+\S+\s+)\d+} $line "\\1[expr {$length + 1}]" line
    }
    puts $chain_report $line
}
close $chain_report

# Stop here for the plan's counts, or edit the placed database alone, for the equivalence
# proof and the floorplan check
if {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY) ne ""} {
    note "plan: [llength $added] cells and [llength $new_nets] nets added, [dict size $changed_nets] nets\
 touched, [llength $removed] fill and decap cells removed, $refill added"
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

# Route the new and changed nets
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set congestion_report $report_dir/status_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [regexp {congestion:[1-9]} [exec cat $congestion_report]]} {
    fail "the global route left overflow, see $congestion_report"
}
set stage_threads [ord::thread_count]
set_thread_count $::env(ROUTE_THREADS)
set drc_report $report_dir/status_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
for {set repair 1} {$repair <= 3} {incr repair} {
    set antennas [check_antennas -report_file $report_dir/antennas_status.txt]
    note "route: $antennas antenna violations after route $repair"
    if {$antennas == 0} break
    repair_antennas $diode_cell -ratio_margin 30
    detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}
set_thread_count $stage_threads
set violations [drt::detailed_route_num_drvs]
set faults [check_wiring]
note "route: $violations router violations, $antennas antenna violations, $faults wiring faults"

# Write the layout and netlists as the finish stage does
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
write_def $build_dir/6_1_finish.def
set physical_cells [concat $fill_cells [list $tap_cell]]
write_verilog -remove_cells $physical_cells $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/${design}_power.v

# Save, extract each corner and time the new paths in every scene
save_corner_stage 6_1_finish $handoff_dir/$design
set record [open $report_dir/spef_rules.txt w]
foreach corner $corners {
    puts $record "${design}_$corner.spef [file tail [dict get $corner_rules $corner]]"
}
close $record
read_mode_constraints 0
set timed_pins [list [$status_flop getName]/D [$status_flop getName]/SCD [$read_flop getName]/D]
if {$scan_after ne "NULL"} {
    lappend timed_pins [$scan_after getName]/SCD
}
foreach name $timed_pins {
    foreach scene [get_scenes] {
        set setup [find_timing_paths -to [get_pins $name] -path_delay max -scenes $scene]
        set hold [find_timing_paths -to [get_pins $name] -path_delay min -scenes $scene]
        set setup_slack [expr {[llength $setup] ? [format %.3f [get_property $setup slack]] : "none"}]
        set hold_slack [expr {[llength $hold] ? [format %.3f [get_property $hold slack]] : "none"}]
        note [format "path: %-42s %-20s setup %7s ns  hold %7s ns" $name [get_property $scene name] $setup_slack $hold_slack]
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $report_dir/status_checks.txt
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
note "after: $misses slew and capacitance misses"

# A scene may keep its released setup slack, which at 9.09 ns is the DAC outputs' miss, but
# no scene may lose setup or miss hold
set worse 0
foreach line [scene_slacks] {
    note "after: $line"
}
foreach scene [get_scenes] {
    set name [get_property $scene name]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    if {($setup < 0 && $setup < [dict get $before_setup $name] - 0.001) || $hold < 0} {
        incr worse
    }
}
close $output

# Keep a failed ECO under another name
if {$violations > 0 || $antennas > 0 || $faults > 0 || $misses > 0 || $worse > 0} {
    file rename -force $build_dir/6_1_finish.odb $build_dir/6_1_finish_failed.odb
    error "eco_status: the ECO left router violations, antenna or wiring faults, slew or capacitance misses, or lost slack"
}
