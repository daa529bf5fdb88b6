# ECO spares: clusters of spare cells in free sites around the locked start cells

source [file join [file dirname [info script]] common.tcl]

load_eco_stage eco_place
set out $flow_dir/eco_spares
file mkdir $out
set dbu [[block] getDbUnitsPerMicron]

# Cluster contents: kind, cell and count, in the order of ties
set cluster_cells {
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    inv sg13g2_inv_1 2
    a21oi sg13g2_a21oi_1 1
    o21ai sg13g2_o21ai_1 1
    mux2 sg13g2_mux2_1 1
    xor2 sg13g2_xor2_1 1
    buf sg13g2_buf_1 1
    flop sg13g2_sdfrbpq_1 1
}
set tie_cell sg13g2_tielo
# The kit's Liberty allows a fanout of 8.
set tie_loads 8

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        fail "no cell $name"
    }
    return $found
}

proc area_um2 {master} {
    set dbu [[block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set inputs 0
set cluster_area 0.0
foreach {kind cell count} $cluster_cells {
    foreach mterm [[master $cell] getMTerms] {
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs $count
        }
    }
    set cluster_area [expr {$cluster_area + $count * [area_um2 [master $cell]]}]
}
set ties [expr {($inputs + $tie_loads - 1) / $tie_loads}]
set cluster_area [expr {$cluster_area + $ties * [area_um2 [master $tie_cell]]}]

# Free stretches of the rows
# A stretch ends where a fence starts or ends, so that a spare lies wholly
# inside a fence or outside it. The legaliser lets no cell into a row that
# a fence only partly covers, so that part is taken. Ends are rounded
# inwards onto the sites.
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set row_origin [lindex [lsort -integer [lmap row [[block] getRows] { [$row getBBox] yMin }]] 0]
set fences {}
foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
        lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set taken {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set blocked {}
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Pins, vias and the Metal1 and Metal2 wires of port nets keep spares at a
# distance. The router moves the wires of nets beside a new cell, and the
# abstract's antenna figures follow the port nets' wiring, which must stay
# as released. Their Metal3 wires run over the west fence, where a spare may
# lie under them.
set port_clearance [expr {6 * [[block] getDbUnitsPerMicron]}]
set port_boxes {}
set shape [odb::dbShape]
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend port_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getName] ni {Metal1 Metal2}} continue
        lappend port_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
}
set port_boxes [lmap box $port_boxes {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 - $port_clearance}] [expr {$y1 - $port_clearance}] [expr {$x2 + $port_clearance}] \
        [expr {$y2 + $port_clearance}]
}]
set blocked [concat $blocked $port_boxes]

set free {}
set row_orient {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set origin [$box xMin]
    dict set row_orient $y [$row getOrient]
    set spans {}
    if {[dict exists $taken $y]} {
        set spans [dict get $taken $y]
    }
    foreach fence $fences {
        lassign $fence x1 y1 x2 y2
        if {$y >= $y1 && $y + $row_height <= $y2} {
            lappend spans [list $x1 $x1] [list $x2 $x2]
        } elseif {$y < $y2 && $y + $row_height > $y1} {
            lappend spans [list $x1 $x2]
        }
    }
    foreach blockage $blocked {
        lassign $blockage x1 y1 x2 y2
        if {$y < $y2 && $y + $row_height > $y1} {
            lappend spans [list $x1 $x2]
        }
    }
    set x $origin
    foreach span [lsort -integer -index 0 [concat $spans [list [list [$box xMax] [$box xMax]]]]] {
        lassign $span left right
        if {$right < [$box xMin] || $left > [$box xMax]} continue
        set start [expr {$origin + ($x - $origin + $site_width - 1) / $site_width * $site_width}]
        set end [expr {$origin + ($left - $origin) / $site_width * $site_width}]
        if {$end > $start} {
            dict lappend free $y [list $start $end]
        }
        set x [expr {max($x, $right)}]
    }
}

# The nearest free place for a cell of width whose centre would be at x0
# y0, searched a few rows up and down. The stretch used is cut back.
proc take_place {x0 y0 width} {
    global free row_height row_origin site_width
    set best ""
    set middle [expr {$row_origin + round(double($y0 - $row_height / 2 - $row_origin) / $row_height) * $row_height}]
    for {set step -8} {$step <= 8} {incr step} {
        set y [expr {$middle + $step * $row_height}]
        if {![dict exists $free $y]} continue
        set index 0
        foreach stretch [dict get $free $y] {
            lassign $stretch start end
            if {$end - $start >= $width} {
                set left [expr {$x0 - $width / 2 - $start}]
                set left [expr {$start + max(0, min($end - $width - $start, $left / $site_width * $site_width))}]
                set distance [expr {hypot($left + $width / 2 - $x0, $y + $row_height / 2 - $y0)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $y $index $left]
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        fail "no free place $width wide within eight rows of $x0 $y0"
    }
    lassign $best distance y index left
    lassign [lindex [dict get $free $y] $index] start end
    set pieces {}
    if {$left > $start} {
        lappend pieces [list $start $left]
    }
    if {$end > $left + $width} {
        lappend pieces [list [expr {$left + $width}] $end]
    }
    dict set free $y [lreplace [dict get $free $y] $index $index {*}$pieces]
    return [list $left $y]
}

# Logic, keep-outs, fences and room for a flop, for the plan
# Antenna diodes and revision cells are left out, since no fix would need a
# spare beside them. A site must have a stretch nearby that takes the flop.
proc um {value} {
    return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}
set channel [open $out/logic.txt w]
set core [[block] getCoreArea]
puts $channel "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    puts $channel "keepout [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
foreach fence $fences {
    puts $channel "fence [lmap value $fence { um $value }]"
}
set flop_width [[master [lindex $cluster_cells [expr {[lsearch -exact $cluster_cells flop] + 1}]]] getWidth]
dict for {y stretches} $free {
    foreach stretch $stretches {
        lassign $stretch start end
        if {$end - $start >= $flop_width} {
            puts $channel "gap [um [expr {$start + $flop_width / 2}]] [um [expr {$end - $flop_width / 2}]] [um [expr {$y + $row_height / 2}]]"
        }
    }
}
set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    if {[string match spare_* [$inst getName]]} {
        fail "[$inst getName] is already in the design"
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    if {[$master getType] in {CORE_ANTENNACELL CORE_WELLTAP} || [string match *u_revision.u_* [$inst getName]]} continue
    lassign [inst_center $inst] x y
    puts $channel "cell [um $x] [um $y] [area_um2 $master]"
}
close $channel

# Sites
# The plan keeps a margin inside the 150 um reach for the spread of a
# cluster's cells about its site, and the stage fails if a cell lands
# farther than that.
set spare_share 0.022
set reach 150.0
set spread_margin 20.0
set clusters [expr {round($spare_share * $cell_area / $cluster_area)}]
set plan [file join [file dirname [info script]] .. .. eco spares_plan.py]
puts [exec python3 $plan --logic $out/logic.txt --clusters $clusters --reach [expr {$reach - $spread_margin}] \
    --out $out/sites.txt 2>@1]
set channel [open $out/sites.txt]
set sites [split [string trim [read $channel]] \n]
close $channel

# Cells, tie nets and places
# Every input is tied low, the flop's clock, reset and scan pins too. The
# flop is then held in reset, so its state is known, and it loads no clock
# net, so the signed-off tree keeps its skew and power. A fix that uses it
# takes its clock from a nearby leaf of the tree. Each cell takes the
# nearest free place to the site, the widest first.
set spares {}
set tie_nets {}
set site_of {}
set number 0
foreach site $sites {
    set cluster [format %03d $number]
    incr number
    set members {}
    foreach {kind cell count} $cluster_cells {
        for {set index 0} {$index < $count} {incr index} {
            lappend members [odb::dbInst_create [block] [master $cell] spare_${cluster}_${kind}_$index]
        }
    }
    set pins {}
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend pins $iterm
            }
        }
    }
    for {set index 0} {$index < $ties} {incr index} {
        set tie [odb::dbInst_create [block] [master $tie_cell] spare_${cluster}_tielo_$index]
        set net [odb::dbNet_create [block] spare_${cluster}_tie_$index]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $pins [expr {$index * $tie_loads}] [expr {($index + 1) * $tie_loads - 1}]] {
            $iterm connect $net
        }
        lappend members $tie
        lappend tie_nets [$net getName]
    }

    lassign $site x_um y_um
    set x0 [expr {round($x_um * $dbu)}]
    set y0 [expr {round($y_um * $dbu)}]
    foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $members] {
        lassign [take_place $x0 $y0 [[$inst getMaster] getWidth]] x y
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set site_of $inst [list $x0 $y0]
    }
    set spares [concat $spares $members]
}

# Legalisation
# The spares should already be legal. Every other cell is locked, whatever
# stage made it, and gets its own status back afterwards.
set before {}
set spare_set {}
foreach inst $spares {
    dict set spare_set $inst [$inst getLocation]
}
foreach inst [[block] getInsts] {
    if {[dict exists $spare_set $inst]} continue
    dict set before $inst [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
join_fences
detailed_placement
set moved 0
dict for {inst start} $before {
    lassign $start status location orient
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        if {[incr moved] <= 10} {
            puts "spares: [$inst getName] moved from $location $orient to [$inst getLocation] [$inst getOrient]"
        }
    }
}
if {$moved} {
    fail "$moved start cells moved"
}
set shifted 0
dict for {inst location} $spare_set {
    if {[$inst getLocation] ne $location} {
        incr shifted
    }
}

# Spread of each cluster about its site
set worst 0.0
dict for {inst site} $site_of {
    lassign $site x0 y0
    lassign [inst_center $inst] x y
    set worst [expr {max($worst, hypot($x - $x0, $y - $y0) / $dbu)}]
}
if {$worst > $spread_margin} {
    fail "a spare lies [format %.1f $worst] um from its site, beyond the plan's margin of $spread_margin um"
}

foreach inst $spares {
    $inst setDoNotTouch 1
}
global_connect
check_placement

save_stage eco_spares
set channel [open $out/touched_nets.txt w]
puts $channel [join $tie_nets \n]
close $channel
set channel [open $out/spares.txt w]
foreach inst $spares {
    puts $channel [$inst getName]
}
close $channel
set spare_area [expr {[llength $sites] * $cluster_area}]
set percent [format %.2f [expr {100.0 * $spare_area / $cell_area}]]
write_json_lines $out/figures.txt [list clusters [llength $sites] spare_cells [llength $spares] \
    spare_area_um2 [format %.0f $spare_area] spare_area_pct $percent worst_spread_um [format %.1f $worst] \
    moved_by_legaliser $shifted run_time_s [expr {[clock seconds] - $::stage_start}]]
puts "spares: [llength $sites] clusters, [llength $spares] cells, [format %.0f $spare_area] um2 ($percent% of the\
 standard cells), worst cell [format %.1f $worst] um from its site, $shifted moved by the legaliser"
