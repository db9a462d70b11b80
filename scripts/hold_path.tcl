# Hold path to one end

source [file join [file dirname [info script]] .. flow corners.tcl]

proc fail {message} {
    puts "hold_path: $message"
    exit 1
}

# Check the inputs
foreach name {HOLD_CORNER HOLD_MODE HOLD_TO} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
set to $::env(HOLD_TO)
if {![dict exists $corner_libs $corner]} {
    fail "unknown corner $corner"
}
if {![dict exists $modes $mode]} {
    fail "unknown mode $mode"
}
set database $build_dir/6_1_finish.odb
set spef $::env(HANDOFF_DIR)/${design}_$corner.spef
foreach file [list $database $spef {*}[dict values $modes]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Load the routed layout
read_corner_libraries [list $corner]
read_db $database
define_mode_scenes [list $corner] 0
read_spef $spef
# Port delays follow the extracted tree, so the constraints are read again
dict for {name sdc} $modes {
    read_sdc -mode $name $sdc
}
set_mode $mode

# Report the path, both clocks expanded
set ends [get_ports -quiet $to]
if {[llength $ends] == 0} {
    set ends [get_pins -quiet $to]
}
if {[llength $ends] != 1} {
    fail "$to names [llength $ends] ports or pins, not one"
}
set paths [find_timing_paths -path_delay min -scenes ${mode}_$corner -to $ends]
if {[llength $paths] == 0} {
    fail "no hold path ends at $to in $mode at $corner"
}
puts "hold_path: $to, mode $mode, corner $corner, slack [format %.3f [get_property [lindex $paths 0] slack]] ns"
report_checks -path_delay min -scenes ${mode}_$corner -to $ends -format full_clock_expanded \
    -fields {cap slew fanout} -digits 3
