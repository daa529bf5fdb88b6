# Fill and detailed route

source [file join [file dirname [info script]] corners.tcl]
set_thread_count 8

load_routed_stage global_route
set out $flow_dir/detail_route
file mkdir $out
file delete -force $out/route_drc.rpt

# The blockages under a later release's port wires have kept other cells
# away. Fill must still close the gaps beside them, or the wells of the
# cells on either side leave notches under 0.62 um (NW.b), so they go
# before the fill. The halos of the macros stay.
if {[info exists frozen_port_file]} {
    set halos {}
    set halo [expr {round($macro_halo * [[block] getDbUnitsPerMicron])}]
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set removed 0
    foreach blockage [[block] getBlockages] {
        set box [$blockage getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $halos} continue
        odb::dbBlockage_destroy $blockage
        incr removed
    }
    puts "detail_route: $removed placement blockages under port wires removed before the fill"
}

# Plain fill cells only, because the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement

# A later release draws the port wires of the one it follows, held as
# special nets while the others are routed, so that the router keeps to them
# and leaves them alone.
if {[info exists frozen_port_file]} {
    source [file join [file dirname [info script]] interface.tcl]
    puts "detail_route: [hold_port_wires] port nets held with their released wires"
}

# Route
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1

if {[info exists frozen_port_file]} {
    puts "detail_route: [release_port_wires] port nets given back their released wires"
}

# Checkpoint
global_connect
save_stage detail_route
write_figures detail_route [list router_violations [report_entries $out/route_drc.rpt]] 0
