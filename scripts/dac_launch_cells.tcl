# DAC launch by register and port buffer cell
#
# Times a DAC output's launch X, clock pin of the register to the output pin, for each pair of
# a scan flip-flop with reset and a port buffer, at ss with the 5% late derate. Each pair is a
# netlist of its own: the register's Q drives the buffer through a short wire, and the buffer
# drives the pin's load from the functional constraints, a buf_1 load buffer and wire. The clock
# reaches the register with the slew that the DAC taps give on the routed layout. No layout is
# read, so the figures compare cells and are not a path of the block.

source [file join [file dirname [info script]] .. flow settings.tcl]

set library $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set registers {sdfrtp_1 sdfrtp_2 sdfrtp_4}
set buffers {buf_2 buf_4 buf_6 buf_8 buf_12}
set clock_slew 0.11
set q_wire 0.002
set port_load 0.010
# Wire on the port net in pF; DAC_PORT_WIRE sets another, such as a load buffer beside the port buffer
set port_wire 0.020
if {[info exists ::env(DAC_PORT_WIRE)] && $::env(DAC_PORT_WIRE) ne ""} {
    if {![string is double -strict $::env(DAC_PORT_WIRE)] || $::env(DAC_PORT_WIRE) < 0} {
        error "dac_launch_cells: DAC_PORT_WIRE is not a load in pF: $::env(DAC_PORT_WIRE)"
    }
    set port_wire $::env(DAC_PORT_WIRE)
}
set work [file join $::env(BUILD_DIR) dac_launch_cells]
file mkdir $work

read_liberty $library
set results {}
foreach register $registers {
    foreach buffer $buffers {
        set name pair_${register}_${buffer}
        set file [open $work/$name.v w]
        puts $file "module $name (clk, d, reset_n, port);"
        puts $file "  input clk, d, reset_n; output port; wire q;"
        puts $file "  sky130_fd_sc_hd__$register register (.CLK(clk), .D(d), .SCD(d), .SCE(1'b0), .RESET_B(reset_n), .Q(q));"
        puts $file "  sky130_fd_sc_hd__$buffer port_buffer (.A(q), .X(port));"
        puts $file "  sky130_fd_sc_hd__buf_1 load_buffer (.A(port), .X());"
        puts $file "endmodule"
        close $file
        read_verilog $work/$name.v
        link_design $name
        create_clock -name clk -period 10.0 [get_ports clk]
        set_input_transition $clock_slew [get_ports clk]
        set_timing_derate -late 1.05
        set_load $q_wire [get_nets q]
        set_load [expr {$port_load + $port_wire}] [get_ports port]
        set_output_delay 0.0 -clock clk [get_ports port]
        set path [find_timing_paths -to [get_ports port] -path_delay max]
        if {[llength $path] != 1} {
            error "dac_launch_cells: no path to the port of $name"
        }
        lappend results [list [get_property $path arrival] $register $buffer]
    }
}
puts "dac_launch_cells: X at ss with the 5% late derate, clock slew $clock_slew ns,\
    [expr {$q_wire * 1000}] fF on Q, [expr {($port_load + $port_wire) * 1000}] fF and a buf_1 on the port"
foreach result [lsort -real -index 0 $results] {
    lassign $result arrival register buffer
    puts [format "dac_launch_cells: %-9s %-7s %.3f ns" $register $buffer $arrival]
}
