# Global route

source [file join [file dirname [info script]] corners.tcl]
set_thread_count 8

load_routed_stage clock_tree
set_dont_use $dont_use

set out $flow_dir/global_route
file mkdir $out
file delete -force $out/congestion.rpt $out/congestion_after_repair.rpt

# Layers and capacity
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion the router stops the stage on overflow.
global_route -congestion_report_file $out/congestion.rpt -verbose
set overflow [report_entries $out/congestion.rpt]

# Timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/setup_before_repair.rpt
write_figures global_route [list overflow_edges $overflow]
file rename -force $out/figures.txt $out/figures_before_repair.txt

# Repairs, with the hold margin of the tree stage
set hold_margin 0.1
repair_limits -global_routing
repair_timing -setup

# The SRAMs' inputs need 0.25 ns of hold at the fast corner, the most in the
# block, and the global-route estimate overstates their short nets against
# extraction. Their clock pins carry 0.1 ns more hold uncertainty while hold
# is repaired, which costs no setup: those inputs have nanoseconds to spare.
set sram_clock_pins [get_pins *u_macro/A_CLK]
if {[llength $sram_clock_pins] != [llength [macro_instances]]} {
    fail "[llength $sram_clock_pins] SRAM clock pins for [llength [macro_instances]] macros"
}
foreach {mode file} $modes {
    set_mode $mode
    set_clock_uncertainty -hold 0.15 $sram_clock_pins
}
repair_timing -hold -hold_margin $hold_margin
foreach {mode file} $modes {
    set_mode $mode
    unset_clock_uncertainty -hold $sram_clock_pins
}
set_mode [lindex $modes 0]
# Constant nets. The timer gives no slew to a net that holds a constant, so
# the repairs leave the buffers behind tie cells and behind scan_en and
# test_mode at any size, while sign-off measures a slew at every pin. Each
# such buffer or inverter is sized here for its net, so that drive d carries
# at most d x 0.1 pF, about 0.6 ns of slew at the slow corner. The load is
# the net's half-perimeter at the signal wire capacitance, plus 8 fF a pin.
set wire_cap_per_um 0.000173
set pin_cap 0.008
set cap_per_drive 0.1
proc net_load {net} {
    global wire_cap_per_um pin_cap
    set xs {}
    set ys {}
    set pins 0
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        incr pins [$iterm isInputSignal]
    }
    set dbu [[block] getDbUnitsPerMicron]
    set perimeter [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    return [expr {$perimeter * $wire_cap_per_um + $pins * $pin_cap}]
}
set frontier {}
foreach inst [[block] getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend frontier [$iterm getNet]
            }
        }
    }
}
foreach port $held_inputs {
    lappend frontier [[[block] findBTerm $port] getNet]
}
set resized 0
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$inst getMaster] getName] -> family drive]} continue
            set output [[$inst findITerm [expr {$family eq "sg13g2_buf" ? "X" : "Y"}]] getNet]
            if {$output eq "NULL"} continue
            lappend next $output
            # A cell that may not change keeps its size, and the cells behind it are sized.
            if {[$inst isDoNotTouch]} continue
            set load [net_load $output]
            foreach size {1 2 4 8 16} {
                if {$load <= $size * $cap_per_drive} break
            }
            if {$size > $drive} {
                $inst swapMaster [[ord::get_db] findMaster ${family}_$size]
                incr resized
            }
        }
    }
    set frontier $next
}
puts "global_route: $resized buffers on constant nets sized up"

# Legalisation and rerouting of what moved
global_route -start_incremental
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_after_repair.rpt
set overflow_after_repair [report_entries $out/congestion_after_repair.rpt]
check_placement

# Antenna repair
set diode_cell sg13g2_antennanp
repair_antennas $diode_cell -ratio_margin 10
check_placement
global_connect
set antennas [check_antennas -report_file $out/antenna.rpt]

# Checks
estimate_parasitics -global_routing
check_grid
check_routed_constrained

# Detailed routing starts only from a design near closure: setup within 5%
# of the clk period at the slow corner, and hold met everywhere.
set period [get_property [get_clocks clk] period]
lassign [scene_summary slow max] setup_worst
if {$setup_worst ne "none" && $setup_worst < -0.05 * $period} {
    fail "setup misses by $setup_worst ns at the slow corner, too far to route"
}
foreach scene [scene_names] {
    lassign [scene_summary $scene min] hold_worst
    if {$hold_worst ne "none" && $hold_worst < 0} {
        fail "hold misses by $hold_worst ns in $scene"
    }
}

# Checkpoint and reports
save_stage global_route
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -scenes {slow fast shift_slow shift_fast} -group_path_count 5 \
    -format full_clock_expanded -digits 3 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
write_figures global_route [list overflow_edges $overflow overflow_edges_after_repair $overflow_after_repair \
    antenna_nets $antennas]
