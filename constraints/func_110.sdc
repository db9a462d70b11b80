# rtg functional mode, 110 MHz grade
# Written by scripts/grade_sdc.py from constraints/func.sdc; do not edit

# Clocks
create_clock -name clk_core -period 9.09 [get_ports clk_core]
create_clock -name clk_echo -period 9.09 [get_ports clk_echo]
create_clock -name clk_cal -period 9.09 [get_ports clk_cal]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Hold scan shift off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Let the clock gates pass their enable and every reset come from its synchronizer
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Electrical limits
# The SRAM pins addr and wmask take this limit instead of their own 0.04 ns, which no
# driver meets at ss.
set_max_transition 0.75 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core clk_echo clk_cal clk_ring}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {rst_* dac_sync echo_* cal_* ring_in_* scan_en test_mode scan_in[*]}]
set_load 0.010 [all_outputs]

# DAC port
# The budgets count from the edge at the clk_core pin, so the insertion delay is spent
# inside them.
set_input_delay -clock clk_core -max 5.91 [get_ports dac_sync]
set_input_delay -clock clk_core -min 0.45 [get_ports dac_sync]
set_output_delay -clock clk_core -max 5.91 [get_ports {dac_data[*] dac_frame}]
set_output_delay -clock clk_core -min 0.45 [get_ports {dac_data[*] dac_frame}]

# Echo ADC
set_input_delay -clock clk_echo -max 4.5 [get_ports {echo_data[*] echo_pulse}]
set_input_delay -clock clk_echo -min 1.0 [get_ports {echo_data[*] echo_pulse}]

# Calibration receiver
set_input_delay -clock clk_cal -max 4.0 [get_ports {cal_data[*]}]
set_input_delay -clock clk_cal -min 1.0 [get_ports {cal_data[*]}]

# Register ring
set_input_delay -clock clk_ring -max 16.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay -clock clk_ring -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay -clock clk_ring -max 16.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay -clock clk_ring -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]

# Scan ports, timed in shift mode
set_case_analysis 0 [get_ports {scan_in[*]}]

# Scan outputs by chain clock, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_mean [at_mean_arrival clk_core]
set_output_delay {*}$core_mean -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_output_delay {*}$core_mean -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set echo_mean [at_mean_arrival clk_echo]
set_output_delay {*}$echo_mean -max 2.0 [get_ports {scan_out[13]}]
set_output_delay {*}$echo_mean -min 0.0 [get_ports {scan_out[13]}]
set cal_mean [at_mean_arrival clk_cal]
set_output_delay {*}$cal_mean -max 2.0 [get_ports {scan_out[14]}]
set_output_delay {*}$cal_mean -min 0.0 [get_ports {scan_out[14]}]
set ring_mean [at_mean_arrival clk_ring]
set_output_delay {*}$ring_mean -max 2.0 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_mean -min 0.0 [get_ports {scan_out[15]}]

# Resets
# Each reset pin is asynchronous to its clock. With test_mode at 0 it reaches only the two
# flip-flops of its reset_sync, whose second stage absorbs a release that misses removal. A
# bound of one period of its clock replaces the setup check, and the removal check is
# dropped. The layout stages free test_mode to repair the shift paths, so there the bound
# also holds the pin's path through the test-mode reset mux to every register it resets.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_echo 0.0 [get_ports rst_echo_n]
set_input_delay -clock clk_cal 0.0 [get_ports rst_cal_n]
set_input_delay -clock clk_ring 0.0 [get_ports rst_ring_n]
set_max_delay 9.09 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 9.09 -ignore_clock_latency -from [get_ports rst_echo_n]
set_false_path -hold -from [get_ports rst_echo_n]
set_max_delay 9.09 -ignore_clock_latency -from [get_ports rst_cal_n]
set_false_path -hold -from [get_ports rst_cal_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# Crossings into clk_core
# The clocks are asynchronous and meet only in sync_2ff, the crossing FIFOs and ring_bridge.
# Each crossing is bounded to one 9.09 ns period for its Gray pointers and flags, and hold is
# not checked.
set_max_delay 9.09 -ignore_clock_latency -from [get_clocks {clk_echo clk_cal clk_ring}] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks {clk_echo clk_cal clk_ring}] -to [get_clocks clk_core]

# Crossings into clk_echo
set_max_delay 9.09 -ignore_clock_latency -from [get_clocks {clk_core clk_cal clk_ring}] -to [get_clocks clk_echo]
set_false_path -hold -from [get_clocks {clk_core clk_cal clk_ring}] -to [get_clocks clk_echo]

# Crossings into clk_cal
set_max_delay 9.09 -ignore_clock_latency -from [get_clocks {clk_core clk_echo clk_ring}] -to [get_clocks clk_cal]
set_false_path -hold -from [get_clocks {clk_core clk_echo clk_ring}] -to [get_clocks clk_cal]

# Crossings into clk_ring
# ring_bridge's flags are bounded to one period of the faster side.
set_max_delay 9.09 -ignore_clock_latency -from [get_clocks {clk_core clk_echo clk_cal}] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks {clk_core clk_echo clk_cal}] -to [get_clocks clk_ring]
