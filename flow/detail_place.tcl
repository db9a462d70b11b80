# Repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
load_stage 3_3_scan_stitch

# Buffer the ports and repair slew, capacitance and fanout, which builds the scan_en tree
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO

# Legalize. A tie cell beside some cells breaks the kit's npc.2 rule, so it gets a site
# of room on either side.
set_placement_padding -masters $placement_padding_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

write_def $build_dir/3_4_detail_place.def
save_stage 3_4_detail_place
