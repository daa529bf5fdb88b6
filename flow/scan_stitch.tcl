# Scan stitch by location

source [file join [file dirname [info script]] common.tcl]

load_stage global_place

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    set port [[block] findBTerm $name]
    if {$port eq "NULL"} {
        fail "port $name is missing"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $port connect $net
    }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The port at the root of a clock pin, through buffers and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set source [driver $net]
        if {$source eq "NULL"} break
        set inst [$source getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return {}
}

# The flop that feeds a pin, through buffers and inverters
proc feeding_flop {iterm} {
    global scan_twins
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set source [driver $net]
        if {$source eq "NULL"} {
            return NULL
        }
        set inst [$source getInst]
        if {[[$inst getMaster] getName] in $scan_twins} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return NULL
        }
        set net [$input getNet]
    }
    return NULL
}

set scan_twins [dict values $scan_swap]

# Synchroniser first stages, which no chain may end on
set first_stages {}
set synchronisers {}
set list_file [open $flow_dir/synth/synchronisers.txt]
foreach line [split [read $list_file] \n] {
    if {[llength $line]} {
        lappend synchronisers [lindex $line 0]
    }
}
close $list_file

# Flops by clock
set flops {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $scan_twins} continue
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock ni $scan_chain_clocks} {
        fail "[$inst getName] is clocked from '$clock', which no chain takes"
    }
    dict lappend flops $clock [list {*}[location $inst] $inst]
}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $scan_twins} continue
    foreach prefix $synchronisers {
        if {[string first "$prefix." [$inst getName]] != 0} continue
        set source [feeding_flop [$inst findITerm D]]
        if {$source eq "NULL" || [string first "$prefix." [$source getName]] != 0} {
            lappend first_stages [$inst getName]
        }
    }
}
puts "scan_stitch: [llength $first_stages] synchroniser first stages"

# Chains of one clock share its flops in horizontal stripes. Each chain runs
# east along the lower half of its stripe and back west along the upper half,
# so that it starts and ends at the west end, where its scan pins go.
proc stripe_order {members} {
    set by_y [lsort -integer -index 1 $members]
    set half [expr {[llength $by_y] / 2}]
    set lower [lsort -integer -index 0 [lrange $by_y 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 0 [lrange $by_y $half end]]
    return [lmap member [concat $lower $upper] { lindex $member 2 }]
}

proc end_clear {chain} {
    global first_stages
    set last [lindex $chain end]
    if {[$last getName] ni $first_stages} {
        return $chain
    }
    for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
        if {[[lindex $chain $index] getName] ni $first_stages} {
            set moved [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $moved]]
        }
    }
    fail "a chain holds only synchroniser first stages"
}

set chains {}
foreach clock [lsort -unique $scan_chain_clocks] {
    set indexes [lsearch -all $scan_chain_clocks $clock]
    set members [lsort -integer -index 1 [dict get $flops $clock]]
    set count [llength $members]
    set stripe 0
    foreach index $indexes {
        set first [expr {$count * $stripe / [llength $indexes]}]
        set last [expr {$count * ($stripe + 1) / [llength $indexes] - 1}]
        dict set chains $index [end_clear [stripe_order [lrange $members $first $last]]]
        incr stripe
    }
}

# Chain stitch
file mkdir $flow_dir/scan_stitch
set order_file [open $flow_dir/scan_stitch/scan_chains.tsv w]
puts $order_file "chain\tclock\tposition\tinstance"
foreach index [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $index]
    set previous [port_net ${scan_in_ports}\[$index\]]
    set position 0
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [pin_net $inst Q]
        puts $order_file "$index\t[lindex $scan_chain_clocks $index]\t$position\t[string map {\\ {}} [$inst getName]]"
        incr position
    }

    # The RTL ties scan_out low, and the tie cell goes with its net.
    set port [[block] findBTerm ${scan_out_ports}\[$index\]]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set loads 0
        foreach iterm [$old getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {!$loads} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    $port connect $previous
    puts "scan_stitch: chain $index on [lindex $scan_chain_clocks $index], [llength $chain] flops"
}
close $order_file

# Scan pins in release 3.0's places for this outline, from the floorplan's
# table
set places [open $flow_dir/floorplan/pin_places.tsv]
set placed 0
while {[gets $places line] >= 0} {
    lassign [split $line \t] name edge layer x y width height
    if {[lindex [split $name \[] 0] ni [list $scan_in_ports $scan_out_ports]} continue
    if {[[block] findBTerm $name] eq "NULL"} {
        fail "scan pin $name of the table is not in the netlist"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -force_to_die_boundary
    incr placed
}
close $places
puts "scan_stitch: $placed scan pins placed"

global_connect

save_stage scan_stitch 1
