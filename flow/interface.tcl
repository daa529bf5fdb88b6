# Frozen interface: a released layout's port cells and port wires
# The abstract holds each pin's antenna figures, which follow the cells on
# the port net and its wires. A later layout that must keep the abstract
# places those cells and draws those wires exactly as the release did.

source $frozen_port_file

proc port_net {port} {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "port $port of the frozen interface is missing"
    }
    return [$bterm getNet]
}

# Each port cell takes the released master, place and orientation, fixed
# and untouchable, and so does its net. A port whose net has more than one
# load (the clocks before their trees) is left for a later stage; the ports
# frozen are returned. Antenna diodes of the release are made anew.
proc freeze_port_cells {} {
    global frozen_ports
    set frozen {}
    dict for {port data} $frozen_ports {
        lassign $data rule cells paths
        set net [port_net $port]
        if {![llength $cells]} {
            if {$net ne "NULL" && [llength [$net getITerms]]} {
                fail "port $port has cells, and the release has none"
            }
            continue
        }
        set main {}
        set diodes {}
        foreach cell $cells {
            if {[string match sg13g2_antenna* [lindex $cell 0]]} {
                lappend diodes $cell
            } else {
                lappend main $cell
            }
        }
        if {$net eq "NULL"} {
            fail "port $port has no net, and the release has cells on it"
        }
        if {[$net isDoNotTouch]} continue
        set current {}
        foreach iterm [$net getITerms] {
            if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                lappend current $iterm
            }
        }
        if {[llength $main] != 1 || [llength $current] != 1} {
            if {[llength $current] > 1} continue
            fail "port $port has [llength $current] cells, and the release [llength $main]"
        }
        lassign [lindex $main 0] master pin x y orient
        set iterm [lindex $current 0]
        if {[[$iterm getMTerm] getName] ne $pin} {
            fail "port $port meets pin [[$iterm getMTerm] getName], and in the release $pin"
        }
        set inst [$iterm getInst]
        place_frozen $inst $master $x $y $orient
        # Diode names keep to letters, digits and underscores, since a bus
        # index in an instance name reads back as a net in some parasitics
        # readers.
        set count 0
        foreach diode $diodes {
            lassign $diode master pin x y orient
            set name frozen_diode_[string trim [regsub -all {[^A-Za-z0-9]+} $port _] _]_[incr count]
            set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
            [$inst findITerm $pin] connect $net
            place_frozen $inst $master $x $y $orient
        }
        $net setDoNotTouch 1
        lappend frozen $port
    }
    return $frozen
}

# Orientations as the DEF names them
set def_orients {N R0 W R90 S R180 E R270 FN MY FE MYR90 FS MX FW MXR90}

proc place_frozen {inst master x y orient} {
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
    $inst setOrient [dict get $::def_orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}

# Diodes that are not the release's own, on the port nets
proc remove_port_diodes {} {
    global frozen_ports
    set removed 0
    dict for {port data} $frozen_ports {
        set net [port_net $port]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_antenna* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
    }
    return $removed
}

# The released wires of a port net, drawn as regular wiring
proc draw_port_wire {net paths} {
    set tech [ord::get_db_tech]
    set ndr [$net getNonDefaultRule]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
        set items [lassign $path layer_name kind]
        set layer [$tech findLayer $layer_name]
        if {$kind eq "rule" && $ndr ne "NULL"} {
            $encoder newPath $layer ROUTED [$ndr getLayerRule $layer]
        } else {
            $encoder newPath $layer ROUTED
        }
        foreach item $items {
            set values [lassign $item what]
            switch $what {
                p { $encoder addPoint {*}$values }
                v { $encoder addTechVia [$tech findVia [lindex $values 0]] }
                r { $encoder addRect {*}$values }
            }
        }
    }
    $encoder end
    return $wire
}

# The routers leave special nets alone and route round their shapes, so
# each port net is held as a special net with the released shapes while the
# others are routed, and gets its regular wiring back afterwards.
proc hold_port_wires {} {
    global frozen_ports
    set held 0
    set shape [odb::dbShape]
    dict for {port data} $frozen_ports {
        lassign $data rule cells paths
        if {![llength $paths]} continue
        set net [port_net $port]
        set wire [draw_port_wire $net $paths]
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    return $held
}

proc release_port_wires {} {
    global frozen_ports
    set released 0
    dict for {port data} $frozen_ports {
        lassign $data rule cells paths
        if {![llength $paths]} continue
        set net [port_net $port]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        draw_port_wire $net $paths
        incr released
    }
    return $released
}

# Metal1 and Metal2 under the released wires, outside the port cells and
# with a margin, are kept free of other cells by placement blockages. The
# cells' pins and wiring lie on Metal1, and the router reaches them from
# Metal2, which a fixed wire above them would shut off.
set blocked_layers {Metal1 Metal2}
set block_margin 300

proc block_port_wires {} {
    global blocked_layers block_margin
    global frozen_ports
    set cell_boxes {}
    dict for {port data} $frozen_ports {
        foreach cell [lindex $data 1] {
            lassign $cell master pin x y orient
            set size [[ord::get_db] findMaster $master]
            lappend cell_boxes [list $x $y [expr {$x + [$size getWidth]}] [expr {$y + [$size getHeight]}]]
        }
    }
    set blocked 0
    set shape [odb::dbShape]
    set scratch [odb::dbNet_create [block] frozen_interface_scratch]
    dict for {port data} $frozen_ports {
        set paths [lindex $data 2]
        if {![llength $paths]} continue
        set wire [draw_port_wire $scratch $paths]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set layer [[[$shape getTechVia] getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni $blocked_layers} continue
            set pieces [list [list [expr {[$shape xMin] - $block_margin}] [expr {[$shape yMin] - $block_margin}] \
                [expr {[$shape xMax] + $block_margin}] [expr {[$shape yMax] + $block_margin}]]]
            foreach box $cell_boxes {
                set pieces [concat {*}[lmap piece $pieces { box_minus $piece $box }]]
            }
            foreach piece $pieces {
                odb::dbBlockage_create [block] {*}$piece
                incr blocked
            }
        }
        odb::dbWire_destroy $wire
    }
    odb::dbNet_destroy $scratch
    return $blocked
}

# What is left of a box outside another, as up to four boxes
proc box_minus {box cut} {
    lassign $box x1 y1 x2 y2
    lassign $cut cx1 cy1 cx2 cy2
    if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
        return [list $box]
    }
    set left {}
    if {$cx1 > $x1} { lappend left [list $x1 $y1 $cx1 $y2] }
    if {$cx2 < $x2} { lappend left [list $cx2 $y1 $x2 $y2] }
    set middle_x1 [expr {max($x1, $cx1)}]
    set middle_x2 [expr {min($x2, $cx2)}]
    if {$cy1 > $y1} { lappend left [list $middle_x1 $y1 $middle_x2 $cy1] }
    if {$cy2 < $y2} { lappend left [list $middle_x1 $cy2 $middle_x2 $y2] }
    return $left
}
