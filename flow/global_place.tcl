# Global placement

source [file join [file dirname [info script]] common.tcl]
load_stage 3_1_scan_swap

# Place for timing with the layer adjustments left at their defaults. The global routing
# adjustments are set just before global routing, because the placer reads them too and
# then swells cells until the rest overflow.
global_placement -timing_driven -density $place_density

save_stage 3_2_global_place
