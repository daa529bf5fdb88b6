# ECO repair: limits, setup and hold of the new logic alone

source [file join [file dirname [info script]] common.tcl]

load_eco_stage [stage_before eco_repair]
set_dont_use $dont_use
set out $flow_dir/eco_repair
file mkdir $out
file delete -force $out/repair_cells.txt

# Every start cell, and every net that no new cell touches, is held, so
# that the repairs buffer and size only the new logic and its nets.
set new {}
foreach inst [new_cells] {
    dict set new $inst 1
}
set free {}
dict for {inst flag} $new {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set free $net 1
        }
    }
}
set before {}
foreach inst [[block] getInsts] {
    dict set before $inst 1
    if {![dict exists $new $inst]} {
        $inst setDoNotTouch 1
    }
}
set held_nets 0
foreach net [[block] getNets] {
    if {![dict exists $free $net]} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
set kept [hold_kept_cells]
puts "repair: [dict size $new] new cells and [dict size $free] nets free, $held_nets nets held, $kept kept cells"

# Timing on placement estimates, before and after
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -through [get_nets [lsort -unique [new_nets]]] \
    -group_path_count 5 -format full_clock_expanded -digits 3 > $out/setup_before.rpt
write_figures eco_repair
file rename -force $out/figures.txt $out/figures_before.txt

set locked [lock_start]
repair_limits -placement
repair_timing -setup -skip_gate_cloning
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin
unlock $locked

# The repairs' own buffers are new cells too
set made {}
foreach inst [[block] getInsts] {
    if {![dict exists $before $inst]} {
        lappend made [$inst getName]
    }
}
set channel [open $out/repair_cells.txt w]
puts $channel [join $made \n]
close $channel

foreach inst [[block] getInsts] {
    $inst setDoNotTouch 0
}
hold_kept_cells
foreach net [[block] getNets] {
    $net setDoNotTouch 0
}
legalise_new

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -through [get_nets [lsort -unique [new_nets]]] \
    -group_path_count 5 -format full_clock_expanded -digits 3 > $out/setup_after.rpt
save_stage eco_repair
write_figures eco_repair [list repair_cells [llength $made]]
puts "repair: [llength $made] cells made by the repairs"
