# Netlist of a layout stage

set stage $::env(NETLIST_STAGE)
set output $::env(NETLIST_FILE)
read_db $::env(BUILD_DIR)/$stage.odb

# Leave out the cells without logic, such as taps, decaps and fill
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "BLOCK"} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $output

set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $physical} {
        incr cells
    }
}
puts "write_netlist: $stage, $cells cells, [llength [$block getBTerms]] ports, to $output"
