# Synthesis of rtg

set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner first, because the first library sets the units
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro $::env(MACROS) {
    read_liberty $::env(MACRO_VIEWS)/${macro}_TT_1p8V_25C.lib
}

# Read the LEF views
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach macro $::env(MACROS) {
    read_lef $::env(MACRO_VIEWS)/$macro.lef
}

# Bar unusable cells
# Scan flops come from the later scan swap, and enable flops are barred because their scan
# twin (sedfxtp) is 0.4 ns slower at ss.
# Latches have no scan twin, and the plain clock gate lacks the test pin.
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__a2111oi_0 sky130_fd_sc_hd__a21boi_0 sky130_fd_sc_hd__and2_0
    sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__fa_4 sky130_fd_sc_hd__mux4_4 sky130_fd_sc_hd__o21ai_0
    sky130_fd_sc_hd__o311ai_0 sky130_fd_sc_hd__or2_0 sky130_fd_sc_hd__xor3_* sky130_fd_sc_hd__xnor3_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_*
}
set_dont_use $dont_use

# Keep every register, so that the sign-off's register pairing holds
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL with the SRAM models as black boxes. The models are read because the
# wrappers set their parameters, which the Liberty cells lack.
set models {}
set boxes {}
foreach macro $::env(MACROS) {
    lappend models $kit/sky130_sram_macros/verilog/$macro.v
    lappend boxes -blackbox $macro
}
read_rtl -top $top {*}$boxes {*}$models {*}$::env(RTL_FILES)

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Synthesize
synthesize -stages $out/stages

# Write the netlist and reports
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/$top.v
