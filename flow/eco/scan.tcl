# ECO scan: each added flop joins the nearest chain of its clock

source [file join [file dirname [info script]] common.tcl]

load_eco_stage eco_place
set out $flow_dir/eco_scan
file mkdir $out
set touched {}

# Chain order of the release
set chains {}
set chain_of {}
set channel [open $release_dir/scan_stitch/scan_chains.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain clock position name
    dict lappend chains $chain $name
    dict set chain_of $name [list $chain $clock]
}
close $channel

proc distance {first second} {
    lassign [inst_center $first] x0 y0
    lassign [inst_center $second] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Each added flop goes ahead of the nearest chain flop of its clock. The
# clock is that of the register it shares its clock net with.
source $::env(ECO_PATCH)
foreach inst [added_registers] {
    set name [plain_name $inst]
    set like [dict get $patch points $name like]
    if {![dict exists $chain_of $like]} {
        fail "$like is in no chain"
    }
    set clock [lindex [dict get $chain_of $like] 1]
    set best ""
    set best_distance 0
    dict for {member place} $chain_of {
        if {[lindex $place 1] ne $clock} continue
        set other [find_inst $member]
        set gap [distance $inst $other]
        if {$best eq "" || $gap < $best_distance} {
            set best $member
            set best_distance $gap
        }
    }
    set next [find_inst $best]
    set input [[$next findITerm SCD] getNet]
    [$inst findITerm SCD] connect $input
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
    dict set touched [$input getName] 1

    # The new flop takes the place in the order file, ahead of its successor
    lassign [dict get $chain_of $best] chain
    set members [dict get $chains $chain]
    set index [lsearch -exact $members $best]
    dict set chains $chain [linsert $members $index $name]
    dict set chain_of $name [list $chain $clock]
    puts "scan: $name joins chain $chain ahead of $best, [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# Order file of the ECO, and the chain lengths
set channel [open $out/scan_chains.tsv w]
puts $channel "chain\tclock\tposition\tinstance"
set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach name [dict get $chains $chain] {
        puts $channel "$chain\t[lindex [dict get $chain_of $name] 1]\t$position\t$name"
        incr position
    }
    lappend lengths chain_${chain}_flops $position
}
close $channel

set channel [open $out/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

save_stage eco_scan
write_json_lines $out/figures.txt [concat $lengths [list run_time_s [expr {[clock seconds] - $::stage_start}]]]
puts "scan: chain lengths $lengths"
