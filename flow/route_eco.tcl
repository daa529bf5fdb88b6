# Repair on the routed layout's own extraction, as an ECO in place
# Sign-off takes max RC as 1.12 times the nominal extraction, which the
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

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

set masters {}
foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
global_route -start_incremental
remove_fillers
repair_design -slew_margin $route_eco_margin -cap_margin $route_eco_margin

# Hold. The port cells of a later release sit among their frozen wires,
# where the first ECO's hold buffers left 17 router markers, so the nets on
# the core side of those cells are not touched.
set port_side_nets {}
if {[info exists frozen_port_file]} {
    source [file join [file dirname [info script]] interface.tcl]
    dict for {port data} $frozen_ports {
        set net [port_net $port]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            foreach pin [[$iterm getInst] getITerms] {
                set side [$pin getNet]
                if {$side ne "NULL" && [$side getSigType] ni {POWER GROUND CLOCK} && ![$side isDoNotTouch]} {
                    dict set port_side_nets [$side getName] $side
                }
            }
        }
    }
}
foreach net [dict values $port_side_nets] {
    $net setDoNotTouch 1
}
repair_timing -hold -hold_margin $route_eco_hold_margin
foreach net [dict values $port_side_nets] {
    $net setDoNotTouch 0
}
puts "route_eco: [dict size $port_side_nets] nets beside the port cells left out of the hold repair"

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

# New cells stay clear of a later release's port wires, as in detailed
# placement. Those blockages go again before the fill.
if {[info exists frozen_port_file]} {
    set kept_blockages [[block] getBlockages]
    puts "route_eco: [block_port_wires] placement blockages under port wires"
}
detailed_placement
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
if {[info exists frozen_port_file]} {
    foreach blockage [[block] getBlockages] {
        if {$blockage ni $kept_blockages} {
            odb::dbBlockage_destroy $blockage
        }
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
if {[info exists frozen_port_file]} {
    puts "route_eco: [hold_port_wires] port nets held with their released wires"
}
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
if {[info exists frozen_port_file]} {
    puts "route_eco: [release_port_wires] port nets given back their released wires"
}

# Fill and checkpoint
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
save_stage route_eco
puts "route_eco: [llength $touched] cells added or resized, [dict size $changed_nets] nets routed again,\
 [report_entries $out/route_drc.rpt] router violations"
write_figures route_eco [list eco_cells [llength $touched] eco_nets [dict size $changed_nets] \
    router_violations [report_entries $out/route_drc.rpt]] 0
