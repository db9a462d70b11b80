# Layout picture

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set def_file $::env(IMAGE_DEF)
set image [file normalize $::env(IMAGE_PNG)]
file delete -force $image
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}]

foreach file [list $def_file $kit/techlef/sky130_fd_sc_hd__nom.tlef $kit/lef/sky130_fd_sc_hd.lef] {
    if {![file readable $file]} {
        puts "layout_image: cannot read $file"
        exit 1
    }
}

# Read the views and the layout
puts "layout_image: reading $def_file"
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
foreach lef [glob $::env(MACRO_VIEWS)/*.lef] {
    read_lef $lef
}
read_def $def_file

# Hide the supply grid, which would cover the cells at this scale
set options {}
foreach control {Nets/Power Nets/Ground Layers/met5 Layers/via4} {
    lappend options -display_option [list $control false]
}
save_image -width $width {*}$options $image
if {![file exists $image] || [file size $image] == 0} {
    puts "layout_image: no picture written"
    exit 1
}
puts "layout_image: wrote $image ([file size $image] bytes)"
