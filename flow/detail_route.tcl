# Fill and detailed route

source [file join [file dirname [info script]] corners.tcl]
set_thread_count 8

load_routed_stage global_route
set out $flow_dir/detail_route
file mkdir $out
file delete -force $out/route_drc.rpt

# Plain fill cells only, because the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement

# Route
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1

# Checkpoint
global_connect
save_stage detail_route
write_figures detail_route [list router_violations [report_entries $out/route_drc.rpt]] 0
