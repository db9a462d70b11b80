# Flow settings for rtg

# Kit and views
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $kit_dir/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set slow_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set track_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/tracks.info
set store_master sky130_sram_2kbyte_1rw1r_32x512_8
set table_master sky130_sram_1kbyte_1rw1r_32x256_8
set macro_masters [list $store_master $table_master]

# Cells the flow never places
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__a2111oi_0 sky130_fd_sc_hd__a21boi_0 sky130_fd_sc_hd__and2_0
    sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__fa_4 sky130_fd_sc_hd__mux4_4 sky130_fd_sc_hd__o21ai_0
    sky130_fd_sc_hd__o311ai_0 sky130_fd_sc_hd__or2_0 sky130_fd_sc_hd__xor3_* sky130_fd_sc_hd__xnor3_*
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_*
}

# Keep clock buffers off data nets. The tree stage lifts this for its own cells.
set clock_buffer_cells {sky130_fd_sc_hd__clkbuf_*}
lappend dont_use {*}$clock_buffer_cells

# Floorplan
set site unithd
set core_utilization 0.56
set core_aspect 1.4
# Core fixed at RTL freeze (commit 68b5a37) from 86,874 synthesized cells at 56%
set frozen_core_size {2102.66 2943.04}
set core_margin 12.0
set die_area_limit 7000000

# Macros
set store_array_x 200.0
set store_column_gap 73.8
set read_channel 250.0
set write_channel 170.0
set table_north_gap 34.0
set table_row_strip_min 14.0
set macro_channel_min 60.0
set macro_halo 10.0
set macro_top_grid 6.9
set macro_top_offset 0.8

# Taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set endcap_cell sky130_fd_sc_hd__decap_3
set tap_distance 14.0

# Pins
set pin_layer_east_west met3
set pin_layer_north_south met2
set pin_tracks 6
set echo_pins_centre 0.62
set cal_pins_centre 0.38

# Power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap_layer met4
set strap_width 1.6
set strap_pitch 140.0
set strap_offset 20.0
set top_layer met5
set top_width 3.2
set top_pitch 140.0
set top_offset 20.0

# Routing layers
set signal_layers met1-met4
set clock_layers met3-met4

# Placement
set place_density 0.7
set edge_strip_height 40.0
set region_gap 10.0
set east_band_reach 1000.0
set west_band_reach 400.0
set region_vote_fanout 40
set region_vote_passes 20
set region_type INCLUSIVE
set dac_register_inset 8.0
set dac_load_cell sky130_fd_sc_hd__buf_1
set placement_padding_cell sky130_fd_sc_hd__conb_1

# Scan
set scan_chains {clk_core 13 clk_echo 1 clk_cal 1 clk_ring 1}

# Global routing
# Hold no tracks back. Held-back tracks only moved the overflow into the channels.
set layer_adjustments {met1 0.0 met2 0.0 met3 0.0 met4 0.0}

# Repair margins on the final routes, in percent
set route_slew_margin 8
set route_cap_margin 8

# Clock trees
set pin_cell sky130_fd_sc_hd__clkinv_16
set root_cell sky130_fd_sc_hd__clkinv_16
set line_cell sky130_fd_sc_hd__clkinv_16
set line_leaves 3
set line_inverters 2
set line_bias 1.0
set root_lines 3
set express_lines 18
set trunk_fanout 3
set line_span 500.0
set balance_margin 0.0
set balance_passes 3
set rehang_reach 250.0
set rehang_hub_taps 10
set tree_skew_target 0.50
set late_reach 350.0
set late_candidates 6
set sink_slew_limit 0.18
set tree_slew_limit 0.4
set line_slow_cells {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_1}
set hub_slow_cells {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2}
set hub_pad_cells {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_1}
set tap_slow_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
set gated_slow_cells {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
set leaf_cell sky130_fd_sc_hd__clkinv_16
set leaf_cells {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set leaf_slew 0.2
set leaf_hubs 5
set leaf_span 250.0
set hub_cell sky130_fd_sc_hd__clkinv_16
set hub_cells {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set hub_taps 8
set hub_span 200.0
set hub_slew 0.15
set clock_tap_cell sky130_fd_sc_hd__clkbuf_4
set clock_tap_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set gated_tap_cell sky130_fd_sc_hd__sdlclkp_4
set tap_sinks 20
set gated_tap_sinks 4
set tap_span 150.0
set tap_slew 0.12
set channel_min_width 100.0
# The tree stage puts the DAC registers at most this far below the latest logic sink, and
# balances the early part of the tree toward them. On the layout of 740feab the window came
# out 0.551 ns at the tree stage and 0.680 ns routed at ss, against 0.6: routing delayed the
# latest sink 0.165 ns past its estimate and the DAC registers about 0.035 ns. 0.40 ns leaves
# room for that gap and the last inverter pair's shortfall.
set dac_window 0.40
# The DAC registers go into the skew window before they keep slack. At 9.09 ns the window
# can cost them up to 0.27 ns of slack below zero, which is 0.05 ns at 10 ns, whose DAC budget
# is 0.32 ns wider.
set dac_slack_margin -0.27
set dac_first_cell sky130_fd_sc_hd__clkinv_2
set dac_pair_step 0.2
set dac_slow_cells {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2}
set dac_register_cell sky130_fd_sc_hd__sdfrtp_1
set dac_buffer_cell sky130_fd_sc_hd__buf_6
set short_clock_latency 1.8
set short_delay_cell sky130_fd_sc_hd__clkbuf_2
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set dac_clock_target 2.0
