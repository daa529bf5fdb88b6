# ECO route: the touched nets rerouted, antennas repaired, fill put back

source [file join [file dirname [info script]] common.tcl]
set_thread_count 8

load_eco_stage eco_repair
set_dont_use $dont_use
set out $flow_dir/eco_route
file mkdir $out
file delete -force $out/route_drc.rpt $out/congestion.rpt

set_routing_layers -signal $signal_layers -clock Metal4-Metal5
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $signal_layers -] bottom_layer top_layer

# Nets whose pins changed: those the stages listed and every net of a new
# cell. Only their wires are destroyed.
set names {}
foreach stage {eco_cones eco_scan eco_clock eco_spares} {
    if {![in_chain $stage]} continue
    set channel [open $flow_dir/$stage/touched_nets.txt]
    foreach name [split [string trim [read $channel]] \n] {
        dict set names $name 1
    }
    close $channel
}
foreach name [new_nets] {
    dict set names $name 1
}

global_route -start_incremental
set rerouted 0
set unwired 0
dict for {name flag} $names {
    set net [[block] findNet $name]
    if {$net eq "NULL"} continue
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
set overflow [report_entries $out/congestion.rpt]
puts "route: $rerouted nets to route, $unwired of them had wires, $overflow overflow edges"

detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1

# Antennas: each round places diodes and routes their nets again
set diode_cell sg13g2_antennanp
set antenna_rounds 0
set antennas [check_antennas -report_file $out/antenna.rpt]
while {$antennas && $antenna_rounds < 3} {
    incr antenna_rounds
    repair_antennas $diode_cell -ratio_margin 10
    legalise_new
    detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    set antennas [check_antennas -report_file $out/antenna.rpt]
}

# Fill and supplies
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement

# The release's final stage reads this checkpoint under its own name
save_stage detail_route
file copy -force $flow_dir/detail_route/$design.odb $out/$design.odb
write_json_lines $out/figures.txt [list nets_rerouted $rerouted nets_unwired $unwired overflow_edges $overflow \
    router_violations [report_entries $out/route_drc.rpt] antenna_nets $antennas antenna_rounds $antenna_rounds \
    run_time_s [expr {[clock seconds] - $::stage_start}]]
puts "route: [report_entries $out/route_drc.rpt] router violations, $antennas antenna nets after $antenna_rounds rounds"
