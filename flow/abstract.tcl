# LEF abstract of the routed block

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $flow_dir/final/$design.odb

# Every layer that the block uses is blocked over the whole die, which
# leaves TopMetal2 free for the chip.
set abstract $::env(ABSTRACT_LEF)
write_abstract_lef -bloat_occupied_layers $abstract

# The abstract is read back. The signal layers and the grid's TopMetal1 must
# be blocked over the whole die, and nothing of the block may stand on
# TopMetal2. The writer picks the layers by what it finds in use, so a change
# of tool or layout could drop one without a word.
set blocked [concat $track_layers TopMetal1]
read_lef -library $abstract
set library [[ord::get_db] findLib [file rootname [file tail $abstract]]]
set master [expr {$library eq "NULL" ? "NULL" : [$library findMaster $design]}]
if {$master eq "NULL"} {
    fail "$abstract holds no macro $design"
}
set die [[block] getDieArea]
set found {}
foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    if {[$obstruction xMin] > [$die xMin] || [$obstruction yMin] > [$die yMin] ||
        [$obstruction xMax] < [$die xMax] || [$obstruction yMax] < [$die yMax]} {
        fail "$abstract blocks only part of the die on $layer"
    }
    lappend found $layer
}
set found [lsort -unique $found]
if {$found ne [lsort $blocked]} {
    fail "$abstract blocks {$found}, not {$blocked}"
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
                fail "$abstract has pin [$mterm getName] on TopMetal2"
            }
        }
    }
}
puts "abstract: [llength [$master getMTerms]] pins, obstructions on $found"
