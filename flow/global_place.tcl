# Global placement

source [file join [file dirname [info script]] common.tcl]
load_stage 3_1_scan_swap

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {double($value) / $unit}
}]
lassign $core_box core_x0 core_y0 core_x1 core_y1

proc microns {value} {
    return [expr {double($value) / $::unit}]
}

proc pin_y {port} {
    return [microns [[[$::block findBTerm $port] getBBox] yMin]]
}

# Find the store rows and the tables
set rows {}
set table_y0 $core_y1
set array_x0 $core_x1
set array_x1 $core_x0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_masters} continue
    set box [$inst getBBox]
    set array_x0 [expr {min($array_x0, [microns [$box xMin]])}]
    set array_x1 [expr {max($array_x1, [microns [$box xMax]])}]
    if {$master eq $store_master} {
        lappend rows [list [microns [$box yMin]] [microns [$box yMax]]]
    } else {
        set table_y0 [expr {min($table_y0, [microns [$box yMin]])}]
    }
}
set rows [lsort -unique -real -index 0 $rows]
if {[llength $rows] != 4} {
    error "global_place: found [llength $rows] store rows, expected 4"
}

# Draw the regions, each region_gap clear of the macro halos for the cells in no group
set margin [expr {$macro_halo + $region_gap}]
set core_pin_y [pin_y clk_core]
set west_low [expr {min([pin_y clk_cal], [pin_y clk_echo]) - $west_band_reach}]
set west_high [expr {max([pin_y clk_cal], [pin_y clk_echo]) + $west_band_reach}]
set region_boxes [dict create \
    east [list [expr {$array_x1 + $margin}] [expr {max($core_y0, $core_pin_y - $east_band_reach)}] \
        $core_x1 [expr {min($core_y1, $core_pin_y + $east_band_reach)}]] \
    west [list $core_x0 $west_low [expr {$array_x0 - $margin}] $west_high] \
    read_low [list $array_x0 [expr {[lindex $rows 0 1] + $margin}] $array_x1 [expr {[lindex $rows 1 0] - $margin}]] \
    read_high [list $array_x0 [expr {[lindex $rows 2 1] + $margin}] $array_x1 [expr {[lindex $rows 3 0] - $margin}]] \
    north [list $array_x0 [expr {[lindex $rows 3 1] + $margin}] $array_x1 $core_y1]]

# Give each register its module's region
set region_of_module {
    {u_target\[*\].u_synth.*} east u_channel_sum.* east u_align_trim.* east u_dac_tx.* east
    u_correlator.* east u_loop_filter.* east u_core_reset.* east
    u_echo_* west u_cal_rx.* west u_cal_fifo.* west u_cal_reset.* west u_capture_ctrl.* west
    {u_target\[0\].u_replay.*} read_low {u_target\[1\].u_replay.*} read_low
    {u_target\[2\].u_replay.*} read_high {u_target\[3\].u_replay.*} read_high
    u_trajectory.* north u_angle_tables.* north u_ring_* north u_reg_file.* north
}
array set region_of {}
set free {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [string map {\\ {}} [$inst getName]]
    set region ""
    foreach {pattern candidate} $region_of_module {
        if {[string match $pattern $name]} {
            set region $candidate
            break
        }
    }
    if {$region eq ""} {
        lappend free $inst
    } else {
        set region_of([$inst getName]) $region
    }
}
puts "global_place: [array size region_of] cells placed in regions by name"

# Give other logic the region that all its neighbours in regions agree on, a ring a pass.
# Logic between regions stays free, and wide nets such as resets cast no vote.
set pass 0
while {[llength $free] && $pass < $region_vote_passes} {
    set found {}
    set left {}
    foreach inst $free {
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set neighbours [$net getITerms]
            if {[llength $neighbours] > $region_vote_fanout} continue
            foreach other $neighbours {
                set other_name [[$other getInst] getName]
                if {[info exists region_of($other_name)]} {
                    dict incr votes $region_of($other_name)
                }
            }
        }
        if {[dict size $votes] == 1} {
            lappend found [$inst getName] [lindex [dict keys $votes] 0]
        } else {
            lappend left $inst
        }
    }
    if {[llength $found] == 0} break
    foreach {name region} $found {
        set region_of($name) $region
    }
    set free $left
    incr pass
}
puts "global_place: [array size region_of] cells in regions after $pass passes, [llength $free] left free"

# Create the regions
set area [dict create]
foreach name [array names region_of] {
    set master [[$block findInst $name] getMaster]
    dict incr area $region_of($name) [expr {[$master getWidth] * [$master getHeight]}]
}
set groups {}
dict for {region box} $region_boxes {
    lassign $box x0 y0 x1 y1
    set fence [odb::dbRegion_create $block $region]
    $fence setRegionType $region_type
    odb::dbBox_create $fence {*}[lmap value $box {expr {round($value * $unit)}}]
    set group [odb::dbGroup_create $fence $region]
    dict set groups $region $group
    set cells [expr {double([dict get $area $region]) / $unit / $unit}]
    puts [format "global_place: %-9s x %6.0f to %6.0f  y %6.0f to %6.0f um, cells %8.0f um2, %4.2f of its area" \
        $region $x0 $x1 $y0 $y1 $cells [expr {$cells / (($x1 - $x0) * ($y1 - $y0))}]]
}
foreach name [array names region_of] {
    [dict get $groups $region_of($name)] addInst [$block findInst $name]
}

# Keep cells out of a thin strip between a macro and the core's top edge. The macro blocks
# the layers below the strip, so its cells can route only along it, and the placer filled
# the strip over the azimuth table until global routing overflowed there.
set strips 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$core_y1 - [microns [$box yMax]] > $edge_strip_height} continue
    set halo [expr {round($macro_halo * $unit)}]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [$box yMax] \
        [expr {[$box xMax] + $halo}] [$core yMax]]

    # Keep it soft, since the fixed tap cells lie in the strip
    $blockage setSoft
    incr strips
}
puts "global_place: $strips strips above macros kept free of cells"

# Place with the layer adjustments at their defaults. The placer reads them too, and then
# swells cells until the rest overflow.
global_placement -timing_driven -density $place_density

# Drop the regions
foreach group [dict values $groups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Move the DAC registers to their pins
set moved 0
foreach port [get_ports {dac_data[*] dac_frame}] {
    set drivers [get_fanin -to $port -startpoints_only -flat]
    set registers [lmap pin $drivers {
        expr {[get_property $pin is_register_clock] ? [get_property $pin instance] : [continue]}
    }]
    if {[llength $registers] != 1} {
        error "global_place: [get_full_name $port] has [llength $registers] registers, expected 1"
    }
    set inst [sta::sta_to_db_inst [lindex $registers 0]]
    set width [microns [[$inst getMaster] getWidth]]
    set x [expr {$core_x1 - $dac_register_inset - $width}]
    $inst setLocation [expr {round($x * $unit)}] [expr {round([pin_y [get_full_name $port]] * $unit)}]
    incr moved
}
puts "global_place: $moved DAC registers beside their pins"

save_stage 3_2_global_place
