# Repair on the routed layout's own extraction, as an ECO in place
# The extraction is read as sign-off reads it, for each corner, which the
# flow's repairs before routing only estimate. Nets whose extracted slew or
# capacitance comes within the margin of a limit get their drivers resized or
# buffered here, and hold paths within the margin get delay, so only those
# cells move and only their nets are routed again.

source [file join [file dirname [info script]] corners.tcl]
set_thread_count 8

load_routed_stage detail_route
set out $flow_dir/route_eco
file mkdir $out
file delete -force $out/route_drc.rpt

extract_as_signoff $out/routed.spef

set masters {}
foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Tree buffers sized for the slew aim on the extraction, which prices the
# trunk's vias as sign-off does
puts "route_eco: [size_tree_drivers $tree_slew_aim 0] tree buffers sized up for the slew aim of $tree_slew_aim ns"

# Repair, with the case analysis lifted as in the repairs before routing,
# since the test enable's long constant nets are held to the limits too
global_route -start_incremental
remove_fillers
lift_case_analysis
read_corner_spefs $out/routed.spef
repair_design -slew_margin $route_eco_margin -cap_margin $route_eco_margin
read_modes
read_corner_spefs $out/routed.spef

# Hold
repair_timing -hold -hold_margin $route_eco_hold_margin

# Cells that the repair added or resized, and the nets on their pins
set touched {}
set changed_nets {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
        continue
    }
    lappend touched $inst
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

# Fill and checkpoint
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
save_stage route_eco
puts "route_eco: [llength $touched] cells added or resized, [dict size $changed_nets] nets routed again,\
 [report_entries $out/route_drc.rpt] router violations"
write_figures route_eco [list eco_cells [llength $touched] eco_nets [dict size $changed_nets] \
    router_violations [report_entries $out/route_drc.rpt]] 0
