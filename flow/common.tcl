# Layout stage procedures

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

proc fail {message} {
    error "FLOW-FAIL: $message"
}

proc slow_libraries {} {
    global kit_dir
    set cells [glob $kit_dir/sg13g2_stdcell_slow_*.lib]
    set macros [lsort [glob $kit_dir/RM_*_slow_*.lib]]
    return [concat $cells $macros]
}

proc read_libraries {} {
    foreach lib [slow_libraries] {
        read_liberty $lib
    }
}

proc read_views {} {
    global kit_dir cell_lef macro_lef_dir
    read_lef $kit_dir/sg13g2_tech.lef
    read_lef $cell_lef
    foreach lib [glob $kit_dir/RM_*_slow_*.lib] {
        regexp {^(RM_.*)_slow_} [file tail $lib] -> macro
        read_lef $macro_lef_dir/$macro.lef
    }
    read_libraries
}

# A constraint that names no object only warns in the timer, so the log of
# read_sdc is searched and any such warning stops the stage.
proc read_constraints {{file ""}} {
    global sdc_file rc_file
    if {$file eq ""} {
        set file $sdc_file
    }
    tee -variable log [list read_sdc $file]
    set missing [regexp -all -line {not found|does nothing} $log]
    if {$missing} {
        fail "$missing constraints in $file match nothing"
    }
    source $rc_file
}

proc load_stage {stage} {
    global flow_dir design
    read_libraries
    read_db $flow_dir/$stage/$design.odb
    read_constraints
}

proc save_stage {stage {def 0}} {
    global flow_dir design
    file mkdir $flow_dir/$stage
    write_db $flow_dir/$stage/$design.odb
    if {$def} {
        write_def $flow_dir/$stage/$design.def
    }
}

proc block {} {
    return [ord::get_db_block]
}

proc macro_instances {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Unconstrained endpoints and set-up faults
proc check_constrained {} {
    tee -variable report {check_setup -verbose}
    set faults [regexp -all -line {^Warning} $report]
    if {$faults} {
        fail "check_setup reports $faults faults"
    }
}

proc check_grid {} {
    global power_net ground_net
    check_supplies
    foreach net [list $power_net $ground_net] {
        if {[catch {check_power_grid -net $net} message]} {
            fail "grid check of $net: $message"
        }
    }
}

proc check_supplies {} {
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}

# Macros on the manufacturing grid, inside the core and apart
proc check_macros {} {
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [[block] getCoreArea]
    set boxes {}
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid} {
                fail "[$inst getName] is off the manufacturing grid"
            }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "[$inst getName] lies outside the core"
        }
        foreach other $boxes {
            lassign $other name x1 y1 x2 y2
            if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                fail "[$inst getName] overlaps $name"
            }
        }
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# The stretch of the west edge between the halos of the corner macros, in um
proc west_band {} {
    global macro_halo
    set dbu [[block] getDbUnitsPerMicron]
    set core [[block] getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set low [$core yMin]
    set high [$core yMax]
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        if {[$box xMin] != [$core xMin]} continue
        if {[$box yMax] < $middle} {
            set low [expr {max($low, [$box yMax])}]
        } else {
            set high [expr {min($high, [$box yMin])}]
        }
    }
    return [list [expr {double($low) / $dbu + $macro_halo}] [expr {double($high) / $dbu - $macro_halo}]]
}
