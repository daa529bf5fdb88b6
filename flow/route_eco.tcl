# Repair on the routed layout's own extraction, as an ECO in place
# The extraction is read as sign-off reads it, for each corner, which the
# flow's repairs before routing only estimate. Nets whose extracted slew or
# capacitance comes within the margin of a limit get their drivers resized or
# buffered here, and hold paths within the margin get delay, so only those
# cells move and only their nets are routed again. A second round, on the
# extraction of the first, mends what the first round's routes left.

source [file join [file dirname [info script]] corners.tcl]
set_thread_count 8

load_routed_stage detail_route
set out $flow_dir/route_eco
file mkdir $out
file delete -force $out/route_drc.rpt

# Scenes whose setup or hold still fails
proc timing_faults {} {
    set faults {}
    foreach scene [scene_names] {
        foreach side {max min} {
            lassign [scene_summary $scene $side] worst total failing
            if {$failing} {
                lappend faults "$scene $side $worst ns ($failing ends)"
            }
        }
    }
    return $faults
}

proc eco_round {round spef} {
    global out tree_slew_aim route_eco_margin route_eco_hold_margin signal_layers
    set masters {}
    foreach inst [[block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # Tree buffers sized for the slew aim on the extraction, which prices the
    # trunk's vias as sign-off does
    puts "route_eco: round $round, [size_tree_drivers $tree_slew_aim 0] tree buffers sized up for the slew aim of\
 $tree_slew_aim ns"

    # Limits, with the case analysis lifted as in the repairs before routing,
    # since the test enable's long constant nets are held to them too
    global_route -start_incremental
    remove_fillers
    lift_case_analysis
    read_corner_spefs $spef
    repair_design -slew_margin $route_eco_margin -cap_margin $route_eco_margin
    read_modes
    read_corner_spefs $spef

    # Setup that the first round's cells and routes took, then hold
    if {$round > 1} {
        repair_timing -setup -skip_buffer_removal
    }
    repair_timing -hold -hold_margin $route_eco_hold_margin

    # Cells that the repair added or resized, and the nets on their pins
    set touched 0
    set changed_nets {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
            continue
        }
        incr touched
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
    detailed_placement
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # Route again the nets of the touched cells
    foreach net [dict values $changed_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set_routing_layers -signal $signal_layers -clock Metal4-Metal5
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -verbose 1
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    return [list $touched [dict size $changed_nets] [report_entries $out/route_drc.rpt]]
}

# Rounds
set spef $out/routed.spef
extract_as_signoff $spef
set cells 0
set nets 0
for {set round 1} {$round <= $route_eco_rounds} {incr round} {
    lassign [eco_round $round $spef] touched changed markers
    incr cells $touched
    incr nets $changed
    set spef $out/round_$round.spef
    extract_as_signoff $spef
    set faults [timing_faults]
    puts "route_eco: round $round, $touched cells added or resized, $changed nets routed again, $markers router\
 violations, [llength $faults] scenes failing[expr {[llength $faults] ? ": [join $faults {, }]" : ""}]"
    if {![llength $faults]} break
}

# Checkpoint
save_stage route_eco
puts "route_eco: $cells cells added or resized, $nets nets routed again, $markers router violations"
write_figures route_eco [list eco_rounds [expr {min($round, $route_eco_rounds)}] eco_cells $cells eco_nets $nets \
    router_violations $markers] 0
