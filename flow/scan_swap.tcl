# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
load_stage 2_5_pdn

set block [ord::get_db_block]
set db [ord::get_db]

# Trace a net back through buffers and inverters
proc net_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {![regexp {__(clk)?(buf|inv)_} $cell]} {
            return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Check the clock gates' test enables
set gates 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    set source [net_source [[$inst findITerm SCE] getNet]]
    if {$source ne "test_mode"} {
        error "scan_swap: clock gate [$inst getName] has SCE from '$source', not test_mode"
    }
    incr gates
}
puts "scan_swap: $gates clock gates have SCE on test_mode"

# Replace each flop by its scan twin. The instance is made anew under the same name,
# because the masters differ in pins.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set counts {}
foreach inst $flops {
    set master_name [[$inst getMaster] getName]
    set scan_name [string map {__df __sdf} $master_name]
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan_swap: $master_name has no scan twin"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    dict incr counts "$master_name -> $scan_name"
}
dict for {pair count} $counts {
    puts [format "scan_swap: %6d %s" $count $pair]
}
puts "scan_swap: [llength $flops] flops swapped"

save_stage 3_1_scan_swap 0
