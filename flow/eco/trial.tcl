# Metal-only trial on a scratch copy of the ECO's final database
# One revision bit moves from its used tie cell to the other one. Cells and
# fill stay where they are, and only the bit's net is routed again.

source [file join [file dirname [info script]] common.tcl]
set_thread_count 8

set ::clock_tree_built 1
read_corner_libraries
read_db $flow_dir/final/$design.odb
read_modes
set out $::env(TRIAL_OUT)
file mkdir $out
file delete -force $out/route_drc.rpt

set bit $::env(TRIAL_BIT)
set prefix "u_apb.g_revision\\\[$bit\\\].u_revision"
set high [find_inst $prefix.u_high]
set low [find_inst $prefix.u_low]
set high_pin [$high findITerm L_HI]
set low_pin [$low findITerm L_LO]

# The used tie cell is the one whose output has a net.
if {[$high_pin getNet] ne "NULL" && [$low_pin getNet] eq "NULL"} {
    set from $high_pin
    set to $low_pin
    set value_before 1
} elseif {[$low_pin getNet] ne "NULL" && [$high_pin getNet] eq "NULL"} {
    set from $low_pin
    set to $high_pin
    set value_before 0
} else {
    fail "revision bit $bit has no single used tie cell"
}
set net [$from getNet]
set net_name [$net getName]

set_routing_layers -signal $signal_layers -clock Metal4-Metal5
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $signal_layers -] bottom_layer top_layer

# Revision cells are dont_touch, which also bars their pins from a new net.
global_route -start_incremental
$high setDoNotTouch 0
$low setDoNotTouch 0
$from disconnect
$to connect $net
$high setDoNotTouch 1
$low setDoNotTouch 1
set wire [$net getWire]
if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
set antennas [check_antennas -report_file $out/antenna.rpt]
check_placement

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
write_json_lines $out/figures.txt [list bit $bit value_before $value_before value_after [expr {1 - $value_before}] \
    net $net_name router_violations [report_entries $out/route_drc.rpt] antenna_nets $antennas \
    run_time_s [expr {[clock seconds] - $::stage_start}]]
puts "trial: revision bit $bit from $value_before to [expr {1 - $value_before}] on $net_name,\
 [report_entries $out/route_drc.rpt] router violations, $antennas antenna nets"
