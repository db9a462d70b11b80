# Clock balance and setup repair

source [file join [file dirname [info script]] common.tcl]
load_stage 4_1_cts

# Read the constraints again with the trees built, so that the clocks are propagated and
# the ports that count from the mean arrival follow the trees
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Find the tap buffer or clock gate above each sink of clk_core
set tap_names [lmap tap [concat [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] [get_cells ck_tap_*]] {
    expr {[string match ck_tap_dac* [get_full_name $tap]] ? [continue] : [get_full_name $tap]}
}]
set sinks [concat [all_registers -rise_clock clk_core -clock_pins] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"]]
set sinks_of [dict create]
foreach sink $sinks {
    set iterm [sta::sta_to_db_pin $sink]
    while {[set driver [[$iterm getNet] getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set name [get_full_name [sta::db_inst_to_sta $inst]]
        if {$name in $tap_names} {
            dict lappend sinks_of $name $sink
            break
        }
        set iterm [expr {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] ? \
            [$inst findITerm CLK] : [$inst findITerm A]}]
    }
}

# Delay each tap whose earliest sink is more than 0.45 ns before the latest sink, with
# clock delay cells beside it. The DAC's taps stay early.
set latest [tcl::mathfunc::max {*}[lmap sink $sinks {get_property $sink arrival_max_rise}]]
set delay_cells {
    0.8 sky130_fd_sc_hd__clkdlybuf4s50_2
    0.4 sky130_fd_sc_hd__clkdlybuf4s25_2
    0.1 sky130_fd_sc_hd__clkbuf_16
}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set added 0
set delays {}
dict for {name tap_sinks} $sinks_of {
    set earliest [tcl::mathfunc::min {*}[lmap sink $tap_sinks {get_property $sink arrival_max_rise}]]
    if {$earliest >= $latest - 0.45} continue
    set input [get_pins $name/[expr {[string match *sdlclkp* [get_property [get_cells $name] ref_name]] ? "CLK" : "A"}]]
    lassign [[sta::sta_to_db_pin $input] getAvgXY] found x y
    set location [list [expr {double($x) / $unit - 6.0}] [expr {double($y) / $unit}]]
    set target [expr {[get_property $input arrival_max_rise] + $latest - 0.4 - $earliest}]
    set front $input
    set cells 0
    unset_dont_touch [get_cells $name]
    while {[set missing [expr {$target - [get_property $input arrival_max_rise]}]] > 0.05} {
        foreach {delay cell} $delay_cells {
            if {$missing >= $delay} break
        }
        set buffer [insert_buffer -buffer_cell $cell -load_pins [list $front] -location $location \
            -buffer_name ck_delay -net_name ck_delay_net]
        lappend delays $buffer
        set front [get_pins [get_full_name $buffer]/A]
        estimate_parasitics -placement
        incr added
        if {[incr cells] > 8} {
            error "cts_repair: $name still [format %.3f $missing] ns short after $cells delay cells"
        }
    }
    set_dont_touch [get_cells $name]
}
foreach buffer $delays {
    set_dont_touch $buffer
}
puts "cts_repair: $added clock delay cells ahead of [dict size $sinks_of] taps"

set report $report_dir/cts_repair.txt
set file [open $report w]
set dac_ports [get_ports {dac_data[*] dac_frame}]
proc slack_line {label} {
    return [format "%-14s wns %8.3f ns  tns %10.3f ns  DAC output slack %7.3f ns" $label \
        [sta::worst_slack -max] [sta::total_negative_slack -max] \
        [tcl::mathfunc::min {*}[lmap port $::dac_ports {get_property $port slack_max}]]]
}
set line [slack_line "before repair"]
puts $file $line
puts "cts_repair: $line"

# Repair slew, capacitance and fanout, which the copied clock gates' enables need, then setup
repair_design
repair_timing -setup

# Legalize
set_placement_padding -masters $placement_padding_cell -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set line [slack_line "after repair"]
puts $file $line
puts "cts_repair: $line"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay max -to $dac_ports -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
close $file

save_stage 4_2_cts_repair
