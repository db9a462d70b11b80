# Clock trees

source [file join [file dirname [info script]] common.tcl]
load_stage 3_4_detail_place
unset_dont_use $clock_buffer_cells
estimate_parasitics -placement

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {double($value) / $unit}
}]
set tree_insts {}
set tree_nets {}
set driver_count 0

proc microns {value} {
    return [expr {double($value) / $::unit}]
}

proc pin_location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list [microns $x] [microns $y]]
}

proc place_at {inst location} {
    lassign $location x y
    $inst setLocation [expr {round($x * $::unit)}] [expr {round($y * $::unit)}]
    $inst setPlacementStatus PLACED
}

# Keep tree cells off the macros and their halos
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {$macro_halo + 2.0}]
        lappend keepouts [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
            [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
    }
}

proc free_location {x y} {
    lassign $::core_box x0 y0 x1 y1
    set x [expr {min(max($x, $x0 + 5.0), $x1 - 20.0)}]
    set y [expr {min(max($y, $y0 + 5.0), $y1 - 5.0)}]
    foreach box $::keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x <= $bx0 || $x >= $bx1 || $y <= $by0 || $y >= $by1} continue
        set best {}
        foreach candidate [list [list [expr {$bx0 - 15.0}] $y] [list [expr {$bx1 + 2.0}] $y] \
                [list $x [expr {$by0 - 5.0}]] [list $x [expr {$by1 + 2.0}]]] {
            lassign $candidate cx cy
            if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} continue
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $cx $cy]
            }
        }
        return [free_location [lindex $best 1] [lindex $best 2]]
    }
    return [list $x $y]
}

# Add a driver ahead of loads on one net, input left open
proc add_driver {cell loads location name} {
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $::block $master ${name}_[incr ::driver_count]]
    set net [odb::dbNet_create $::block [$inst getName]_net]
    $net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {SIGNAL CLOCK}} continue
        if {[$term getIoType] eq "OUTPUT"} {
            [$inst findITerm [$term getName]] connect $net
        }
    }
    place_at $inst [free_location {*}$location]
    lappend ::tree_insts $inst
    lappend ::tree_nets $net
    return $inst
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        set term [$iterm getMTerm]
        if {[$term getSigType] in {SIGNAL CLOCK} && [$term getIoType] eq "INPUT" && [$term getName] ni {GATE SCE}} {
            return $iterm
        }
    }
    error "cts: [$inst getName] has no clock input"
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "cts: [$inst getName] has no output"
}

proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [microns $x] [microns $y]]
}

# Split groups at the median
proc split_groups {items count span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $count && $width + $height <= $span} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 $half-1] $count $span] \
        [split_groups [lrange $sorted $half end] $count $span]]
}

proc centre {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Find the DAC registers
set dac_pins [lmap pin [get_fanin -to [get_ports {dac_data[*] dac_frame}] -startpoints_only -flat] {
    expr {[get_property $pin is_register_clock] ? [get_full_name $pin] : [continue]}
}]

# Size the DAC registers and port buffers
set dac_cells {}
foreach pin $dac_pins {
    set register [get_property [get_pins $pin] instance]
    replace_cell $register $dac_register_cell
    lappend dac_cells $register
}
foreach port [get_ports {dac_data[*] dac_frame}] {
    set buffer [get_property [get_pins -of_objects [get_nets -of_objects $port] -filter "direction==output"] instance]
    replace_cell $buffer $dac_buffer_cell
    lappend dac_cells $buffer
}

# Sort the clk_core sinks
set classes [dict create]
foreach pin [get_pins -of_objects [get_nets clk_core] -filter "direction==input"] {
    set inst [get_property $pin instance]
    if {[string match sky130_fd_sc_hd__sdlclkp_* [get_property $inst ref_name]]} {
        set gated [get_nets -of_objects [get_pins [get_full_name $inst]/GCLK]]
        foreach sink [get_pins -of_objects $gated -filter "direction==input"] {
            dict lappend classes [get_full_name $inst] [list [sta::sta_to_db_pin $sink] {*}[pin_location $sink]]
        }
    } elseif {[get_full_name $pin] in $dac_pins} {
        dict lappend classes dac [list [sta::sta_to_db_pin $pin] {*}[pin_location $pin]]
    } else {
        dict lappend classes free [list [sta::sta_to_db_pin $pin] {*}[pin_location $pin]]
    }
}

# Drive each group of sinks from a tap. Behind a clock gate the taps are copies of the
# gate on its own enable and test nets.
set taps {}
set copies 0
dict for {class items} $classes {
    set first 1
    set size [expr {$class in {free dac} ? $tap_sinks : $gated_tap_sinks}]
    foreach group [split_groups $items $size $tap_span] {
        set location [centre $group]
        set loads [lmap item $group {lindex $item 0}]
        if {$class in {free dac}} {
            set tap [add_driver $clock_tap_cell $loads $location ck_tap_$class]
        } else {
            set gate [sta::sta_to_db_inst [get_cells $class]]
            if {$first} {
                set tap $gate
                place_at $tap [free_location {*}$location]
                lappend tree_insts $tap
            } else {
                set tap [odb::dbInst_create $block [$gate getMaster] [$gate getName]_tap[incr copies]]
                foreach term {GATE SCE} {
                    [$tap findITerm $term] connect [[$gate findITerm $term] getNet]
                }
                set net [odb::dbNet_create $block [$tap getName]_gclk]
                $net setSigType CLOCK
                [$tap findITerm GCLK] connect $net
                foreach load $loads {
                    $load disconnect
                    $load connect $net
                }
                place_at $tap [free_location {*}$location]
                lappend tree_insts $tap
            }
            set first 0
        }
        lappend taps [list [input_of $tap] {*}$location $class]
    }
}
foreach gate [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
    replace_cell $gate $gated_tap_cell
}
puts "cts: [llength $taps] taps, $copies gate copies"

# Gather the taps under hubs
set hubs {}
set dac_hubs {}
foreach kind {logic dac} {
    set members [lmap tap $taps {
        expr {([lindex $tap 3] eq "dac") == ($kind eq "dac") ? [lrange $tap 0 2] : [continue]}
    }]
    foreach group [split_groups $members $hub_taps $hub_span] {
        set hub [add_driver $hub_cell [lmap item $group {lindex $item 0}] [centre $group] ck_hub]
        set item [list [input_of $hub] {*}[iterm_location [input_of $hub]]]
        if {$kind eq "dac"} {
            lappend dac_hubs $item
        } else {
            lappend hubs $item
        }
    }
}
puts "cts: [llength $hubs] hubs, [llength $dac_hubs] DAC hubs"

# Find the channels between the macros
proc blocked {x0 y0 x1 y1} {
    set total 0.0
    foreach box $::keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 == $x1} {
            if {$x0 > $bx0 && $x0 < $bx1} {
                set total [expr {$total + max(0.0, min(max($y0, $y1), $by1) - max(min($y0, $y1), $by0))}]
            }
        } elseif {$y0 > $by0 && $y0 < $by1} {
            set total [expr {$total + max(0.0, min(max($x0, $x1), $bx1) - max(min($x0, $x1), $bx0))}]
        }
    }
    return $total
}
lassign $core_box core_x0 core_y0 core_x1 core_y1
set edges [list $core_y0 $core_y1]
foreach box $keepouts {
    lappend edges [lindex $box 1] [lindex $box 3]
}
set edges [lsort -real $edges]
set channels {}
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set y [expr {($low + $high) / 2.0}]
    if {$high - $low >= $channel_min_width && [blocked $core_x0 $y $core_x1 $y] == 0.0} {
        lappend channels $y
    }
}
if {[llength $channels] != 4} {
    error "cts: found channels at [lmap y $channels {format %.0f $y}] um, expected four"
}
puts "cts: channels at [lmap y $channels {format %.0f $y}] um"

# Lay out the tree. Lines of inverters run from the root along the east band and a
# channel, so that the fan-out to leaves, hubs and taps happens among the sinks.
if {([string match *inv* $pin_cell] + [string match *inv* $root_cell] + 2 * [string match *inv* $line_cell] \
        + [string match *inv* $leaf_cell] + [string match *inv* $hub_cell]) % 2} {
    error "cts: the tree's cells hold an odd number of inverters, which would invert the clock"
}
set spine_x 0.0
foreach box $keepouts {
    set spine_x [expr {max($spine_x, [lindex $box 2] + 20.0)}]
}
set pin_box [[$block findBTerm clk_core] getBBox]
set root_location [list [expr {$core_x1 - 30.0}] [microns [$pin_box yMin]]]

proc point_along {legs distance} {
    foreach leg $legs {
        lassign $leg a b c d
        set length [expr {abs($c - $a) + abs($d - $b)}]
        if {$distance <= $length && $length > 0.0} {
            set share [expr {$distance / $length}]
            return [list [expr {$a + $share * ($c - $a)}] [expr {$b + $share * ($d - $b)}]]
        }
        set distance [expr {$distance - $length}]
    }
    return [lrange [lindex $legs end] 2 3]
}

# Take each path outside the east band along the nearest channel, because the SRAMs
# block met3 and met4
proc path_to {x y} {
    lassign $::root_location x0 y0
    if {$x > $::spine_x - 50.0} {
        set legs [list [list $x0 $y0 $x0 $y] [list $x0 $y $x $y]]
    } else {
        set channel [lindex [lsort -real -index 1 [lmap channel_y $::channels {
            list $channel_y [expr {abs($channel_y - $y)}]
        }]] 0 0]
        set legs [list [list $x0 $y0 $x0 $channel] [list $x0 $channel $x $channel] [list $x $channel $x $y]]
    }
    set length 0.0
    foreach leg $legs {
        lassign $leg a b c d
        set length [expr {$length + abs($c - $a) + abs($d - $b)}]
    }
    return [list $length $legs]
}

# Drive the hubs from leaves
set leaves {}
foreach group [split_groups $hubs $leaf_hubs $leaf_span] {
    set leaf [add_driver $leaf_cell [lmap item $group {lindex $item 0}] [centre $group] ck_leaf]
    lappend leaves [list [input_of $leaf] {*}[iterm_location [input_of $leaf]]]
}

# Drive the leaves from lines
set lines {}
set line_starts {}
foreach group [split_groups $leaves $line_leaves $line_span] {
    lassign [centre $group] x y
    lassign [path_to $x $y] length legs
    set count $line_inverters
    set loads [lmap item $group {lindex $item 0}]
    set stages {}
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
        set distance [expr {max(10.0, $length * pow(double($index) / $count, $line_bias))}]
        set inverter [add_driver $line_cell $loads [point_along $legs $distance] ck_line]
        set loads [list [input_of $inverter]]
        set stages [linsert $stages 0 $inverter]
    }
    lappend lines [list $stages $length $group]
    lappend line_starts [lindex $loads 0]
}
set root_inputs {}
for {set first 0} {$first < [llength $line_starts]} {incr first $root_lines} {
    set root [add_driver $root_cell [lrange $line_starts $first [expr {$first + $root_lines - 1}]] $root_location ck_root]
    lappend root_inputs [input_of $root]
}

# Drive the roots through two trunk levels and one inverter at the pin, so that no stage
# ahead of the lines drives more than a few inverters
set trunk_inputs $root_inputs
for {set level 0} {$level < 2} {incr level} {
    set next {}
    for {set first 0} {$first < [llength $trunk_inputs]} {incr first $trunk_fanout} {
        set trunk [add_driver $root_cell [lrange $trunk_inputs $first [expr {$first + $trunk_fanout - 1}]] \
            $root_location ck_trunk]
        lappend next [input_of $trunk]
    }
    set trunk_inputs $next
}
set clock_net [$block findNet clk_core]
set pin_driver [add_driver $pin_cell $trunk_inputs $root_location ck_pin]
[input_of $pin_driver] connect $clock_net
puts [format "cts: %d leaves, %d lines from %.0f to %.0f um long" [llength $leaves] [llength $lines] \
    [tcl::mathfunc::min {*}[lmap line $lines {lindex $line 1}]] [tcl::mathfunc::max {*}[lmap line $lines {lindex $line 1}]]]

# Drive the DAC hubs from the pin
set dac_location [centre $dac_hubs]
set dac_front [lmap item $dac_hubs {lindex $item 0}]
set dac_count [expr {[string match *inv* $hub_cell] ? 1 : 2}]
for {set index 0} {$index < $dac_count} {incr index} {
    lassign $dac_location x y
    set cell [expr {$index == $dac_count - 1 ? $dac_first_cell : $line_cell}]
    set inverter [add_driver $cell $dac_front [list [expr {$x - 10.0 * $index}] $y] ck_dac_line]
    set dac_front [list [input_of $inverter]]
}
[lindex $dac_front 0] connect $clock_net
proc add_dac_pair {} {
    lassign $::dac_location x y
    set front [[lindex $::dac_front 0] getInst]
    $front swapMaster [[ord::get_db] findMaster $::line_cell]
    set first [add_driver $::line_cell $::dac_front [list [expr {$x - 10.0}] $y] ck_dac_line]
    set second [add_driver $::dac_first_cell [list [input_of $first]] [list [expr {$x - 20.0}] $y] ck_dac_line]
    set ::dac_front [list [input_of $second]]
    [input_of $second] connect $::clock_net
}

# Legalize and fix the tree
set_placement_padding -masters $placement_padding_cell -left 1 -right 1
detailed_placement
foreach inst $tree_insts {
    $inst setPlacementStatus FIRM
}

# Size the tree from the sinks up
proc size_level {prefix family target} {
    set resized 0
    foreach inst $::tree_insts {
        if {![string match ${prefix}_* [$inst getName]]} continue
        set cell [sta::db_inst_to_sta $inst]
        set output [sta::db_to_sta_pin [output_of $inst]]
        foreach master $family {
            replace_cell $cell $master
            if {[get_property $output slew_max] <= $target} break
        }
        incr resized
    }
    return $resized
}
estimate_parasitics -placement
set_propagated_clock [get_clocks clk_core]
foreach {prefix family target} [list ck_tap $clock_tap_cells $tap_slew ck_hub $hub_cells $hub_slew ck_leaf $leaf_cells $leaf_slew] {
    puts "cts: sized [size_level $prefix $family $target] cells named $prefix"
}
foreach inst $tree_insts {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $tree_insts {
    $inst setPlacementStatus FIRM
}
unset_propagated_clock [get_clocks clk_core]

# Double the spacing of tree nets
create_ndr -name clock_line -spacing {met3:met4 *2}
foreach net $tree_nets {
    if {[string match ck_tap_* [$net getName]]} continue
    assign_ndr -ndr clock_line -net [$net getName]
}

# Walk the tree and time its sinks
proc loads_below {iterms} {
    set found {}
    foreach iterm $iterms {
        foreach term [[$iterm getInst] getITerms] {
            if {![$term isOutputSignal]} continue
            foreach load [[$term getNet] getITerms] {
                if {![$load isOutputSignal]} {
                    lappend found $load
                }
            }
        }
    }
    return $found
}
proc sinks_below {iterm depth} {
    set level [list $iterm]
    for {set step 0} {$step < $depth} {incr step} {
        set level [loads_below $level]
    }
    return [lmap load $level {sta::db_to_sta_pin $load}]
}
proc span_of {pins} {
    set values [arrivals $pins]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]]
}
proc output_slew {cells} {
    set slew 0.0
    foreach cell $cells {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set slew [expr {max($slew, [get_property $load slew_max])}]
        }
    }
    return $slew
}
proc relegalize {} {
    foreach inst $::tree_insts {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $::tree_insts {
        $inst setPlacementStatus FIRM
    }
    estimate_parasitics -placement
}
proc register_sinks {iterm} {
    set found {}
    set level [list $iterm]
    while {[llength $level]} {
        set next {}
        foreach load [loads_below $level] {
            if {[lsearch -exact $::tree_insts [$load getInst]] >= 0} {
                lappend next $load
            } else {
                lappend found [sta::db_to_sta_pin $load]
            }
        }
        set level $next
    }
    return $found
}

# Measure the sink arrivals. Read the constraints again first, because port delays taken
# from the mean arrival follow the tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set logic_sinks [lmap pin [concat [all_registers -rise_clock clk_core -clock_pins] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"]] {
    expr {[get_full_name $pin] in $dac_pins ? [continue] : $pin}
}]
proc arrivals {pins} {
    return [lmap pin $pins {get_property $pin arrival_max_rise}]
}
set logic_arrivals [arrivals $logic_sinks]
set latest [tcl::mathfunc::max {*}$logic_arrivals]
set earliest [tcl::mathfunc::min {*}$logic_arrivals]
set dac_sinks [get_pins $dac_pins]
puts [format "cts: logic sinks %.3f to %.3f ns, DAC registers %.3f ns before the DAC line" $earliest $latest \
    [tcl::mathfunc::max {*}[arrivals $dac_sinks]]]

# Drive the lines that hold the latest sinks through an inverter pair of their own from the
# clock pin, in place of the four inverters ahead of the roots. One inverter at the pin
# drives six such pairs, of three lines each.
set ranked {}
foreach line $lines {
    set input [input_of [lindex $line 0 0]]
    lassign [span_of [register_sinks $input]] - line_latest
    lappend ranked [list $line_latest $input]
}
set express_starts [lmap item [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$express_lines - 1}]] {
    lindex $item 1
}]
if {[llength $express_starts]} {
    set express_inputs {}
    for {set first 0} {$first < [llength $express_starts]} {incr first $root_lines} {
        set express [add_driver $root_cell [lrange $express_starts $first [expr {$first + $root_lines - 1}]] \
            $root_location ck_express]
        lappend express_inputs [input_of $express]
    }
    set express_driver [add_driver $pin_cell $express_inputs $root_location ck_express]
    [input_of $express_driver] connect [$block findNet clk_core]
    foreach net [lrange $tree_nets end-[llength $express_inputs] end] {
        assign_ndr -ndr clock_line -net [$net getName]
    }
}

# Remove the roots and trunk inverters left without loads
set removed 1
set emptied 0
while {$removed} {
    set removed 0
    foreach inst $tree_insts {
        if {![string match ck_root_* [$inst getName]] && ![string match ck_trunk_* [$inst getName]]} continue
        set net [[output_of $inst] getNet]
        if {[llength [$net getITerms]] > 1} continue
        set tree_insts [lsearch -all -inline -not -exact $tree_insts $inst]
        set tree_nets [lsearch -all -inline -not -exact $tree_nets $net]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set removed 1
        incr emptied
    }
}
relegalize
set logic_arrivals [arrivals $logic_sinks]
set latest [tcl::mathfunc::max {*}$logic_arrivals]
puts [format "cts: %d lines through the express pair, %d roots and trunk inverters removed, logic sinks %.3f to %.3f ns" \
    [llength $express_starts] $emptied [tcl::mathfunc::min {*}$logic_arrivals] $latest]

# Bring the DAC registers into their window below the latest sink, by inverter pairs and
# then smaller inverters, while the outputs keep their slack margin
set dac_ports [get_ports {dac_data[*] dac_frame}]
proc dac_state {} {
    return [list [tcl::mathfunc::max {*}[arrivals $::dac_sinks]] \
        [tcl::mathfunc::min {*}[lmap port $::dac_ports {get_property $port slack_max}]]]
}
set dac_target [expr {$latest - $dac_window}]
set pairs 0
while {1} {
    lassign [dac_state] dac_clock dac_slack
    if {$dac_clock >= $dac_target || $dac_slack < $dac_slack_margin + $dac_pair_step || $pairs >= 8} break
    add_dac_pair
    relegalize
    incr pairs
}
foreach inst $tree_insts {
    if {![string match ck_dac_line_* [$inst getName]]} continue
    set cell [sta::db_inst_to_sta $inst]
    set best [list [get_property $cell ref_name] {*}[dac_state]]

    # Let a size below the target replace one that a last pair took past it
    if {[lindex $best 1] > $dac_target} {
        lset best 1 -1e9
    }
    foreach master $dac_slow_cells {
        replace_cell $cell $master
        lassign [dac_state] dac_clock dac_slack
        if {$dac_slack >= $dac_slack_margin && $dac_clock <= $dac_target && $dac_clock > [lindex $best 1]} {
            set best [list $master $dac_clock $dac_slack]
        }
    }
    replace_cell $cell [lindex $best 0]
}
lassign [dac_state] dac_clock dac_slack
puts [format "cts: %d inverter pairs ahead of the DAC hubs, DAC registers at %.3f ns against %.3f ns, output slack %.3f ns" \
    $pairs $dac_clock $dac_target $dac_slack]

# Balance the tree by slowing the early lines, hubs and taps toward the DAC registers. This
# keeps the tree's mean low, near the DAC registers, instead of raising the DAC branch.
proc balance {cells pins candidates floor ceiling} {
    set original [lmap cell $cells {get_property $cell ref_name}]
    set best [list {} [lindex [span_of $pins] 0]]
    foreach master $candidates {
        foreach cell $cells {
            replace_cell $cell $master
        }
        lassign [span_of $pins] earliest latest slew
        if {$latest > $ceiling || $slew > $::sink_slew_limit || [output_slew $cells] > $::tree_slew_limit
                || $earliest <= [lindex $best 1]} continue
        set best [list $master $earliest]
        if {$earliest >= $floor} break
    }
    foreach cell $cells master $original {
        replace_cell $cell [expr {[lindex $best 0] eq "" ? $master : [lindex $best 0]}]
    }
    return [expr {[lindex $best 0] ne ""}]
}
# Move a late load to the earliest driver nearby that keeps the driver's other sinks in
# time, and return 1 if it moved. The load's sinks lie depth levels below its input.
proc pull_late {input depth candidates capacity} {
    set pins [sinks_below $input $depth]
    if {[llength $pins] == 0} {
        return 0
    }
    lassign [span_of $pins] - latest
    if {$latest <= $::late_target} {
        return 0
    }
    lassign [iterm_location $input] x y
    set home [$input getNet]

    # Leave a driver its last load
    if {[llength [$home getITerms]] <= 2} {
        return 0
    }
    set best [list $home $latest]

    # Try the nearest drivers only, since each try times the tree again
    set nearby {}
    foreach candidate $candidates {
        lassign $candidate net driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$net eq $home || $distance > $::late_reach || [llength [$net getITerms]] > $capacity} continue
        lappend nearby [list $distance $candidate]
    }
    foreach item [lrange [lsort -real -index 0 $nearby] 0 [expr {$::late_candidates - 1}]] {
        lassign [lindex $item 1] net driver_x driver_y driver_input
        $input disconnect
        $input connect $net
        lassign [span_of $pins] - latest
        lassign [span_of [sinks_below $driver_input [expr {$depth + 1}]]] - driver_latest slew
        set driver_slew [output_slew [list [sta::db_inst_to_sta [$driver_input getInst]]]]
        if {$latest < [lindex $best 1] && $driver_latest <= max($::late_target, $latest)
                && $slew <= $::sink_slew_limit && $driver_slew <= $::tree_slew_limit} {
            set best [list $net $latest]
        }
    }
    $input disconnect
    $input connect [lindex $best 0]
    return [expr {[lindex $best 0] ne $home}]
}

# Move the late hubs to earlier leaves nearby, then the late taps to earlier hubs. A copy
# of a clock gate is slower than a free tap, so the latest sinks are mostly behind gates,
# and they set the skew.
set late_target [expr {$dac_clock + $tree_skew_target}]
set leaf_nets [lmap leaf $leaves {
    list [[output_of [[lindex $leaf 0] getInst]] getNet] [lindex $leaf 1] [lindex $leaf 2] [lindex $leaf 0]
}]
set hub_nets [lmap hub $hubs {
    list [[output_of [[lindex $hub 0] getInst]] getNet] [lindex $hub 1] [lindex $hub 2] [lindex $hub 0]
}]
set pulled_hubs 0
foreach hub $hubs {
    incr pulled_hubs [pull_late [lindex $hub 0] 2 $leaf_nets [expr {$leaf_hubs + 1}]]
}
puts "cts: $pulled_hubs late hubs moved to earlier leaves"
set pulled_taps 0
foreach tap $taps {
    if {[lindex $tap 3] eq "dac"} continue
    incr pulled_taps [pull_late [lindex $tap 0] 1 $hub_nets $rehang_hub_taps]
}
relegalize
set logic_arrivals [arrivals $logic_sinks]
puts [format "cts: %d late taps moved to earlier hubs, logic sinks %.3f to %.3f ns" $pulled_taps \
    [tcl::mathfunc::min {*}$logic_arrivals] [tcl::mathfunc::max {*}$logic_arrivals]]

set floor [tcl::mathfunc::min {*}[arrivals $dac_sinks]]
set ceiling [tcl::mathfunc::max {*}[arrivals $logic_sinks]]
set slowed_lines 0
set slowed_hubs 0
set slowed_taps 0
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    foreach line $lines {
        set pins [concat {*}[lmap item [lindex $line 2] {sinks_below [lindex $item 0] 3}]]
        if {[lindex [span_of $pins] 0] >= $floor} continue
        set cells [list [sta::db_inst_to_sta [lindex $line 0 0]]]
        incr slowed_lines [balance $cells $pins $line_slow_cells $floor $ceiling]
    }
    foreach hub $hubs {
        set pins [sinks_below [lindex $hub 0] 2]
        if {[lindex [span_of $pins] 0] >= $floor} continue
        incr slowed_hubs [balance [list [sta::db_inst_to_sta [[lindex $hub 0] getInst]]] $pins $hub_slow_cells $floor $ceiling]
    }
    foreach tap $taps {
        if {[lindex $tap 3] eq "dac"} continue
        set inst [[lindex $tap 0] getInst]
        set pins [sinks_below [lindex $tap 0] 1]
        if {[lindex [span_of $pins] 0] >= $floor} continue
        set family [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? $gated_slow_cells : $tap_slow_cells}]
        incr slowed_taps [balance [list [sta::db_inst_to_sta $inst]] $pins $family $floor $ceiling]
    }

    # Measure again, because slower lines load the roots less and speed up the rest
    if {[tcl::mathfunc::min {*}[arrivals $logic_sinks]] >= $floor - $balance_margin} break
}

# Move the early taps to later hubs nearby
set hub_nets [lmap hub $hubs {
    list [[output_of [[lindex $hub 0] getInst]] getNet] [lindex $hub 1] [lindex $hub 2] [lindex $hub 0]
}]
set moved_taps 0
foreach tap $taps {
    if {[lindex $tap 3] eq "dac"} continue
    set input [lindex $tap 0]
    set pins [sinks_below $input 1]
    lassign [span_of $pins] earliest
    if {$earliest >= $floor - $balance_margin} continue
    lassign [iterm_location $input] x y
    set home [$input getNet]
    set best [list $home $earliest]
    foreach candidate $hub_nets {
        lassign $candidate net hub_x hub_y hub_input
        if {$net eq $home || abs($hub_x - $x) + abs($hub_y - $y) > $rehang_reach} continue

        # Skip a hub that is already full, since its routed net comes out slower than estimated
        if {[llength [$net getITerms]] > $rehang_hub_taps} continue
        $input disconnect
        $input connect $net
        lassign [span_of $pins] earliest
        lassign [span_of [sinks_below $hub_input 2]] - latest slew
        set hub_slew [output_slew [list [sta::db_inst_to_sta [$hub_input getInst]]]]
        if {$latest <= $ceiling && $slew <= $sink_slew_limit && $hub_slew <= $tree_slew_limit
                && $earliest > [lindex $best 1]} {
            set best [list $net $earliest]
        }
    }
    $input disconnect
    $input connect [lindex $best 0]
    if {[lindex $best 0] ne $home} {
        incr moved_taps
    }
}
relegalize

# Put an inverter pair ahead of each hub that is still early, because sizing cannot slow
# the hubs beside the pin any further
set padded {}
foreach hub $hubs {
    set input [lindex $hub 0]
    set pins [sinks_below $input 2]
    if {[llength $pins] == 0} continue
    lassign [span_of $pins] earliest
    if {$earliest >= $floor - $balance_margin} continue
    lassign [iterm_location $input] x y
    set net [$input getNet]
    set second [add_driver [lindex $hub_pad_cells end] [list $input] [list $x $y] ck_hub_pad]
    set first [add_driver [lindex $hub_pad_cells end] [list [input_of $second]] [list [expr {$x - 5.0}] $y] ck_hub_pad]
    [input_of $first] connect $net
    lappend padded [list $input $first $second]
}
relegalize
set padded_hubs 0
foreach item $padded {
    lassign $item input first second
    set cells [list [sta::db_inst_to_sta $first] [sta::db_inst_to_sta $second]]
    set pins [sinks_below $input 2]
    set slew_limit [expr {max($sink_slew_limit, [lindex [span_of $pins] 2] + 0.005)}]
    set best ""
    foreach master $hub_pad_cells {
        foreach cell $cells {
            replace_cell $cell $master
        }
        lassign [span_of $pins] earliest latest slew
        if {$latest > $ceiling || $slew > $slew_limit || [output_slew $cells] > $tree_slew_limit} continue
        if {$best eq "" || $earliest > [lindex $best 1]} {
            set best [list $master $earliest]
        }
        if {$earliest >= $floor} break
    }
    if {$best eq ""} {
        # Remove the pair if no size fits
        set net [[input_of $first] getNet]
        $input disconnect
        $input connect $net
        foreach inst [list $first $second] {
            set out [[output_of $inst] getNet]
            set ::tree_insts [lsearch -all -inline -not -exact $::tree_insts $inst]
            set ::tree_nets [lsearch -all -inline -not -exact $::tree_nets $out]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
        }
        continue
    }
    foreach cell $cells {
        replace_cell $cell [lindex $best 0]
    }
    incr padded_hubs
}
relegalize
puts [format "cts: inverter pairs ahead of %d of %d early hubs" $padded_hubs [llength $padded]]
set logic_arrivals [arrivals $logic_sinks]
puts [format "cts: %d lines, %d hubs and %d taps slowed and %d taps moved toward the DAC registers at %.3f ns,\
    logic sinks %.3f to %.3f ns" $slowed_lines $slowed_hubs $slowed_taps $moved_taps $floor [tcl::mathfunc::min {*}$logic_arrivals] [tcl::mathfunc::max {*}$logic_arrivals]]

unset_propagated_clock [get_clocks clk_core]

# Build the short trees
detailed_placement
foreach inst $tree_insts {
    $inst setPlacementStatus FIRM
}
clock_tree_synthesis -clk_nets {clk_echo clk_cal clk_ring} \
    -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$::env(CTS_ARGS)
detailed_placement

# Delay the short trees at their pins up to the set mean latency at ss. In shift mode one
# clock drives every domain, and their port registers would otherwise sit about 2 ns
# before its mean, against 1.2 ns allowed.
set_propagated_clock [get_clocks {clk_echo clk_cal clk_ring}]
estimate_parasitics -placement
set short_delays 0
foreach clock {clk_echo clk_cal clk_ring} {
    set sinks [all_registers -rise_clock $clock -clock_pins]
    set port_box [[$block findBTerm $clock] getBBox]
    set location [free_location [microns [$port_box xMin]] [microns [$port_box yMin]]]
    set count 0
    while {[set mean [expr {[tcl::mathop::+ {*}[arrivals $sinks]] / [llength $sinks]}]] < $short_clock_latency - 0.05} {
        set buffer [insert_buffer -buffer_cell $short_delay_cell -net [get_nets -of_objects [get_ports $clock]] \
            -location $location -buffer_name ck_${clock}_delay -net_name ck_${clock}_delay_net]
        lappend tree_insts [sta::sta_to_db_inst $buffer]
        estimate_parasitics -placement
        if {[incr count] > 12} {
            error "cts: $clock still at [format %.3f $mean] ns after $count delay cells"
        }
    }
    incr short_delays $count
    puts [format "cts: %s mean latency %.3f ns after %d delay cells" $clock $mean $count]
}
unset_propagated_clock [get_clocks {clk_echo clk_cal clk_ring}]
detailed_placement
check_placement -verbose

# Protect the tree and DAC cells
foreach inst $tree_insts {
    set_dont_touch [sta::db_inst_to_sta $inst]
}
foreach cell $dac_cells {
    set_dont_touch $cell
}

# Report the trees at ss
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set report $report_dir/cts.txt
set file [open $report w]
puts $file "[llength $taps] taps ($copies gate copies), [llength $hubs] hubs, [llength $leaves] leaves,\
    [llength $lines] lines, $pairs DAC inverter pairs, [llength $tree_insts] tree cells"
foreach clock {clk_core clk_echo clk_cal clk_ring} {
    set pins [all_registers -rise_clock $clock -clock_pins]
    if {$clock eq "clk_core"} {
        set pins [concat $logic_sinks $dac_sinks]
    }
    set latencies [arrivals $pins]
    set line [format "%-8s %5d sinks, insertion %.3f to %.3f ns, mean %.3f ns" $clock [llength $latencies] \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
        [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
    puts $file $line
    puts "cts: $line"
}

# Report latency on a 4 by 4 grid
set regions [dict create]
foreach pin $logic_sinks latency [arrivals $logic_sinks] {
    lassign [pin_location $pin] x y
    set key [expr {min(3, int(($x - $core_x0) / ($core_x1 - $core_x0) * 4))}],[expr {min(3, int(($y - $core_y0) / ($core_y1 - $core_y0) * 4))}]
    dict lappend regions $key $latency
}
foreach key [lsort [dict keys $regions]] {
    set latencies [dict get $regions $key]
    set line [format "region %s %5d sinks, insertion %.3f to %.3f ns" $key [llength $latencies] \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
    puts $file $line
    puts "cts: $line"
}

# Report each line, with the sinks below it
foreach line $lines {
    lassign $line stages length
    set first [lindex $stages 0]
    lassign [span_of [register_sinks [input_of $first]]] earliest latest
    set driver [[[input_of $first] getNet] getName]
    set text [format "line %-18s %6.0f um, first stage %-28s from %-22s sinks %.3f to %.3f ns" [$first getName] \
        $length [[$first getMaster] getName] $driver $earliest $latest]
    puts $file $text
}

set dac_latencies [arrivals $dac_sinks]
set line [format "DAC registers %d, clock %.3f to %.3f ns, output slack %.3f ns" [llength $dac_latencies] \
    [tcl::mathfunc::min {*}$dac_latencies] [tcl::mathfunc::max {*}$dac_latencies] \
    [tcl::mathfunc::min {*}[lmap port [get_ports {dac_data[*] dac_frame}] {get_property $port slack_max}]]]
puts $file $line
puts "cts: $line"
close $file

save_stage 4_1_cts
