# ECO clock: each added flop hangs on a nearby leaf of its own clock

source [file join [file dirname [info script]] common.tcl]

load_eco_stage eco_scan
set out $flow_dir/eco_clock
file mkdir $out
set touched {}

# The clock source of a net: the port or the clock gate at the top of its
# buffers
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set source [driver $net]
        if {$source eq "NULL"} {
            return ""
        }
        set inst [$source getInst]
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        incr count [$iterm isInputSignal]
    }
    return $count
}

# Leaves of the tree by source, with room for one more sink under the
# tree's cluster size
set max_sinks 8
lassign [clock_network] tree_cells trunk_nets leaf_nets
set leaves {}
foreach net $leaf_nets {
    if {[sinks $net] >= $max_sinks} continue
    set source [driver $net]
    if {$source eq "NULL"} continue
    dict lappend leaves [clock_source $net] [list $net [$source getInst]]
}

source $::env(ECO_PATCH)
set dbu [[block] getDbUnitsPerMicron]
foreach inst [added_registers] {
    set name [string map {\\ {}} [$inst getName]]
    set like [find_inst [dict get $patch points $name like]]
    set source [clock_source [[$like findITerm CLK] getNet]]
    if {$source eq "" || ![dict exists $leaves $source]} {
        fail "no leaf of $name's clock source '$source' has room"
    }
    lassign [inst_center $inst] x0 y0
    set best ""
    foreach leaf [dict get $leaves $source] {
        lassign $leaf net buffer
        if {[sinks $net] >= $max_sinks} continue
        lassign [inst_center $buffer] x1 y1
        set gap [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
            set best_buffer $buffer
        }
    }
    if {$best eq ""} {
        fail "no leaf of $source has room for $name"
    }
    [$inst findITerm CLK] connect $best
    dict set touched [$best getName] 1
    puts "clock: $name on [$best getName] from $source, [sinks $best] sinks, [format %.1f [expr {double($best_gap) / $dbu}]] um from [$best_buffer getName]"
}

set channel [open $out/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

save_stage eco_clock
write_json_lines $out/figures.txt [list leaves_used [dict size $touched] run_time_s [expr {[clock seconds] - $::stage_start}]]
