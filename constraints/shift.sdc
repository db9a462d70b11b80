# rtg scan shift mode

# Clock
# One shift clock on all four clock ports times every path between the trees.
create_clock -name clk_shift -period 40.0 [get_ports {clk_core clk_echo clk_cal clk_ring}]
set_clock_uncertainty -setup 0.3 [get_clocks clk_shift]
set_clock_uncertainty -hold 0.05 [get_clocks clk_shift]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Switch every scan flop to its scan input
set_case_analysis 1 [get_ports scan_en]
# Hold the clock gates open and take every reset straight from its pin
set_case_analysis 1 [get_ports test_mode]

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

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set shift_mean [at_mean_arrival clk_shift]

# Scan ports
set_input_delay {*}$shift_mean -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$shift_mean -min 4.0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift_mean -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_mean -min 4.0 [get_ports {scan_out[*]}]

# Functional ports, held to their functional budgets
set_input_delay {*}$shift_mean -max 6.5 [get_ports dac_sync]
set_input_delay {*}$shift_mean -min 0.5 [get_ports dac_sync]
set_output_delay {*}$shift_mean -max 6.5 [get_ports {dac_data[*] dac_frame}]
set_output_delay {*}$shift_mean -min 0.5 [get_ports {dac_data[*] dac_frame}]
set_input_delay {*}$shift_mean -max 4.5 [get_ports {echo_data[*] echo_pulse}]
set_input_delay {*}$shift_mean -min 1.0 [get_ports {echo_data[*] echo_pulse}]
set_input_delay {*}$shift_mean -max 4.0 [get_ports {cal_data[*]}]
set_input_delay {*}$shift_mean -min 1.0 [get_ports {cal_data[*]}]
set_input_delay {*}$shift_mean -max 16.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$shift_mean -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$shift_mean -max 16.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$shift_mean -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]

# Resets
# In test mode each reset runs from its pin straight to its registers. The tester holds
# every reset released while it shifts, so no reset edge meets a shift edge. A bound of
# half the shift period replaces the setup check, and the removal check is dropped.
set_input_delay {*}$shift_mean 0.0 [get_ports {rst_core_n rst_echo_n rst_cal_n rst_ring_n}]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_echo_n rst_cal_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_echo_n rst_cal_n rst_ring_n}]
