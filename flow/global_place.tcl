# Global placement, with each SRAM's read-data capture held at its pin edge

source [file join [file dirname [info script]] common.tcl]

load_stage pdn
set_dont_use $dont_use

# Read-data capture cells of a macro
proc capture_cells {macro} {
    global scan_swap
    set scan_masters [dict values $scan_swap]
    set found {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set frontier [list [$iterm getNet]]
        for {set depth 0} {$depth < $::capture_depth && [llength $frontier]} {incr depth} {
            set next {}
            foreach net $frontier {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set inst [$load getInst]
                    if {[[$inst getMaster] isBlock]} continue
                    if {[[$inst getMaster] getName] in $scan_masters} {
                        if {[[$load getMTerm] getName] eq "D"} {
                            dict set found [$inst getName] $inst
                        }
                        continue
                    }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            dict set found [$inst getName] $inst
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    return [dict values $found]
}

# Each macro gets a fence just outside its halo on the pin side. The access
# time of the 1024x64 leaves under a nanosecond for the first register, so
# that register may not follow its loads into the band.
set dbu [[block] getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set depth [expr {round($capture_band * $dbu)}]
set core [[block] getCoreArea]
foreach macro [macro_instances] {
    set cells [capture_cells $macro]
    if {![llength $cells]} continue
    set box [$macro getBBox]
    if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
        set y2 [expr {[$box yMin] - $halo}]
        set y1 [expr {$y2 - $depth}]
    } else {
        set y1 [expr {[$box yMax] + $halo}]
        set y2 [expr {$y1 + $depth}]
    }
    set name [lindex [split [$macro getName] .] 0]_capture
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$box xMin] $y1 [$box xMax] $y2
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts "global_place: [llength $cells] capture cells of [$macro getName] fenced"
}

# West-end units beside their pins
set west_cells {}
set west_area 0.0
foreach inst [[block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[lindex [split [$inst getName] .] 0] in $west_units} {
        lappend west_cells $inst
        set master [$inst getMaster]
        set west_area [expr {$west_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
if {[llength $west_cells]} {
    lassign [west_band] low high
    set y1 [expr {round($low * $dbu)}]
    set y2 [expr {round($high * $dbu)}]
    # The fence starts at the halo of the west macros, where their capture
    # fences lie too. Where a release asks for it, the band stays clear of
    # them, since check_placement refuses a cell in two exclusive regions.
    if {[info exists west_clear_of_capture] && $west_clear_of_capture} {
        set y1 [expr {$y1 + $depth}]
        set y2 [expr {$y2 - $depth}]
    }
    set x1 [$core xMin]
    set x2 [expr {$x1 + round($west_area / $fence_utilization / ($y2 - $y1))}]
    set region [odb::dbRegion_create [block] west_units]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region west_units]
    foreach inst $west_cells {
        $group addInst $inst
    }
    puts "global_place: [llength $west_cells] cells of $west_units fenced [expr {($x2 - $x1) / $dbu}] um wide"
}

global_placement -timing_driven -density $place_density

save_stage global_place
