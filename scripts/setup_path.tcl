# Setup path through given ends

source [file join [file dirname [info script]] .. flow corners.tcl]

proc fail {message} {
    puts "setup_path: $message"
    exit 1
}

# Find the ports or pins that a pattern names
proc find_ends {pattern} {
    set ends [get_ports -quiet $pattern]
    if {[llength $ends] == 0} {
        set ends [get_pins -quiet $pattern]
    }
    if {[llength $ends] == 0} {
        fail "$pattern names no port or pin"
    }
    return $ends
}

# Check the inputs
foreach name {SETUP_CORNER SETUP_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(SETUP_CORNER)
set mode $::env(SETUP_MODE)
set from [expr {[info exists ::env(SETUP_FROM)] ? $::env(SETUP_FROM) : ""}]
set to [expr {[info exists ::env(SETUP_TO)] ? $::env(SETUP_TO) : ""}]
if {$from eq "" && $to eq ""} {
    fail "neither SETUP_FROM nor SETUP_TO is set"
}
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

# Select the ends
set through {}
set label {}
if {$from ne ""} {
    set starts [find_ends $from]
    lappend through -from $starts
    lappend label "from $from ([llength $starts])"
}
if {$to ne ""} {
    set ends [find_ends $to]
    lappend through -to $ends
    lappend label "to $to ([llength $ends])"
}

# Report the worst path, both clocks expanded
set paths [find_timing_paths -path_delay max -scenes ${mode}_$corner {*}$through]
if {[llength $paths] == 0} {
    fail "no setup path [join $label] in $mode at $corner"
}
set worst [lindex $paths 0]
foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
    }
}
puts "setup_path: [join $label], mode $mode, corner $corner"
puts "setup_path: worst [get_full_name [get_property $worst endpoint]], slack [format %.3f [get_property $worst slack]] ns"
report_checks -path_delay max -scenes ${mode}_$corner {*}$through -format full_clock_expanded \
    -fields {cap slew fanout} -digits 3
