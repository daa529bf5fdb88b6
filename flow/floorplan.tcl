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
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set core_width [expr {$site_width * round(sqrt($core_area * $aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
puts [format "floorplan: the 52%% rule gives a core of %.2f x %.2f um" $core_width $core_height]
lassign $frozen_core core_width core_height
puts [format "floorplan: cells %.0f um2, scan growth %.0f um2 (%d flops), macros %.0f um2" \
    $cell_area $scan_growth $flops $macro_area]
puts [format "floorplan: core %.2f x %.2f um, %.3f mm2" $core_width $core_height \
    [expr {$core_width * $core_height / 1e6}]]

# Macro rows, each group from a query by master, in instance name order
proc row_members {row} {
    global pin_channel
    set members {}
    foreach group $row {
        if {$group eq "channel"} {
            lappend members channel
            continue
        }
        lassign $group master pattern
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
        foreach pair [lsort -index 0 $found] {
            lappend members [lindex $pair 1]
        }
    }
    return $members
}

proc row_width {members gap} {
    global pin_channel
    set width 0.0
    set previous channel
    foreach member $members {
        if {$member eq "channel"} {
            set width [expr {$width + $pin_channel}]
        } else {
            if {$previous ne "channel"} {
                set width [expr {$width + $gap}]
            }
            set width [expr {$width + [um [[$member getMaster] getWidth]]}]
        }
        set previous $member
    }
    return $width
}

proc macro_gaps {members} {
    set gaps 0
    set previous channel
    foreach member $members {
        if {$member ne "channel" && $previous ne "channel"} {
            incr gaps
        }
        set previous $member
    }
    return $gaps
}

set north [row_members $north_row]
set south [row_members $south_row]
set placed [lsort [concat [lsearch -all -inline -not $north channel] [lsearch -all -inline -not $south channel]]]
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

set core_x [expr {$site_width * ceil($core_margin / $site_width)}]
set core_y [expr {$row_height * ceil($core_margin / $row_height)}]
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
    global core_x core_y core_top core_width pin_channel site_width
    set slack [expr {$core_width - [row_width $members 0.0]}]
    set gaps [macro_gaps $members]
    set gap [expr {$gaps ? $slack / $gaps : 0.0}]
    set x $core_x
    set previous channel
    foreach member $members {
        if {$member eq "channel"} {
            set x [expr {$x + $pin_channel}]
            set previous channel
            continue
        }
        if {$previous ne "channel"} {
            set x [expr {$x + $gap}]
        }
        set width [um [[$member getMaster] getWidth]]
        set height [um [[$member getMaster] getHeight]]
        set y [expr {$side eq "north" ? $core_top - $height : $core_y}]
        set site_x [expr {$core_x + $site_width * floor(($x - $core_x) / $site_width + 1e-6)}]
        place_macro -macro_name [$member getName] -location [list $site_x $y] -orientation $orient -exact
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

# Pin sides
proc channel_span {members} {
    global core_x core_right
    set left $core_x
    set previous {}
    foreach member $members {
        if {$member eq "channel"} {
            set previous channel
            continue
        }
        set box [$member getBBox]
        if {$previous eq "channel"} {
            return [list $left [um [$box xMin]]]
        }
        set left [um [$box xMax]]
        set previous $member
    }
    return [list $left $core_right]
}

lassign [west_band] west_low west_high
set west_pins {}
foreach port [[block] getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND} || $name eq $mid_west_pin} continue
    set side west
    foreach pattern $north_pins {
        if {[string match $pattern $name]} { set side north }
    }
    foreach pattern $south_pins {
        if {[string match $pattern $name]} { set side south }
    }
    if {$side eq "west"} {
        lappend west_pins $name
    }
}

# Pins keep off the macro edges, so that their wires can run down the channel.
lassign [channel_span $north] north_left north_right
lassign [channel_span $south] south_left south_right
set_io_pin_constraint -pin_names [get_ports $north_pins] \
    -region top:[expr {$north_left + $pin_inset}]-[expr {$north_right - $pin_inset}]
set_io_pin_constraint -pin_names [get_ports $south_pins] \
    -region bottom:[expr {$south_left + $pin_inset}]-[expr {$south_right - $pin_inset}]
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:$west_low-$west_high

set mid_height [expr {($core_y + $core_top) / 2.0}]
place_pin -pin_name $mid_west_pin -layer $pin_layer_horizontal -location [list 0 $mid_height] \
    -pin_size {0.8 0.2} -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# A later release keeps the pins of the one it follows, since the pin placer
# orders them by the netlist.
if {[info exists frozen_pins]} {
    read_def -incremental $frozen_pins
}

set_routing_layers -signal $signal_layers

save_stage floorplan 1

set figures [open $flow_dir/floorplan/floorplan.txt w]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "scan_growth_um2 %.1f" $scan_growth]
puts $figures [format "macro_area_um2 %.1f" $macro_area]
puts $figures [format "core_um %.3f %.3f %.3f %.3f" $core_x $core_y $core_right $core_top]
close $figures
