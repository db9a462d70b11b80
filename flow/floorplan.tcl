# Floorplan

source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# Measure the synthesized cells and the macros
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        incr macro_count
    }
}
lassign [cell_area] cell_count cell_area

# Size the core, long edges west and east
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set tech_site $found
    }
}
set site_width [expr {double([$tech_site getWidth]) / $unit}]
set row_height [expr {double([$tech_site getHeight]) / $unit}]
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_target / $core_aspect)}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_width * $core_aspect / $row_height) * $row_height}]

# Keep the frozen outline
if {[llength $frozen_core_size] == 2} {
    puts [format "floorplan: sized %.2f x %.2f um, frozen outline %.2f x %.2f um" \
        $core_width $core_height {*}$frozen_core_size]
    lassign $frozen_core_size core_width core_height
}

# Lift the core by whole rows until the bottom store row's top edge sits on the macro
# grid offset. Rows at that offset routed where others overflowed.
set store_height [expr {double([[[ord::get_db] findMaster $store_master] getHeight]) / $unit}]
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set row [expr {int(ceil($core_margin / $row_height))}]
while {abs(fmod($row * $row_height + $store_height, $macro_top_grid) - $macro_top_offset) > 0.1} {
    incr row
}
set core_y0 [expr {$row * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Make the routing tracks from the kit's table
set file [open $track_file]
foreach line [split [string trim [read $file]] "\n"] {
    lassign $line layer direction offset pitch
    dict set tracks $layer $direction [list $offset $pitch]
}
close $file
dict for {layer axes} $tracks {
    lassign [dict get $axes X] x_offset x_pitch
    lassign [dict get $axes Y] y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# Write the sizes
set core_area [expr {$core_width * $core_height}]
set die_area [expr {$die_x1 * $die_y1}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set file [open $report_dir/floorplan.txt w]
foreach {name value} [list \
        cell_count $cell_count cell_area_um2 $cell_area \
        macro_count $macro_count macro_area_um2 $macro_area \
        core_x0_um $core_x0 core_y0_um $core_y0 core_width_um $core_width core_height_um $core_height \
        core_area_um2 $core_area die_width_um $die_x1 die_height_um $die_y1 die_area_um2 $die_area \
        utilization $utilization] {
    puts $file [format "%-16s %.4f" $name $value]
    puts [format "floorplan: %-16s %.4f" $name $value]
}
close $file
if {$die_area > $die_area_limit} {
    error "floorplan: die of [format %.0f $die_area] um2 is over the $die_area_limit um2 ceiling"
}

save_stage 2_1_floorplan 0
