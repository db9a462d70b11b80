# Repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
load_stage 3_3_scan_stitch

# Buffer the ports
estimate_parasitics -placement
buffer_ports

# Buffer the scan inputs by hand, because buffer_ports skips them while the functional
# constraints hold them at 0. The repair then builds the scan_en tree.
foreach port [get_ports {scan_in[*]}] {
    regexp {\[(\d+)\]} [get_name $port] -> index
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $loads \
        -buffer_name scan_in_buffer_$index -net_name scan_in_net_$index
}
repair_design
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core_box [lmap value [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
    [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] {expr {double($value) / $unit}}]

proc microns {value} {
    return [expr {double($value) / $::unit}]
}

proc place_at {inst location} {
    lassign $location x y
    $inst setLocation [expr {round($x * $::unit)}] [expr {round($y * $::unit)}]
    $inst setPlacementStatus PLACED
}

# Cut each DAC port path down to its register and port buffer
set moved 0
set dac_pairs {}
set removed 0
foreach port [get_ports {dac_data[*] dac_frame}] {
    set path [find_timing_paths -to $port -path_delay max]
    set pins [lmap point [get_property $path points] {get_property $point pin}]
    set drivers [lmap pin [lrange $pins 0 end-1] {
        expr {[get_property $pin direction] eq "output" ? $pin : [continue]}
    }]
    set register [get_property [lindex $drivers 0] instance]
    set port_buffer [get_property [lindex $drivers end] instance]
    set chain [lmap pin [lrange $drivers 1 end-1] {get_property $pin instance}]
    set cells [lmap inst $chain {get_property $inst ref_name}]
    set inverters [llength [lsearch -all -regexp $cells {__(clk)?inv_|__bufinv_}]]
    set others [llength [lsearch -all -not -regexp $cells {__(clk)?(buf|inv)_|__buf(buf|inv)_}]]
    if {$inverters % 2 || $others} {
        puts "detail_place: [get_full_name $port] keeps its register, which drives it through [join $cells {, }]"
        continue
    }

    # Bypass and remove the buffers between them
    if {[llength $chain]} {
        set buffer_input [get_pins [get_full_name $port_buffer]/A]
        disconnect_pin [get_nets -of_objects $buffer_input] $buffer_input
        connect_pin [get_nets -of_objects [lindex $drivers 0]] $buffer_input
        foreach inst [lreverse $chain] {
            set output [get_pins -of_objects $inst -filter "direction==output"]
            if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]]} break
            foreach pin [get_pins -of_objects $inst] {
                set net [get_nets -quiet -of_objects $pin]
                if {[llength $net]} {
                    disconnect_pin $net $pin
                }
            }
            delete_instance $inst
            incr removed
        }
    }

    # Size both and place them side by side in the pin's row: the buffer against the core's
    # edge and the register just west of it. On the layout of 740feab, later stages had moved
    # them up to 56 um apart and 35 um off the pin, and their outputs missed by up to 0.27 ns
    # more than those of pairs left side by side.
    set pin_y [microns [[[$block findBTerm [get_full_name $port]] getBBox] yMin]]
    set register_inst [sta::sta_to_db_inst $register]
    set buffer_inst [sta::sta_to_db_inst $port_buffer]
    replace_cell $register $dac_register_cell
    replace_cell $port_buffer $dac_buffer_cell
    set width [microns [[$register_inst getMaster] getWidth]]
    set buffer_x [expr {[lindex $core_box 2] - [microns [[$buffer_inst getMaster] getWidth]]}]
    place_at $buffer_inst [list $buffer_x $pin_y]
    place_at $register_inst [list [expr {$buffer_x - $width}] $pin_y]
    lappend dac_pairs [list $port $register_inst $buffer_inst]
    set others [lmap pin [get_pins -of_objects [get_nets -of_objects [lindex $drivers 0]] -filter "direction==input"] {
        expr {[get_property $pin instance] eq $port_buffer ? [continue] : $pin}
    }]

    # Feed the register's other loads from the port net through a small buffer, so that the
    # register drives only the port buffer. This takes about 0.1 ns off the launch at ss.
    if {[llength $others]} {
        set load_buffer [insert_buffer -buffer_cell $dac_load_cell -load_pins $others \
            -location [list [expr {$buffer_x - $width - 4.0}] $pin_y] -buffer_name dac_load -net_name dac_load]
        set load_input [get_pins -of_objects $load_buffer -filter "direction == input"]
        disconnect_pin [get_nets -of_objects $load_input] $load_input
        connect_pin [get_nets -of_objects $port] $load_input
    }
    incr moved
}
puts "detail_place: $moved DAC port paths cut to register and buffer, $removed buffers removed"

# Legalize. Tie cells get a site of room on each side, because beside some cells they
# break the kit's npc.2 rule.
set_placement_padding -masters $placement_padding_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Keep each DAC register and port buffer where it now stands: later stages legalize around
# cells that are FIRM and do not move them
set worst_gap 0.0
set worst_offset 0.0
foreach pair $dac_pairs {
    lassign $pair port register_inst buffer_inst
    lassign [$register_inst getLocation] register_x register_y
    lassign [$buffer_inst getLocation] buffer_x buffer_y
    set pin_y [[[$block findBTerm [get_full_name $port]] getBBox] yMin]
    set gap [microns [expr {abs($buffer_x - $register_x - [[$register_inst getMaster] getWidth]) + abs($buffer_y - $register_y)}]]
    set worst_gap [expr {max($worst_gap, $gap)}]
    set worst_offset [expr {max($worst_offset, [microns [expr {abs($buffer_y - $pin_y)}]])}]
    $register_inst setPlacementStatus FIRM
    $buffer_inst setPlacementStatus FIRM
}
puts [format "detail_place: %d DAC registers and port buffers fixed, register to buffer %.2f um and buffer to pin row %.2f um at most" \
    [llength $dac_pairs] $worst_gap $worst_offset]

write_def $build_dir/3_4_detail_place.def
save_stage 3_4_detail_place
