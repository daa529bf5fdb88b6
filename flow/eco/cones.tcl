# ECO cones: the new logic copied into the routed database of release 1.0

source [file join [file dirname [info script]] common.tcl]

set out $flow_dir/eco_cones
file mkdir $out
set ::clock_tree_built 1
read_corner_libraries
read_db $release_dir/final/$design.odb
read_modes

source $::env(ECO_PATCH)
set db [ord::get_db]
set touched {}

# Fill goes back after routing
remove_fillers

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc new_net {} {
    global eco_prefix net_count
    incr net_count
    return [odb::dbNet_create [block] ${eco_prefix}net_$net_count]
}
set net_count 0

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net]
        $iterm connect $net
    }
    return $net
}

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        fail "no cell $name"
    }
    return $found
}

# Added registers, as scan flops under their RTL names
set added {}
set nets {}
dict for {name point} [dict get $patch points] {
    if {[dict get $point kind] ne "added"} continue
    set cell [dict get $point cell]
    if {![dict exists $scan_swap $cell]} {
        fail "$name is a $cell, which has no scan twin"
    }
    set inst [odb::dbInst_create [block] [master [dict get $scan_swap $cell]] [db_name $name]]
    lappend added $inst
    dict set nets [dict get $point output] [pin_net $inst Q]
}

# Revision cells under their RTL names, both tie cells of every bit, so that
# the bit that is not used can be joined by metal later
set revision {}
if {[dict exists $patch revision]} {
    dict for {name cell} [dict get $patch revision] {
        lappend revision [odb::dbInst_create [block] [master [dict get $cell cell]] [db_name $name]]
    }
}

# Leaves of the cones: ports through their input buffers, and the outputs of
# registers, macros, clock gates and revision cells
dict for {net leaf} [dict get $patch leaves] {
    if {[dict exists $nets $net]} continue
    if {[dict exists $leaf port]} {
        set port [[block] findBTerm [dict get $leaf port]]
        if {$port eq "NULL"} {
            fail "port [dict get $leaf port] is missing"
        }
        set found [$port getNet]
        set loads [$found getITerms]
        if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set found [[[[lindex $loads 0] getInst] findITerm X] getNet]
        }
    } else {
        set found [pin_net [find_inst [dict get $leaf instance]] [dict get $leaf pin]]
    }
    dict set nets $net $found
    dict set touched [$found getName] 1
}

# Cone cells, outputs first so that every input finds its net
set cells {}
set count 0
dict for {name cell} [dict get $patch cells] {
    incr count
    set inst [odb::dbInst_create [block] [master [dict get $cell cell]] ${eco_prefix}cell_$count]
    dict set cells $name $inst
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $cell pins $pin]} continue
        set net [dict get $cell pins $pin]
        if {[dict exists $nets $net]} {
            fail "net $net of the new netlist has two drivers"
        }
        set created [new_net]
        $iterm connect $created
        dict set nets $net $created
    }
}
dict for {name cell} [dict get $patch cells] {
    set inst [dict get $cells $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set net [dict get $cell pins $pin]
        if {![dict exists $nets $net]} {
            fail "input $pin of $name reads $net, which the ECO does not make"
        }
        $iterm connect [dict get $nets $net]
    }
}

# Changed registers take their new data, and added ones every pin but the
# clock and the scan pins. A reset comes from the net of a register that
# shares it in the new netlist.
set old_nets {}
dict for {name point} [dict get $patch points] {
    set inst [find_inst $name]
    dict for {pin net} [dict get $point pins] {
        if {![dict exists $nets $net]} {
            fail "pin $pin of $name reads $net, which the ECO does not make"
        }
        set iterm [$inst findITerm $pin]
        set previous [$iterm getNet]
        if {$previous ne "NULL"} {
            $iterm disconnect
            lappend old_nets [$previous getName]
        }
        $iterm connect [dict get $nets $net]
    }
    if {[dict get $point kind] ne "added"} continue
    set like [find_inst [dict get $point like]]
    set controls SCE
    if {[dict get $point reset_like]} {
        lappend controls RESET_B
    }
    foreach pin $controls {
        set net [[$like findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
}

# Sweep of the cells that nothing reads any more
set removed {}
set frontier [lsort -unique $old_nets]
set visited {}
while {[llength $frontier]} {
    set visited [concat $visited $frontier]
    set next {}
    foreach name $frontier {
        set net [[block] findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set readers 0
        foreach iterm [$net getITerms] {
            incr readers [$iterm isInputSignal]
        }
        if {$readers} continue
        set source [driver $net]
        if {$source eq "NULL"} {
            odb::dbNet_destroy $net
            continue
        }
        set inst [$source getInst]
        set cell [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match sg13g2_*df* $cell] || [string match sg13g2_*lgcp* $cell]} continue
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                incr outputs
            }
        }
        if {$outputs} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend next [[$iterm getNet] getName]
            }
        }
        lappend removed [list [string map {\\ {}} [$inst getName]] $cell]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    set frontier [lsort -unique $next]
}

# The nets that lost a reader keep wires to nowhere
foreach name [lsort -unique $visited] {
    if {[[block] findNet $name] ne "NULL"} {
        dict set touched $name 1
    }
}

# First places: the mean of what each new cell connects to, in a few rounds
# so that cells deep in a cone follow their neighbours
set new [concat $added [dict values $cells] $revision]
foreach round {1 2 3 4 5 6} {
    foreach inst $new {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
                lassign [inst_center $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# The unused tie cell of a revision bit starts beside the used one.
foreach inst $revision {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    set partner [string map {u_high u_low u_low u_high} [$inst getName]]
    set other [find_inst $partner]
    if {[$other getPlacementStatus] eq "NONE"} {
        fail "neither tie cell of [$inst getName] is placed"
    }
    lassign [$other getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
foreach inst [concat $new $revision] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        fail "[$inst getName] connects to nothing placed"
    }
}

global_connect

# Lists for the later stages and the frozen check
set channel [open $out/added_registers.txt w]
foreach inst $added {
    puts $channel [$inst getName]
}
close $channel
set channel [open $out/revision_cells.txt w]
foreach inst $revision {
    puts $channel [$inst getName]
}
close $channel
set channel [open $out/removed_cells.txt w]
foreach entry $removed {
    puts $channel [join $entry \t]
}
close $channel
set channel [open $out/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

save_stage eco_cones
write_json_lines $out/figures.txt [list cells_added [llength $new] registers_added [llength $added] \
    revision_cells [llength $revision] \
    cone_cells [dict size $cells] cells_removed [llength $removed] nets_touched [dict size $touched] \
    run_time_s [expr {[clock seconds] - $::stage_start}]]
puts "cones: [llength $new] cells added ([llength $added] registers), [llength $removed] removed, [dict size $touched] nets touched"
