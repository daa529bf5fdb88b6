# Placed timing and congestion report

source [file join [file dirname [info script]] common.tcl]

load_stage detail_place
estimate_parasitics -placement

set out $flow_dir/report_place
file mkdir $out

proc group_slacks {group side} {
    tee -quiet -variable text [list report_checks -path_delay $side -path_group $group -format end \
        -group_path_count 1000000 -digits 3]
    set slacks {}
    foreach {line slack} [regexp -all -inline -line {^\S.*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        lappend slacks $slack
    }
    return $slacks
}

proc summary {slacks} {
    if {![llength $slacks]} {
        return [list none 0.0 0]
    }
    set worst [tcl::mathfunc::min {*}$slacks]
    set total 0.0
    set failing 0
    foreach slack $slacks {
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing]
}

report_checks -path_delay max -path_group clk -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/setup_clk.rpt
report_checks -path_delay max -path_group pclk -group_path_count 3 -format full_clock_expanded \
    -digits 3 > $out/setup_pclk.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt

# Transition at the macros' data and address pins, whose nets run along
# the band
set macro_slew 0.0
set macro_slew_pin none
foreach inst [macro_instances] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![regexp {/A_(DOUT|DIN|ADDR|BM)} [get_full_name $pin]]} continue
        set slew [get_property $pin slew_max]
        if {$slew > $macro_slew} {
            set macro_slew $slew
            set macro_slew_pin [get_full_name $pin]
        }
    }
}
set channel [open $out/limits.rpt]
set limit_nets [llength [lsort -unique [regexp -all -inline -line {^\S+(?=\s.*\(VIOLATED\)$)} [read $channel]]]]
close $channel

set cell_area 0.0
set cells 0
set scan_flops 0
set clock_gates 0
set dbu [[block] getDbUnitsPerMicron]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] in [dict values $scan_swap]} {
        incr scan_flops
    }
    if {[$master getName] eq "sg13g2_slgcp_1"} {
        incr clock_gates
    }
}
set macro_area 0.0
foreach inst [macro_instances] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [[block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Congestion probe: a global route that is not kept
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable text [list global_route -allow_congestion -congestion_report_file $out/congestion.rpt]
set overflow 0
regexp {(\d+) gcell edges exceed the adjusted capacity} $text -> overflow

set figures [open $out/figures.txt w]
foreach group {clk pclk} {
    lassign [summary [group_slacks $group max]] worst total failing
    puts $figures [format "%s_setup_wns_ns %s" $group $worst]
    puts $figures [format "%s_setup_tns_ns %.3f" $group $total]
    puts $figures [format "%s_setup_failing %d" $group $failing]
}
tee -quiet -variable text {report_worst_slack -min -digits 3}
regexp {(-?[0-9.]+)} $text -> hold
puts $figures "hold_wns_ideal_ns $hold"
puts $figures "groute_overflow_edges $overflow"
puts $figures [format "macro_pin_slew_max_ns %.3f %s" $macro_slew $macro_slew_pin]
puts $figures "limit_violations $limit_nets"
puts $figures "cells $cells"
puts $figures "scan_flops $scan_flops"
puts $figures "clock_gates $clock_gates"
puts $figures [format "cell_area_um2 %.0f" $cell_area]
puts $figures [format "macro_area_um2 %.0f" $macro_area]
puts $figures [format "core_um %.2f %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $figures [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $figures
puts [read [open $out/figures.txt]]
