# ECO stage procedures, on top of the flow's own
# The stages run inside the patched copy, so the flow's settings give its
# build folder, and the release's stages lie where RELEASE_FLOW says.

source [file join [file dirname [info script]] .. corners.tcl]

set release_dir $::env(RELEASE_FLOW)
set eco_prefix eco1_
if {[info exists ::env(ECO_PREFIX)]} {
    set eco_prefix $::env(ECO_PREFIX)
}

# Stages of this ECO in order; release 1.1's chain unless make gives another
set eco_chain {eco_cones eco_place eco_scan eco_clock eco_repair eco_route}
if {[info exists ::env(ECO_CHAIN)]} {
    set eco_chain $::env(ECO_CHAIN)
}

proc stage_before {stage} {
    global eco_chain
    set index [lsearch -exact $eco_chain $stage]
    if {$index < 1} {
        fail "no stage comes before $stage in $eco_chain"
    }
    return [lindex $eco_chain [expr {$index - 1}]]
}

proc in_chain {stage} {
    global eco_chain
    return [expr {[lsearch -exact $eco_chain $stage] >= 0}]
}

proc load_eco_stage {stage} {
    global flow_dir
    set ::clock_tree_built 1
    read_corner_libraries
    read_db $flow_dir/$stage/[set ::design].odb
    read_modes
}

proc write_json_lines {path pairs} {
    set channel [open $path w]
    foreach {key value} $pairs {
        puts $channel "$key $value"
    }
    close $channel
}

proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        fail "instance $name is missing"
    }
    return $inst
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Instances that the ECO made, by their name prefix
proc eco_insts {} {
    global eco_prefix
    set found {}
    foreach inst [[block] getInsts] {
        if {[string first $eco_prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    return $found
}

# Added registers keep their RTL names, and are listed by the cones stage.
proc added_registers {} {
    global flow_dir
    set found {}
    set channel [open $flow_dir/eco_cones/added_registers.txt]
    foreach name [split [string trim [read $channel]] \n] {
        if {$name ne ""} {
            lappend found [find_inst $name]
        }
    }
    close $channel
    return $found
}

# Revision cells keep their RTL names, and are listed by the cones stage.
proc revision_cells {} {
    global flow_dir
    set found {}
    set listed $flow_dir/eco_cones/revision_cells.txt
    if {![file exists $listed]} {
        return {}
    }
    set channel [open $listed]
    foreach name [split [string trim [read $channel]] \n] {
        if {$name ne ""} {
            lappend found [find_inst $name]
        }
    }
    close $channel
    return $found
}

# Spares and revision cells are never repaired, resized or removed.
proc hold_kept_cells {} {
    set held 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name] || [string match *u_revision.u_* $name]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    return $held
}

# The cells that the ECO may change: its own, the added registers, and the
# buffers that its repairs made, which the repair stage lists.
proc new_cells {} {
    global flow_dir
    set found [concat [eco_insts] [added_registers] [revision_cells]]
    set listed $flow_dir/eco_repair/repair_cells.txt
    if {[file exists $listed]} {
        set channel [open $listed]
        foreach name [split [string trim [read $channel]] \n] {
            set inst [[block] findInst $name]
            if {$name ne "" && $inst ne "NULL"} {
                lappend found $inst
            }
        }
        close $channel
    }
    return $found
}

# Signal nets of the new cells, by name
proc new_nets {} {
    set found {}
    foreach inst [new_cells] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend found [$net getName]
            }
        }
    }
    return $found
}

# Start cells are locked while anything places cells: legalisation, and the
# repairs, which shift neighbours of the buffers that they insert.
proc lock_start {} {
    set new {}
    foreach inst [new_cells] {
        dict set new $inst 1
    }
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc legalise_new {} {
    set locked [lock_start]
    join_fences
    detailed_placement
    unlock $locked
    check_placement
}
