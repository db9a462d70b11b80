# Clock trees

source [file join [file dirname [info script]] common.tcl]
load_stage 3_4_detail_place
estimate_parasitics -placement

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {double($value) / $unit}
}]
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set trunk_insts {}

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

proc add_buffer {cell loads location name} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [free_location {*}$location] \
        -buffer_name $name -net_name ${name}_net]
    set inst [sta::sta_to_db_inst $buffer]
    lappend ::trunk_insts $inst
    return $inst
}

# Split {pin x y ...} items at the median of the longer side until each group is small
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

# Delay a branch by clock delay cells in front of the given pin, placed beside it, until
# its arrival has risen by the given amount
set delay_cells {
    0.8 sky130_fd_sc_hd__clkdlybuf4s50_2
    0.4 sky130_fd_sc_hd__clkdlybuf4s25_2
    0.1 sky130_fd_sc_hd__clkbuf_16
}
proc delay_branch {pin amount} {
    set start [get_property $pin arrival_max_rise]
    set front $pin
    set count 0
    lassign [pin_location $pin] x y
    while {[set missing [expr {$start + $amount - [get_property $pin arrival_max_rise]}]] > 0.05} {
        foreach {delay cell} $::delay_cells {
            if {$missing >= $delay} break
        }
        set pad [add_buffer $cell [list $front] [list [expr {$x - 6.0}] $y] ck_delay]
        set front [get_pins [$pad getName]/A]
        estimate_parasitics -placement
        if {[incr count] > 8} {
            error "cts: [get_full_name $pin] still [format %.3f $missing] ns short after $count delay cells"
        }
    }
    return $count
}

# Sort the sinks of clk_core: the DAC registers, the sinks behind each clock gate and the rest
set dac_pins [lmap pin [get_fanin -to [get_ports {dac_data[*] dac_frame}] -startpoints_only -flat] {
    expr {[get_property $pin is_register_clock] ? [get_full_name $pin] : [continue]}
}]
set classes [dict create]
foreach pin [get_pins -of_objects [get_nets clk_core] -filter "direction==input"] {
    set inst [get_property $pin instance]
    if {[string match sky130_fd_sc_hd__sdlclkp_* [get_property $inst ref_name]]} {
        set gated [get_nets -of_objects [get_pins [get_full_name $inst]/GCLK]]
        foreach sink [get_pins -of_objects $gated -filter "direction==input"] {
            dict lappend classes [get_full_name $inst] [list $sink {*}[pin_location $sink]]
        }
    } elseif {[get_full_name $pin] in $dac_pins} {
        dict lappend classes dac [list $pin {*}[pin_location $pin]]
    } else {
        dict lappend classes free [list $pin {*}[pin_location $pin]]
    }
}

# Measure how far the registers that drive each macro port stand from its clock pin. The
# macro pins join the taps like any other sink rather than share one leaf net with these
# registers, because the closest groups span 230 and 370 um and such a leaf reached
# 0.18 ns of clock slew at tt, over the 0.15 ns limit.
set macro_report {}
foreach inst [get_cells -filter "ref_name =~ sky130_sram_*"] {
    foreach port {0 1} {
        set clock_pin [get_pins [get_full_name $inst]/clk$port]
        set inputs [lmap pin [get_pins -of_objects $inst -filter "direction==input"] {
            expr {[regexp "/(addr|din|csb|web|wmask)$port" [get_full_name $pin]] ? $pin : [continue]}
        }]
        set drivers [lmap pin [get_fanin -to $inputs -startpoints_only -flat] {
            expr {[get_property $pin is_register_clock] ? $pin : [continue]}
        }]
        set locations [lmap pin [list $clock_pin {*}$drivers] {pin_location $pin}]
        set xs [lmap location $locations {lindex $location 0}]
        set ys [lmap location $locations {lindex $location 1}]
        lappend macro_report [format "%-50s %2d driving registers, span %4.0f um" [get_full_name $clock_pin] \
            [llength $drivers] [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    }
}

# Drive each group of plain sinks from a clock buffer, and each group of gated sinks from
# the gate or a copy of it, whose enable and test inputs stay on the gate's own nets
set tap_nets {}
set taps {}
set groups {}
dict for {class items} $classes {
    foreach group [split_groups $items 180 350.0] {
        lappend groups [list $class $group]
    }
}
set gate_uses [dict create]
set copies 0
foreach entry $groups {
    lassign $entry class group
    set location [free_location {*}[centre $group]]
    set loads [lmap item $group {lindex $item 0}]
    if {$class in {free dac}} {
        set inst [add_buffer sky130_fd_sc_hd__clkbuf_8 $loads $location ck_tap_$class]
        set input [get_pins [$inst getName]/A]
        lappend tap_nets [[[$inst findITerm X] getNet] getName]
    } else {
        set gate [sta::sta_to_db_inst [get_cells $class]]
        if {[dict exists $gate_uses $class]} {
            set tap [odb::dbInst_create $block [$gate getMaster] [$gate getName]_tap$copies]
            foreach term {GATE SCE CLK} {
                [$tap findITerm $term] connect [[$gate findITerm $term] getNet]
            }
            set net [odb::dbNet_create $block [$tap getName]_gclk]
            [$tap findITerm GCLK] connect $net
            foreach load $loads {
                set iterm [sta::sta_to_db_pin $load]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        } else {
            set tap $gate
            set net [[$gate findITerm GCLK] getNet]
        }
        dict incr gate_uses $class
        place_at $tap $location
        lappend trunk_insts $tap
        set input [get_pins [$tap getName]/CLK]
        lappend tap_nets [$net getName]
    }
    lappend taps [list $input {*}$location $class]
}

# Size the gates up for the tree builder's first buffer
foreach tap $taps {
    set inst [get_property [lindex $tap 0] instance]
    if {[string match sky130_fd_sc_hd__sdlclkp_* [get_property $inst ref_name]]} {
        replace_cell $inst sky130_fd_sc_hd__sdlclkp_4
    }
}
puts "cts: [llength $taps] taps, $copies gate copies"

# Gather the taps in each cell of a 450 um grid under a hub, and split cells with more
# than ten taps. The DAC taps get a hub of their own.
set hubs_of [dict create]
foreach tap $taps {
    lassign $tap pin x y class
    if {$class eq "dac"} {
        set key dac
    } else {
        set key [expr {int(($x - [lindex $core_box 0]) / 450.0)}],[expr {int(($y - [lindex $core_box 1]) / 450.0)}]
    }
    dict lappend hubs_of $key [lrange $tap 0 2]
}
set hub_groups {}
dict for {key members} $hubs_of {
    foreach group [split_groups $members 10 1e9] {
        lappend hub_groups [list $key $group]
    }
}

# Find the streets, the rows that cross the core between the macros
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
set edges [list [lindex $core_box 1] [lindex $core_box 3]]
foreach box $keepouts {
    lappend edges [lindex $box 1] [lindex $box 3]
}
set edges [lsort -real $edges]
set streets {}
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set y [expr {($low + $high) / 2.0}]
    if {$high - $low >= 20.0 && [blocked [lindex $core_box 0] $y [lindex $core_box 2] $y] == 0.0} {
        lappend streets $y
    }
}
puts "cts: streets at [lmap y $streets {format %.0f $y}] um"

# Route a trunk line from the root along the east band to a street, along the street and
# then to its hub, the street chosen for the least length with macros crossed counted
# tenfold
proc route {x0 y0 x1 y1} {
    set best {}
    foreach y [concat $::streets [list $y0 $y1]] {
        set legs [list [list $x0 $y0 $x0 $y] [list $x0 $y $x1 $y] [list $x1 $y $x1 $y1]]
        set length 0.0
        set cost 0.0
        foreach leg $legs {
            lassign $leg a b c d
            set length [expr {$length + abs($c - $a) + abs($d - $b)}]
            set cost [expr {$cost + abs($c - $a) + abs($d - $b) + 10.0 * [blocked {*}$leg]}]
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $length $legs]
        }
    }
    return [lrange $best 1 2]
}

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

# Feed each hub, placed among its taps, by a line of repeaters at most 1.5 mm apart that
# starts at the root beside the clk_core pin
set root [list [expr {[lindex $core_box 2] - 30.0}] [microns [[[$block findBTerm clk_core] getBBox] yMin]]]
set heads {}
set hubs {}
set index 0
foreach entry $hub_groups {
    lassign $entry key group
    set hub [add_buffer $trunk_cell [lmap item $group {lindex $item 0}] [centre $group] ck_hub$index]
    set load [get_pins [$hub getName]/A]
    lappend hubs [list $load $key]
    lassign [route {*}$root {*}[pin_location $load]] length legs
    set stages [expr {max(1, int(ceil($length / 1500.0)))}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set location [point_along $legs [expr {$length * (1.0 - double($stage) / $stages)}]]
        set repeater [add_buffer $trunk_cell [list $load] $location ck_line${index}_$stage]
        set load [get_pins [$repeater getName]/A]
    }
    lappend heads $load
    incr index
}

# Drive the heads of the lines, eight at a time, from root buffers that the pin drives
set roots 0
for {set first 0} {$first < [llength $heads]} {incr first 8} {
    add_buffer $trunk_cell [lrange $heads $first [expr {$first + 7}]] $root ck_root
    incr roots
}
puts "cts: [llength $hubs] hubs, $roots root buffers, [llength $trunk_insts] trunk and tap cells"

# Route the trunk on met3 and met4 at twice the width and spacing
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
set trunk_nets [list clk_core]
foreach inst $trunk_insts {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend trunk_nets [[[$inst findITerm X] getNet] getName]
    }
}
foreach net [lsort -unique $trunk_nets] {
    if {$net ni $tap_nets} {
        assign_ndr -ndr clock_trunk -net $net
    }
}

# Legalize the new cells and hold the trunk in place
set_placement_padding -masters $placement_padding_cell -left 1 -right 1
detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
}

# Delay the hubs that the trunk reaches early, all but the DAC's, to within 0.8 ns of the
# latest. The leaf trees below differ by about half that, and the next stage evens out
# the taps once they are built.
set_propagated_clock [get_clocks clk_core]
estimate_parasitics -placement
set arrivals [lmap hub $hubs {get_property [lindex $hub 0] arrival_max_rise}]
set latest [tcl::mathfunc::max {*}$arrivals]
puts [format "cts: hubs reached from %.3f to %.3f ns" [tcl::mathfunc::min {*}$arrivals] $latest]
set pads 0
foreach hub $hubs arrival $arrivals {
    lassign $hub pin key
    if {$key ne "dac" && $arrival < $latest - 0.8} {
        incr pads [delay_branch $pin [expr {$latest - 0.75 - $arrival}]]
    }
}
puts "cts: $pads delay cells ahead of the hubs"
unset_propagated_clock [get_clocks clk_core]
detailed_placement

# Build the leaf trees below the taps and the short trees from their pins, with the skew
# bound of the tool options
clock_tree_synthesis -clk_nets [concat $tap_nets {clk_echo clk_cal clk_ring}] \
    -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$::env(CTS_ARGS)
detailed_placement
check_placement -verbose

# Keep the trunk, taps and delay cells as built
foreach inst $trunk_insts {
    set_dont_touch [sta::db_inst_to_sta $inst]
}

# Report the trees at ss
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set core_sinks [concat [all_registers -rise_clock clk_core -clock_pins] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"]]
set report $report_dir/cts.txt
set file [open $report w]
puts $file "[llength $taps] taps ($copies gate copies), [llength $hubs] hubs, $roots root buffers, $pads delay cells"
foreach line $macro_report {
    puts $file $line
}

foreach clock {clk_core clk_echo clk_cal clk_ring} {
    set pins [all_registers -rise_clock $clock -clock_pins]
    if {$clock eq "clk_core"} {
        set pins $core_sinks
    }
    set latencies [lmap pin $pins {get_property $pin arrival_max_rise}]
    set line [format "%-8s %5d sinks, insertion %.3f to %.3f ns, mean %.3f ns" $clock [llength $latencies] \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
        [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
    puts $file $line
    puts "cts: $line"
}
set dac_latencies [lmap pin $dac_pins {get_property [get_pins $pin] arrival_max_rise}]
set line [format "DAC registers %d, clock %.3f to %.3f ns, output slack %.3f ns" [llength $dac_latencies] \
    [tcl::mathfunc::min {*}$dac_latencies] [tcl::mathfunc::max {*}$dac_latencies] \
    [tcl::mathfunc::min {*}[lmap port [get_ports {dac_data[*] dac_frame}] {get_property $port slack_max}]]]
puts $file $line
puts "cts: $line"
close $file

save_stage 4_1_cts
