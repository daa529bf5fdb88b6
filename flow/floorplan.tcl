# Floorplan

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $flow_dir/synth/$design.v
link_design $design
read_constraints

proc um {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Measured areas, with the growth that the scan swap will add
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    set name [$master getName]
    if {[dict exists $scan_swap $name]} {
        set scan_master [[ord::get_db] findMaster [dict get $scan_swap $name]]
        set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
        incr flops
    }
}

foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set site_width [um [$found getWidth]]
        set row_height [um [$found getHeight]]
    }
}
# Outline from the slot's area at the aspect ratio, in whole sites and rows
set core_x [expr {$site_width * ceil($core_margin / $site_width)}]
set core_y [expr {$row_height * ceil($core_margin / $row_height)}]
# The height comes from the area, and the width shares the aspect's error
# equally between the core and the die, whose margins differ in proportion.
set die_height [expr {sqrt($die_area_limit / $aspect_ratio)}]
set core_height [expr {$row_height * floor(($die_height - 2 * $core_y) / $row_height)}]
set die_height [expr {$core_height + 2 * $core_y}]
set core_width [expr {(2.0 - 2 * $core_x / ($aspect_ratio * $die_height)) / \
    (1.0 / ($aspect_ratio * $core_height) + 1.0 / ($aspect_ratio * $die_height))}]
set core_width [expr {$site_width * floor($core_width / $site_width)}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_area [expr {$die_width * $die_height}]
if {$die_area > $die_area_limit} {
    fail [format "die of %.0f um2 is over the slot's %.0f um2" $die_area $die_area_limit]
}
set utilization_rule [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.2f x %.2f um, %.0f um2, aspect %.4f, core aspect %.4f" $die_width $die_height \
    $die_area [expr {$die_width / $die_height}] [expr {$core_width / $core_height}]]
puts [format "floorplan: cells %.0f um2, scan growth %.0f um2 (%d flops), macros %.0f um2" \
    $cell_area $scan_growth $flops $macro_area]
puts [format "floorplan: core %.2f x %.2f um, %.3f mm2, cells, scan growth and macros %.1f%% of it" \
    $core_width $core_height [expr {$core_width * $core_height / 1e6}] [expr {100 * $utilization_rule}]]

# Macro rows, each group from a query by master, in instance name order
proc row_members {row} {
    global pin_channel
    set members {}
    foreach group $row {
        if {$group in {channel open}} {
            lappend members $group
            continue
        }
        set stacked [expr {[lindex $group 0] eq "stack"}]
        lassign [lrange $group $stacked end] master pattern
        set found {}
        foreach inst [macro_instances] {
            set wrapper [lindex [split [$inst getName] .] 0]
            if {[[$inst getMaster] getName] eq $master && [string match $pattern $wrapper]} {
                lappend found [list [$inst getName] $inst]
            }
        }
        if {![llength $found]} {
            fail "no macro of $master matches $pattern"
        }
        set insts [lmap pair [lsort -index 0 $found] { lindex $pair 1 }]
        if {$stacked} {
            lappend members [concat stack $insts]
        } else {
            lappend members {*}$insts
        }
    }
    return $members
}

# The first macro of a member, which sets its width; a stack's lowest
proc first_macro {member} {
    return [expr {[lindex $member 0] eq "stack" ? [lindex $member 1] : $member}]
}

proc member_insts {member} {
    return [expr {[lindex $member 0] eq "stack" ? [lrange $member 1 end] : [list $member]}]
}

proc row_width {members gap} {
    global pin_channel
    set width 0.0
    set previous channel
    foreach member $members {
        if {$member eq "channel"} {
            set width [expr {$width + $pin_channel}]
        } elseif {$member eq "open"} {
            set member channel
        } else {
            if {$previous ne "channel"} {
                set width [expr {$width + $gap}]
            }
            set width [expr {$width + [um [[[first_macro $member] getMaster] getWidth]]}]
        }
        set previous $member
    }
    return $width
}

proc macro_gaps {members} {
    set gaps 0
    set previous channel
    foreach member $members {
        if {$member eq "open"} {
            set member channel
        }
        if {$member ne "channel" && $previous ne "channel"} {
            incr gaps
        }
        set previous $member
    }
    return $gaps
}

set north [row_members $north_row]
set south [row_members $south_row]
set placed {}
foreach member [concat $north $south] {
    if {$member ni {channel open}} {
        lappend placed {*}[member_insts $member]
    }
}
if {[llength $placed] != [llength [macro_instances]]} {
    fail "the rows hold [llength $placed] of [llength [macro_instances]] macros"
}

set needed_width 0.0
foreach members [list $north $south] {
    set needed_width [expr {max($needed_width, [row_width $members $min_macro_gap])}]
}
if {$core_width < $needed_width} {
    fail [format "core of %.1f um is narrower than the %.1f um that the macro rows need" $core_width $needed_width]
}

set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_right + $core_x}] [expr {$core_top + $core_y}]] \
    -core_area [list $core_x $core_y $core_right $core_top]

foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Each row is flush with its core edge and with the west and east ends, and
# what is left over is shared between the gaps of neighbouring macros. Every
# macro starts on a site, so that its pins sit alike on the Metal2 tracks,
# which leaves an east-flush macro up to one site short of the edge.
proc place_row {members side orient} {
    global core_x core_y core_top core_width pin_channel site_width row_height stack_gap min_macro_gap
    set slack [expr {$core_width - [row_width $members 0.0]}]
    set gaps [macro_gaps $members]
    set gap [expr {$gaps ? $slack / $gaps : 0.0}]
    # With no gap between macros, the channel takes what is left. An open
    # stretch of the row takes it instead, and the gaps keep their least
    # width.
    set channel [expr {$gaps ? $pin_channel : $pin_channel + $slack}]
    set opens [llength [lsearch -all -exact $members open]]
    if {$opens} {
        set gap $min_macro_gap
        set open_width [expr {($slack - $gaps * $min_macro_gap) / $opens}]
    }
    set x $core_x
    set previous channel
    foreach member $members {
        if {$member eq "channel"} {
            set x [expr {$x + $channel}]
            set previous channel
            continue
        }
        if {$member eq "open"} {
            set x [expr {$x + $open_width}]
            set previous channel
            continue
        }
        if {$previous ne "channel"} {
            set x [expr {$x + $gap}]
        }
        set width [um [[[first_macro $member] getMaster] getWidth]]
        set site_x [expr {$core_x + $site_width * floor(($x - $core_x) / $site_width + 1e-6)}]
        set level 0
        foreach inst [member_insts $member] {
            set height [um [[$inst getMaster] getHeight]]
            set step [expr {$level * ($height + $row_height * ceil($stack_gap / $row_height))}]
            set y [expr {$side eq "north" ? $core_top - $height - $step : $core_y + $step}]
            place_macro -macro_name [$inst getName] -location [list $site_x $y] -orientation $orient -exact
            incr level
        }
        set x [expr {$x + $width}]
        set previous $member
    }
}

place_row $north north $north_orient
place_row $south south $south_orient

# Halos, with no rows under a macro or its halo. The placer spreads cells
# over rowless space too, so each halo is also a placement blockage.
set halo [dbu $macro_halo]
foreach inst [macro_instances] {
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    odb::dbBlockage_create [block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

check_macros

# Pin stretches between the macros
proc channel_span {members} {
    global core_x core_right
    set left $core_x
    set previous {}
    foreach member $members {
        if {$member in {channel open}} {
            set previous channel
            continue
        }
        set box [[first_macro $member] getBBox]
        if {$previous eq "channel"} {
            return [list $left [um [$box xMin]]]
        }
        set left [um [$box xMax]]
        set previous $member
    }
    return [list $left $core_right]
}

# Pins in release 3.0's order
# Each edge's pins keep their order and layer. Where the edge's new stretch
# is as long as the released one, the pins move together by whole tracks, so
# that their spacing stays as released. On the west edge, which is shorter
# now, they are mapped linearly on either side of clk, which stays at
# mid-height, and kept at least two tracks apart.
set pins_in_order {}
set table [open $pin_table]
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lassign [split $line \t] edge order name layer x1 y1 x2 y2
    dict lappend pins_in_order $edge [list $name $layer $x1 $y1 $x2 $y2]
}
close $table

lassign [channel_span $north] north_left north_right
lassign [channel_span $south] south_left south_right
lassign [west_band] west_low west_high
set mid_height [expr {($core_y + $core_top) / 2.0}]
set regions [dict create \
    north [list [expr {$north_left + $pin_inset}] [expr {$north_right - $pin_inset}]] \
    south [list [expr {$south_left + $pin_inset}] [expr {$south_right - $pin_inset}]] \
    west [list $west_low $west_high]]

proc snap {value pitch} {
    return [expr {$pitch * round($value / $pitch)}]
}

# A piecewise linear map through anchors of {old new} pairs
proc map_position {anchors value} {
    for {set index 1} {$index < [llength $anchors]} {incr index} {
        lassign [lindex $anchors [expr {$index - 1}]] old_low new_low
        lassign [lindex $anchors $index] old_high new_high
        if {$value <= $old_high || $index == [llength $anchors] - 1} {
            if {$old_high == $old_low} {
                return $new_low
            }
            return [expr {$new_low + ($value - $old_low) * ($new_high - $new_low) / ($old_high - $old_low)}]
        }
    }
}

set pin_places {}
set die_right [expr {$core_right + $core_x}]
set die_top [expr {$core_top + $core_y}]
dict for {edge pins} $pins_in_order {
    if {![dict exists $regions $edge]} {
        fail "release 3.0 has pins on the $edge edge, which has no stretch here"
    }
    lassign [dict get $regions $edge] low high
    set across [expr {$edge eq "west"}]
    set pitch [expr {$across ? $track_pitch_y : $track_pitch_x}]
    set low [expr {$pitch * ceil($low / $pitch - 1e-9)}]
    set high [expr {$pitch * floor($high / $pitch + 1e-9)}]
    set positions {}
    foreach pin $pins {
        lassign $pin name layer x1 y1 x2 y2
        lappend positions [expr {$across ? ($y1 + $y2) / 2.0 : ($x1 + $x2) / 2.0}]
    }
    set first [lindex $positions 0]
    set last [lindex $positions end]
    if {$last - $first <= $high - $low && !$across} {
        set shift [snap [expr {max($low - $first, min(0.0, $high - $last))}] $pitch]
        if {$last + $shift > $high + 1e-6} {
            set shift [expr {$shift - $pitch}]
        }
        if {$first + $shift < $low - 1e-6} {
            set shift [expr {$shift + $pitch}]
        }
        set anchors [list [list $first [expr {$first + $shift}]] [list $last [expr {$last + $shift}]]]
    } else {
        set anchors [list [list $first $low]]
        foreach pin $pins position $positions {
            if {[lindex $pin 0] eq $mid_west_pin} {
                lappend anchors [list $position $mid_height]
            }
        }
        lappend anchors [list $last $high]
    }
    set previous ""
    foreach pin $pins position $positions {
        lassign $pin name layer x1 y1 x2 y2
        set place [snap [map_position $anchors $position] $pitch]
        if {$previous ne "" && $place < $previous + 2 * $pitch - 1e-6} {
            set place [expr {$previous + 2 * $pitch}]
        }
        if {$place > $high + 1e-6 || $place < $low - 1e-6} {
            fail [format "pin %s lands at %.2f um, outside the %s stretch %.2f to %.2f um" $name $place $edge $low $high]
        }
        set previous $place
        set size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        switch $edge {
            north { set location [list $place $die_top] }
            south { set location [list $place 0] }
            west { set location [list 0 $place] }
        }
        dict set pin_places $name [list $edge $layer $location $size]
    }
}

# Pins of the netlist now, and the scan pins after their chains are stitched
set placed_pins 0
foreach port [[block] getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    if {![dict exists $pin_places $name]} {
        fail "pin $name is not in release 3.0's table"
    }
    lassign [dict get $pin_places $name] edge layer location size
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr placed_pins
}
file mkdir $flow_dir/floorplan
set places [open $flow_dir/floorplan/pin_places.tsv w]
dict for {name place} $pin_places {
    puts $places [join [concat $name [lrange $place 0 1] {*}[lrange $place 2 3]] \t]
}
close $places
puts "floorplan: $placed_pins pins placed in release 3.0's order, [dict size $pin_places] in the table"

set_routing_layers -signal $signal_layers

save_stage floorplan 1

set figures [open $flow_dir/floorplan/floorplan.txt w]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "scan_growth_um2 %.1f" $scan_growth]
puts $figures [format "macro_area_um2 %.1f" $macro_area]
puts $figures [format "core_um %.3f %.3f %.3f %.3f" $core_x $core_y $core_right $core_top]
puts $figures [format "die_um %.3f %.3f" $die_width $die_height]
puts $figures [format "die_area_um2 %.1f" $die_area]
puts $figures [format "utilization_pct %.2f" [expr {100 * $utilization_rule}]]
close $figures
