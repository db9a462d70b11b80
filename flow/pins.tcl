# Pin placement

source [file join [file dirname [info script]] common.tcl]
load_stage 2_3_tapcell

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $unit}]
set die_y1 [expr {double([$die yMax]) / $unit}]

proc bus {name from to} {
    set step [expr {$from > $to ? -1 : 1}]
    set bits {}
    for {set bit $from} {$bit != $to + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc track {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    return [list [expr {double($origin) / $unit}] [expr {double($step) / $unit}]]
}

# Place pins in order along an edge, the named pin nearest the centre
proc place_group {edge centre middle pins} {
    set layer [expr {$edge in {east west} ? $::pin_layer_east_west : $::pin_layer_north_south}]
    set axis [expr {$edge in {east west} ? "y" : "x"}]
    lassign [track $layer $axis] origin step
    set pitch [expr {$step * $::pin_tracks}]
    set middle_track [expr {round(($centre - $origin) / $step)}]
    set middle_index [lsearch -exact $pins $middle]
    set direction [expr {$edge in {east west} ? -1 : 1}]
    set index 0
    foreach pin $pins {
        set along [expr {$origin + $middle_track * $step + $direction * ($index - $middle_index) * $pitch}]
        incr index
        switch $edge {
            east { set location [list $::die_x1 $along] }
            west { set location [list 0 $along] }
            north { set location [list $along $::die_y1] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    }
    puts [format "pins: %-5s %3d pins round %-12s at %8.2f um" $edge [llength $pins] $middle $centre]
}

# DAC port
set dac_pins [concat [bus dac_data 95 48] dac_frame rst_core_n clk_core dac_sync [bus dac_data 47 0]]
place_group east [expr {$die_y1 / 2}] clk_core $dac_pins

# Echo ADC and calibration receiver
set echo_pins [concat [bus echo_data 23 12] echo_pulse clk_echo rst_echo_n [bus echo_data 11 0]]
place_group west [expr {$die_y1 * $echo_pins_centre}] clk_echo $echo_pins
set cal_pins [concat [bus cal_data 71 36] clk_cal rst_cal_n [bus cal_data 35 0]]
place_group west [expr {$die_y1 * $cal_pins_centre}] clk_cal $cal_pins

# Register ring
set ring_pins [concat [bus ring_in_data 7 0] ring_in_valid rst_ring_n clk_ring ring_out_valid [bus ring_out_data 0 7]]
place_group north [expr {$die_x1 / 2}] clk_ring $ring_pins

# Test pins below the east band
set test_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain == 8} {
        lappend test_pins scan_en test_mode
    }
    lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core [$block getCoreArea]
set east_band_x0 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $store_master} {
        set east_band_x0 [expr {max($east_band_x0, double([[$inst getBBox] xMax]) / $unit)}]
    }
}
place_group south [expr {($east_band_x0 + double([$core xMax]) / $unit) / 2}] scan_en $test_pins

# Check every port is placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$bterm getName] was not placed"
    }
}

save_stage 2_4_pins 0
