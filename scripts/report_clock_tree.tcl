# Clock network of a routed layout: its cells, its wire and its power
# Power is the timer's estimate at the typical corner with every clock gate
# open, so it bounds the tree's power from above and shows no saving from
# gating, which only the workload's activity can show.

source [file join [file dirname [info script]] .. flow corners.tcl]

set database $::env(CLOCK_DB)
set report $::env(CLOCK_REPORT)

set lib_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $lib_root/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [lsort [glob $kit_dir/RM_*_slow_*.lib]] {
    regexp {^(RM_.*)_slow_} [file tail $lib] -> macro
    read_liberty $lib_root/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $database
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# Cells and wire by kind, from the clock ports down
lassign [clock_network] tree_insts trunk_nets leaf_nets
set counts {}
set gates 0
foreach inst $tree_insts {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
        incr gates
    } else {
        dict incr counts $master
    }
}
set dbu [[block] getDbUnitsPerMicron]
proc wire_um {nets} {
    set total 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            incr total [[$net getWire] getLength]
        }
    }
    return [expr {double($total) / $::dbu}]
}
set trunk_um [wire_um $trunk_nets]
set leaf_um [wire_um $leaf_nets]
set buffers [tcl::mathop::+ 0 {*}[dict values $counts]]

# Power of the clock network, from the timer's clock group
tee -quiet -variable text {report_power -digits 6}
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    error "report_clock_tree: no clock group in the power report"
}
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> design_total

set out [open $report w]
puts $out "Clock network of $database"
puts $out [format "clock_buffers %d" $buffers]
puts $out [format "clock_gates %d" $gates]
dict for {master count} [lsort -stride 2 $counts] {
    puts $out [format "buffers_%s %d" [string map {sg13g2_ {}} $master] $count]
}
puts $out [format "trunk_nets %d" [llength $trunk_nets]]
puts $out [format "leaf_nets %d" [llength $leaf_nets]]
puts $out [format "trunk_wire_um %.0f" $trunk_um]
puts $out [format "leaf_wire_um %.0f" $leaf_um]
puts $out [format "clock_wire_um %.0f" [expr {$trunk_um + $leaf_um}]]
puts $out [format "clock_power_mw %.3f" [expr {1000.0 * $total}]]
puts $out [format "design_power_mw %.3f" [expr {1000.0 * $design_total}]]
close $out
puts "report_clock_tree: [read [open $report]]"
