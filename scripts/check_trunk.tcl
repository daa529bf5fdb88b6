# Share of clock-trunk wire on Metal4 and Metal5 at double width

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

set min_share 0.90
set trunk_layers {Metal4 Metal5}

set database $::env(TRUNK_DB)

foreach lib [concat [glob $kit_dir/sg13g2_stdcell_slow_*.lib] [lsort [glob $kit_dir/RM_*_slow_*.lib]]] {
    read_liberty $lib
}
read_db $database
read_sdc $sdc_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Clock nets, traced from the clock ports through every cell that is not a
# register. A net with any load other than a register clock pin is a trunk
# net, gate outputs that drive buffers included.
set trunks {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set nets [get_nets -of_objects [get_property $clock sources]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} continue
        dict set seen $net_name 1
        set trunk 0
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} continue
            set cell [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -of_objects $cell]
            if {[get_property $lib_cell is_sequential] && ![get_property $lib_cell is_clock_gate]} continue
            set trunk 1
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                foreach next [get_nets -quiet -of_objects $output] {
                    lappend nets $next
                }
            }
        }
        if {$trunk} {
            dict set trunks $net_name $clock_name
        }
    }
}
if {![dict size $trunks]} {
    error "check_trunk: no clock net drives a clock buffer or gate"
}

# Broken copy for the self-test
# The longest trunk net loses its wire and gets one plain Metal3 run as long
# as all trunk wire together.
if {[info exists ::env(TRUNK_BREAK)]} {
    set longest ""
    set longest_length -1
    set total 0
    foreach net_name [dict keys $trunks] {
        set net [$block findNet $net_name]
        set length [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength]}]
        set total [expr {$total + $length}]
        if {$length > $longest_length} {
            set longest $net
            set longest_length $length
        }
    }
    if {[$longest getWire] ne "NULL"} {
        odb::dbWire_destroy [$longest getWire]
    }
    set run [expr {max($total, 1000 * [$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
    set wire [odb::dbWire_create $longest]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer Metal3] ROUTED
    $encoder addPoint [$core xMin] $y
    $encoder addPoint [expr {[$core xMin] + $run}] $y
    $encoder end
    write_db $::env(TRUNK_BREAK)
    puts "check_trunk: broken copy in $::env(TRUNK_BREAK), [$longest getName] rerouted as one Metal3 run"
    exit 0
}

# Wire of the trunk nets by layer, split by width
set dbu [$block getDbUnitsPerMicron]
set total 0.0
set qualified 0.0
set lengths {}
set routed 0
set rows {}
foreach net_name [lsort [dict keys $trunks]] {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend rows [list $net_name [dict get $trunks $net_name] 0.0 0.0 unrouted]
        continue
    }
    incr routed
    set net_total 0.0
    set net_qualified 0.0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [$shapes isPatch]} continue
        set layer [$shape getTechLayer]
        set width [expr {min([$shape getDX], [$shape getDY])}]
        # A segment's rectangle runs half a width past each end point.
        set length [expr {double(max([$shape getDX], [$shape getDY]) - $width) / $dbu}]
        set double [expr {$width >= 2 * [$layer getWidth]}]
        set key "[$layer getName] [expr {$double ? "double" : "single"}]"
        if {![dict exists $lengths $key]} {
            dict set lengths $key 0.0
        }
        dict set lengths $key [expr {[dict get $lengths $key] + $length}]
        set net_total [expr {$net_total + $length}]
        if {$double && [$layer getName] in $trunk_layers} {
            set net_qualified [expr {$net_qualified + $length}]
        }
    }
    set total [expr {$total + $net_total}]
    set qualified [expr {$qualified + $net_qualified}]
    set rule [$net getNonDefaultRule]
    lappend rows [list $net_name [dict get $trunks $net_name] $net_total $net_qualified \
        [expr {$rule eq "NULL" ? "default" : [$rule getName]}]]
}
if {!$routed || $total <= 0} {
    error "check_trunk: none of the [dict size $trunks] trunk nets in $database is routed"
}

set share [expr {$qualified / $total}]
set verdict [expr {$share >= $min_share && $routed == [dict size $trunks] ? "pass" : "FAIL"}]
set out [open $::env(TRUNK_REPORT) w]
puts $out "Clock trunks of $database: [dict size $trunks] nets, $routed routed"
puts $out [format "trunk share %s: %.1f%% of %.1f um on %s at double width, at least %.0f%%" \
    $verdict [expr {100 * $share}] $total [join $trunk_layers " and "] [expr {100 * $min_share}]]
puts $out "\nlayer width length_um"
foreach key [lsort [dict keys $lengths]] {
    puts $out [format "%s %.1f" $key [dict get $lengths $key]]
}
puts $out "\nnet clock length_um qualified_um rule"
foreach row [lsort -real -decreasing -index 2 $rows] {
    lassign $row net_name clock_name length good rule
    puts $out [format "%s %s %.1f %.1f %s" $net_name $clock_name $length $good $rule]
}
close $out

puts [format "check_trunk: trunk share %s, %.1f%% of %.1f um on %s at double width over %d of %d trunk nets" \
    $verdict [expr {100 * $share}] $total [join $trunk_layers " and "] $routed [dict size $trunks]]
if {$verdict ne "pass"} {
    exit 1
}
