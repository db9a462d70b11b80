# Macro placement

source [file join [file dirname [info script]] common.tcl]
load_stage 2_1_floorplan

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $unit}]
set core_y0 [expr {double([$core yMin]) / $unit}]
set core_y1 [expr {double([$core yMax]) / $unit}]

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$cell getWidth]) / $unit}] [expr {double([$cell getHeight]) / $unit}]]
}

# Move a top edge up to the next line the set offset above the macro grid
proc top_on_grid {top} {
    set step $::macro_top_grid
    return [expr {ceil(($top - $::macro_top_offset) / $step - 1e-6) * $step + $::macro_top_offset}]
}

proc place_at {name x y orientation} {
    set x [expr {round($x * 200) / 200.0}]
    set y [expr {round($y * 200) / 200.0}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
    puts [format "macros: %-50s %-3s at %9.3f %9.3f" $name $orientation $x $y]
}

# Find the stores, two to a target in name order
set stores [macros_of $store_master]
set tables [macros_of $table_master]
if {[llength $stores] != 8 || [llength $tables] != 2} {
    error "macros: found [llength $stores] stores and [llength $tables] tables, expected 8 and 2"
}
lassign [master_size $store_master] store_width store_height
lassign [master_size $table_master] table_width table_height

# Place the store array, a row per target from the south edge. Rows 1 and 3 are mirrored
# to face each pair's dout1 pins into one read channel.
set west_x [expr {$core_x0 + $store_array_x}]
set east_x [expr {$west_x + $store_width + $store_column_gap}]
set channels [list 0.0 $read_channel $write_channel $read_channel]
set row_y $core_y0
set row_tops {}
for {set row 0} {$row < 4} {incr row} {
    if {$row > 0} {
        set top [top_on_grid [expr {[lindex $row_tops end] + [lindex $channels $row] + $store_height}]]
        set row_y [expr {$top - $store_height}]
    }
    lappend row_tops [expr {$row_y + $store_height}]
    set orientation [expr {$row % 2 ? "MX" : "R0"}]
    place_at [lindex $stores [expr {2 * $row}]] $west_x $row_y $orientation
    place_at [lindex $stores [expr {2 * $row + 1}]] $east_x $row_y $orientation
}
set array_x1 [expr {$east_x + $store_width}]

# Place the tables in the north band, mirrored to face dout1 into the band. The gap above
# each must hold rows for the dout0 buffers, because a 20 um gap got none.
set top [top_on_grid [expr {$core_y1 - $table_north_gap - $macro_top_grid}]]
set table_y [expr {$top - $table_height}]
set row_strip [expr {$core_y1 - $top - $macro_halo}]
if {$row_strip < $table_row_strip_min} {
    error "macros: only [format %.1f $row_strip] um above the tables' halo, where rows need $table_row_strip_min um"
}
set north_channel [expr {$table_y - [lindex $row_tops end]}]
if {$north_channel < $macro_channel_min} {
    error "macros: only [format %.1f $north_channel] um between the store array and the tables"
}
place_at [lindex $tables 0] $west_x $table_y MX
place_at [lindex $tables 1] [expr {$array_x1 - $table_width}] $table_y MX

# Keep a halo round every macro
set halo [expr {round($macro_halo * $unit)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}

# Keep logic out of the write channel between rows 1 and 2, where four stores' din0
# pins would overflow its mouths
set channel_y0 [expr {[lindex $row_tops 1] + $macro_halo}]
set channel_y1 [expr {[lindex $row_tops 2] - $store_height - $macro_halo}]
set blockage [odb::dbBlockage_create $block \
    [expr {round($west_x * $unit)}] [expr {round($channel_y0 * $unit)}] \
    [expr {round($array_x1 * $unit)}] [expr {round($channel_y1 * $unit)}]]
$blockage setSoft

# Keep logic out of the north channel under the west table, where the top row's din0
# wires meet the north band's traffic to the west band
set table_x1 [expr {$west_x + $table_width}]
set north_y0 [expr {[lindex $row_tops end] + $macro_halo}]
set north_y1 [expr {$table_y - $macro_halo}]
set blockage [odb::dbBlockage_create $block \
    [expr {round($west_x * $unit)}] [expr {round($north_y0 * $unit)}] \
    [expr {round($table_x1 * $unit)}] [expr {round($north_y1 * $unit)}]]
$blockage setSoft

save_stage 2_2_macros 0
