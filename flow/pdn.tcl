# Power grid

source [file join [file dirname [info script]] common.tcl]
load_stage 2_4_pins

# Connect the supply pins
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# Build the core grid
define_pdn_grid -name core -starts_with POWER -pins $top_layer
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer $top_layer -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers [list met1 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $top_layer]

# Connect the SRAM rings
define_pdn_grid -name srams -macro -cells [join [lmap master $macro_masters {format "^%s$" $master}] |] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers [list $strap_layer $top_layer]

pdngen

# Check the macro supply pins
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}

save_stage 2_5_pdn 0
