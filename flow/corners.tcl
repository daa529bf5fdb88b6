# Corners and modes from the clock tree on

source [file join [file dirname [info script]] common.tcl]

set stage_start [clock seconds]
set corners {slow fast}
set modes {func constraints/func.sdc shift constraints/shift.sdc}

proc corner_libraries {corner} {
    global kit_dir
    set cells [glob $kit_dir/sg13g2_stdcell_${corner}_*.lib]
    set macros [lsort [glob $kit_dir/RM_*_${corner}_*.lib]]
    return [concat $cells $macros]
}

proc read_corner_libraries {} {
    global corners
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libraries $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# The first mode takes over the scenes that define_corners made, and every
# other mode gets one scene a corner. As in read_constraints, a constraint
# that names nothing stops the stage.
proc read_modes {} {
    global modes corners rc_file
    set first 1
    foreach {mode file} $modes {
        tee -variable log [list read_sdc -mode $mode $file]
        set missing [regexp -all -line {not found|does nothing} $log]
        if {$missing} {
            fail "$missing constraints in $file match nothing"
        }
        if {!$first} {
            foreach corner $corners {
                if {"${mode}_$corner" in [scene_names]} continue
                set names [lmap lib [corner_libraries $corner] { file rootname [file tail $lib] }]
                define_scene ${mode}_$corner -mode $mode -liberty $names
            }
        }
        set first 0
    }
    set_mode [lindex $modes 0]
    source $rc_file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach {mode file} $modes {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
        set_mode [lindex $modes 0]
    }
}

proc scene_names {} {
    return [lmap scene [get_scenes] { $scene name }]
}

proc load_routed_stage {stage} {
    global flow_dir design
    set ::clock_tree_built 1
    read_corner_libraries
    read_db $flow_dir/$stage/$design.odb
    read_modes
}

# Worst slack, total negative slack and failing endpoints of one scene
proc scene_summary {scene side} {
    tee -quiet -variable text [list report_checks -path_delay $side -scenes $scene -format end \
        -group_path_count 1000000 -endpoint_path_count 1 -digits 3]
    set worst ""
    set total 0.0
    set failing 0
    foreach {line slack} [regexp -all -inline -line {^\S.*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        set worst none
    }
    return [list $worst [format %.3f $total] $failing]
}

# Markers in a router's report file, none when it was not written
proc report_entries {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}

proc cell_figures {} {
    set dbu [[block] getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    set fill 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master getType] eq "CORE_SPACER"} {
            incr fill
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set macro_area 0.0
    foreach inst [macro_instances] {
        set master [$inst getMaster]
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set core [[block] getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    return [list cells $cells fill_cells $fill cell_area_um2 [format %.0f $area] \
        utilization_pct [format %.1f [expr {100.0 * ($area + $macro_area) / $core_area}]]]
}

# Stage figures
# Setup at the slow corner and hold at both, in both modes, with the cell
# count. Extra pairs are added at the end.
proc write_figures {stage {extra {}} {timed 1}} {
    global flow_dir modes
    set lines {}
    foreach scene [expr {$timed ? [scene_names] : {}}] {
        lassign [scene_summary $scene max] worst total failing
        if {[string match *slow $scene]} {
            lappend lines "setup_wns_ns_$scene $worst" "setup_tns_ns_$scene $total" "setup_failing_$scene $failing"
        }
        lassign [scene_summary $scene min] worst total failing
        lappend lines "hold_wns_ns_$scene $worst" "hold_tns_ns_$scene $total" "hold_failing_$scene $failing"
    }
    foreach {key value} [concat [cell_figures] $extra [list run_time_s [expr {[clock seconds] - $::stage_start}]]] {
        lappend lines "$key $value"
    }
    set out [open $flow_dir/$stage/figures.txt w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
}

# Fence groups for new cells
# A new cell whose centre lies in an exclusive region joins that region's
# group, or legalisation would push it out of the fence.
proc join_fences {} {
    set boxes {}
    foreach region [[block] getRegions] {
        set groups [$region getGroups]
        if {![llength $groups]} continue
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
        }
    }
    set joined 0
    foreach inst [[block] getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach fence $boxes {
            lassign $fence x1 y1 x2 y2 group
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    return $joined
}

# Constraint check after the tree
# Once port delays count from a reference pin, the timer lists input ports
# that drive nothing (the unused bits of meta_data) as unconstrained
# endpoints, so those are passed over.
proc check_routed_constrained {} {
    tee -variable report {check_setup -verbose}
    set faults 0
    set listing 0
    foreach line [split $report \n] {
        if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
            set listing 1
            continue
        }
        if {$listing == 1 && [regexp {^\s+(\S+)$} $line -> name]} {
            set port [[block] findBTerm $name]
            if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} continue
            incr faults
            continue
        }
        # Spare flops have their clock tied low until a metal fix uses them.
        if {[regexp {^Warning: There are \d+ unclocked register/latch pins} $line]} {
            set listing 2
            continue
        }
        if {$listing == 2 && [regexp {^\s+(\S+)$} $line -> name]} {
            if {[regexp {^spare_\d+_flop_\d+/CLK$} $name]} continue
            incr faults
            continue
        }
        set listing 0
        if {[regexp {^Warning} $line]} {
            incr faults
        }
    }
    if {$faults} {
        fail "check_setup reports $faults faults"
    }
}

# Clock network from the ports
# Trunk nets drive other cells of the tree, and leaf nets reach only register
# and macro clock pins.
proc is_tree_cell {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_slgcp_* $name]}]
}

proc clock_network {} {
    set tree_cells {}
    set trunk_nets {}
    set leaf_nets {}
    set frontier {}
    foreach port {clk pclk} {
        lappend frontier [[[block] findBTerm $port] getNet]
    }
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set trunk 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} continue
                set inst [$iterm getInst]
                if {![is_tree_cell $inst]} continue
                set trunk 1
                lappend tree_cells $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
            if {$trunk} {
                lappend trunk_nets $net
            } else {
                lappend leaf_nets $net
            }
        }
        set frontier $next
    }
    return [list $tree_cells $trunk_nets $leaf_nets]
}

# Clock arrival at a pin, midway between early and late, in one scene
proc arrival {pin scene clock} {
    tee -quiet -variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# Insertion delay and skew of one clock
proc clock_figures {clock leaf_nets} {
    set figures {}
    foreach scene {slow fast} {
        set times {}
        foreach net $leaf_nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set time [arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $scene $clock]
                if {$time ne ""} {
                    lappend times $time
                }
            }
        }
        if {![llength $times]} continue
        set early [tcl::mathfunc::min {*}$times]
        set late [tcl::mathfunc::max {*}$times]
        lappend figures ${clock}_insertion_ns_$scene [format %.3f $late] \
            ${clock}_skew_ns_$scene [format %.3f [expr {$late - $early}]] ${clock}_sinks_$scene [llength $times]
    }
    return $figures
}

# Worst clock slew, sink pins included
proc clock_slew {tree_insts leaf_nets limit} {
    set pins {}
    foreach inst $tree_insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A X CLK GCLK}} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach net $leaf_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set worst 0.0
    set worst_pin ""
    set over {}
    foreach name $pins {
        set slew [get_property [get_pins $name] slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew > $limit} {
            lappend over $name
        }
    }
    return [list $worst $over [llength $pins] $worst_pin]
}

# The scan and test controls are constant in both modes, so the timer and
# repair_design pass over every net behind them, the clock gates' test
# enable included. Limits are repaired with the case analysis lifted
# (repair_margin in the settings).
proc lift_case_analysis {} {
    global modes
    foreach {mode file} $modes {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    set_mode [lindex $modes 0]
}

proc repair_limits {estimate} {
    global repair_margin
    lift_case_analysis
    estimate_parasitics $estimate
    repair_design -slew_margin $repair_margin -cap_margin $repair_margin
    read_modes
    estimate_parasitics $estimate
}

# Drivers sized for the slew aim. The tree builder sizes its cells for
# single-width wire, and the trunk rule's double width adds capacitance
# (release 3.0's worst clock slew, 0.247 ns, was on a root net of 1.5 mm
# behind a drive-8 buffer). Any tree buffer whose loads see more than the
# aim at the slow corner takes the next drive, in up to three rounds, on
# the placement's estimate or on the parasitics that the timer holds.
proc size_tree_drivers {aim estimate} {
    set sized 0
    for {set round 0} {$round < 3} {incr round} {
        if {$estimate} {
            estimate_parasitics -placement
        }
        set changed 0
        foreach inst [lindex [clock_network] 0] {
            if {![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> drive] || $drive >= 16} continue
            set worst 0.0
            foreach iterm [[[$inst findITerm X] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            if {$worst > $aim} {
                set kept [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_[expr {$drive * 2}]]
                $inst setDoNotTouch $kept
                if {[$inst getPlacementStatus] eq "FIRM"} {
                    $inst setPlacementStatus PLACED
                }
                incr changed
            }
        }
        incr sized $changed
        if {!$changed} break
    }
    return $sized
}

# Extraction as sign-off reads the layout
# The platform's RC file sets every via to a tenth of the kit LEF's cut
# resistance, and sign-off's extraction takes each double-width clock wire
# at its layer's own width (R34: 1,632 ohm at sign-off against 477 in the
# flow on one gated branch). So the cuts get the LEF's resistance back, and
# the non-default widths are narrowed for the extraction alone. Sign-off
# then scales the capacitance of its one extraction for each corner, and so
# does the flow.
proc lef_cut_resistances {} {
    global kit_dir
    set channel [open $kit_dir/sg13g2_tech.lef]
    set cuts {}
    set layer ""
    set cut 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            dict set cuts $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
            set cut 0
        }
    }
    close $channel
    if {[dict size $cuts] != 7} {
        fail "the kit LEF gives the resistance of [dict size $cuts] cut layers, not 7"
    }
    return $cuts
}

proc extract_as_signoff {spef} {
    global rc_scale corners
    set tech [ord::get_db_tech]
    set kept {}
    dict for {layer ohms} [lef_cut_resistances] {
        set cut [$tech findLayer $layer]
        dict set kept $layer [$cut getResistance]
        $cut setResistance $ohms
    }
    set widths {}
    foreach rule [$tech getNonDefaultRules] {
        foreach layer_rule [$rule getLayerRules] {
            lappend widths $layer_rule [$layer_rule getWidth]
            $layer_rule setWidth [[$layer_rule getLayer] getWidth]
        }
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    foreach {layer_rule width} $widths {
        $layer_rule setWidth $width
    }
    dict for {layer ohms} $kept {
        [$tech findLayer $layer] setResistance $ohms
    }
    write_spef $spef
    foreach corner $corners {
        set scaled [file rootname $spef]_$corner.spef
        set in [open $spef]
        set out [open $scaled w]
        set header 1
        while {[gets $in line] >= 0} {
            if {$header && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                set line "*C_UNIT [expr {$value * [dict get $rc_scale $corner]}] $unit"
                set header 0
            }
            puts $out $line
        }
        close $in
        close $out
        if {$header} {
            fail "$spef has no C_UNIT line"
        }
    }
    read_corner_spefs $spef
}

# Each scene reads its corner's copy, the other modes' scenes too, since a
# file read for a corner reaches only the scene of that name.
proc read_corner_spefs {spef} {
    global corners
    foreach scene [scene_names] {
        set corner [lindex [split $scene _] end]
        if {$corner ni $corners} {
            fail "scene $scene has no corner among $corners"
        }
        read_spef -corner $scene [file rootname $spef]_$corner.spef
    }
}
