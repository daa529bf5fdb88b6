# Routing demand picture of a stage: the placement's estimated congestion
# (RUDY, from each net's bounding box) over the macros, with cells and wires
# hidden

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(PICTURE_STAGE)
read_lef $kit_dir/sg13g2_tech.lef
read_lef $cell_lef
foreach lef [glob $macro_lef_dir/*.lef] {
    set macro [file rootname [file tail $lef]]
    if {[llength [glob -nocomplain $kit_dir/${macro}_slow_*.lib]]} {
        read_lef $lef
    }
}
read_def $flow_dir/$stage/$design.def

foreach control {Instances/StdCells Instances/Physical Nets Tracks Rows} {
    gui::set_display_controls $control visible false
}
set width 1400
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    $flow_dir/$stage/${design}_congestion.png
