# Final checks, views and extracted timing

source [file join [file dirname [info script]] corners.tcl]
set_thread_count 8

# A release may repair its routed layout in a stage after the route.
if {![info exists final_from]} {
    set final_from detail_route
}
load_routed_stage $final_from
set out $flow_dir/final
file mkdir $out
file delete -force $out/route_drc.rpt

# Checks of the routed design
check_placement
global_connect
check_grid
check_routed_constrained
set antennas [check_antennas -report_file $out/antenna.rpt]
detailed_route -check_only -output_drc $out/route_drc.rpt
set violations [report_entries $out/route_drc.rpt]

# Views, written ahead of extraction, which drops the router's patches
save_stage final 1
write_verilog $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_power.v
foreach {mode file} $modes {
    write_sdc -mode $mode $out/${design}_$mode.sdc
}

# Extraction and timing
extract_as_signoff $out/$design.spef

report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay max -scenes shift_slow -group_path_count 3 -format full_clock_expanded \
    -digits 3 > $out/setup_shift.rpt
report_checks -path_delay min -scenes {slow fast shift_slow shift_fast} -group_path_count 10 \
    -format full_clock_expanded -digits 3 > $out/hold.rpt
report_clock_skew -digits 3 > $out/clock_skew.rpt

# Limits on every net, those behind the constant scan controls included
lift_case_analysis
read_corner_spefs $out/$design.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
set channel [open $out/limits.rpt]
set limit_faults [llength [lsort -unique [regexp -all -inline -line {^\S+(?=\s.*\(VIOLATED\)$)} [read $channel]]]]
close $channel
read_modes
read_corner_spefs $out/$design.spef

# Clock figures and figures file
lassign [clock_network] tree_insts trunk_nets leaf_nets
set clock_figures [concat [clock_figures clk $leaf_nets] [clock_figures pclk $leaf_nets]]
lassign [clock_slew $tree_insts $leaf_nets 0.5] worst_slew over pins worst_slew_pin
set slew_file [open $out/clock_slew.txt w]
puts $slew_file "worst [format %.3f $worst_slew] ns at $worst_slew_pin"
puts $slew_file [join $over \n]
close $slew_file

write_figures final [concat [list router_violations $violations antenna_nets $antennas limit_violations $limit_faults] \
    $clock_figures \
    [list clock_slew_max_ns [format %.3f $worst_slew] clock_pins $pins clock_pins_over_limit [llength $over]]]
