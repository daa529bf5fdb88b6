# Layout picture of a stage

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

# A window of the layout, in um, where PICTURE_AREA gives one
set window {}
if {[info exists ::env(PICTURE_AREA)]} {
    set window [list -area $::env(PICTURE_AREA)]
}

# Straps hidden, since they would cover the placement
set width 1400
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$window \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} \
    $flow_dir/$stage/$design.png
