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

# The used tie cell is the one whose output has a net. From release 2.0 both
# tie cells drive the bit's logic, in which the bit is its first input and not
# its second, and the trial swaps the two nets between the cells.
set high_net [$high_pin getNet]
set low_net [$low_pin getNet]
if {$high_net ne "NULL" && $low_net ne "NULL"} {
    set swap 1
    set nets [list $high_net $low_net]
    set net_name "[$high_net getName] [$low_net getName]"
    set value_before [expr {[info exists ::env(TRIAL_VALUE)] ? $::env(TRIAL_VALUE) : "unknown"}]
} elseif {$high_net ne "NULL" && $low_net eq "NULL"} {
    set swap 0
    set from $high_pin
    set to $low_pin
    set value_before 1
} elseif {$low_net ne "NULL" && $high_net eq "NULL"} {
    set swap 0
    set from $low_pin
    set to $high_pin
    set value_before 0
} else {
    fail "revision bit $bit has no used tie cell"
}
if {!$swap} {
    set net [$from getNet]
    set net_name [$net getName]
    set nets [list $net]
}

set_routing_layers -signal $signal_layers -clock Metal4-Metal5
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $signal_layers -] bottom_layer top_layer

# Revision cells are dont_touch, which also bars their pins from a new net.
global_route -start_incremental
$high setDoNotTouch 0
$low setDoNotTouch 0
if {$swap} {
    $high_pin disconnect
    $low_pin disconnect
    $high_pin connect $low_net
    $low_pin connect $high_net
} else {
    $from disconnect
    $to connect $net
}
$high setDoNotTouch 1
$low setDoNotTouch 1
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
set antennas [check_antennas -report_file $out/antenna.rpt]
check_placement

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
set value_after [expr {$value_before eq "unknown" ? "unknown" : 1 - $value_before}]
write_json_lines $out/figures.txt [list bit $bit value_before $value_before value_after $value_after \
    net $net_name router_violations [report_entries $out/route_drc.rpt] antenna_nets $antennas \
    run_time_s [expr {[clock seconds] - $::stage_start}]]
puts "trial: revision bit $bit from $value_before to $value_after on $net_name,\
 [report_entries $out/route_drc.rpt] router violations, $antennas antenna nets"
