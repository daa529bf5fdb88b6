# Clock tree and the repairs behind it

source [file join [file dirname [info script]] corners.tcl]
set_thread_count 8

# The stage before the tree, and the spine level whose nets feed the clock
# gates, unless a later release's settings give others
if {![info exists clock_tree_from]} {
    set clock_tree_from detail_place
}
if {![info exists gate_feed_level]} {
    set gate_feed_level 0
}

set ::clock_tree_built 0
read_corner_libraries
read_db $flow_dir/$clock_tree_from/$design.odb
read_modes
set_dont_use $dont_use

# Units and procedures
set dbu [[block] getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

set trunk_cell sg13g2_buf_16

proc master {name} {
    return [[ord::get_db] findMaster $name]
}

proc new_net {name} {
    set net [odb::dbNet_create [block] $name]
    $net setSigType CLOCK
    return $net
}

# A buffer at x, y in um, from the net in to the net out
proc trunk_buffer {name x y in out} {
    global trunk_cell
    set inst [odb::dbInst_create [block] [master $trunk_cell] $name]
    set box [[master $trunk_cell] getWidth]
    $inst setLocation [expr {[dbu $x] - $box / 2}] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $in
    [$inst findITerm X] connect $out
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Logic band between the macro rows, with their halos
set core [[block] getCoreArea]
set west [um [$core xMin]]
set east [um [$core xMax]]
set core_middle [um [expr {([$core yMin] + [$core yMax]) / 2}]]
set band_low [um [$core yMin]]
set band_high [um [$core yMax]]
foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {[um [$box yMax]] < $core_middle} {
        set band_low [expr {max($band_low, [um [$box yMax]] + $macro_halo)}]
    } else {
        set band_high [expr {min($band_high, [um [$box yMin]] - $macro_halo)}]
    }
}
set row_height [um [[[lindex [[block] getRows] 0] getSite] getHeight]]
set band_middle [expr {$row_height * round(($band_low + $band_high) / 2 / $row_height)}]
puts [format "clock_tree: band %.2f to %.2f um, spine at %.2f um" $band_low $band_high $band_middle]

# Sinks and gates of clk
set clock_port [[block] findBTerm clk]
set clock_net [$clock_port getNet]
set sinks {}
set gates {}
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getMaster] eq [master sg13g2_slgcp_1]} {
        lappend gates [$iterm getInst]
    } else {
        lappend sinks $iterm
    }
}
# Trunk. The pin buffer drives one run to the middle of the band, and the
# spine splits in two at each of three levels, so that every tap is six
# buffers from the pin.
set pin_box [lindex [$clock_port getBPins] 0]
set pin_y [um [expr {([[$pin_box getBBox] yMin] + [[$pin_box getBBox] yMax]) / 2}]]
set width [expr {$east - $west}]
set middle_x [expr {$west + $width / 2}]

set run [new_net clk_trunk_run]
set spine [new_net clk_spine]
set trunk [list [trunk_buffer clk_pin_buffer [expr {$west + 4.0}] $pin_y $clock_net $run]]
lappend trunk [trunk_buffer clk_middle_buffer $middle_x $band_middle $run $spine]

set parents [list $spine]
set level_nets [dict create 0 $parents]
set spine_levels 3
for {set level 1} {$level <= $spine_levels} {incr level} {
    set count [expr {1 << $level}]
    set outputs {}
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {$west + $width * (2 * $index + 1) / (2 * $count)}]
        set name [expr {$level == $spine_levels ? "clk_rib_$index" : "clk_spine_${level}_$index"}]
        set out [new_net $name]
        lappend trunk [trunk_buffer ${name}_buffer $x $band_middle [lindex $parents [expr {$index / 2}]] $out]
        lappend outputs $out
    }
    set parents $outputs
    dict set level_nets $level $outputs
}
set ribs $parents

# Taps, one above and one below the spine on each rib
set tap_offset [expr {$row_height * round(($band_high - $band_low) / 4 / $row_height)}]
set taps {}
set columns [llength $ribs]
for {set index 0} {$index < $columns} {incr index} {
    set x [expr {$west + $width * (2 * $index + 1) / (2 * $columns)}]
    foreach side {0 1} y [list [expr {$band_middle - $tap_offset}] [expr {$band_middle + $tap_offset}]] {
        set out [new_net clk_tap_${index}_$side]
        lappend trunk [trunk_buffer clk_tap_${index}_${side}_buffer $x $y [lindex $ribs $index] $out]
        lappend taps $out
    }
}
puts "clock_tree: [llength $trunk] trunk buffers, [llength $taps] taps"

# Sinks to the tap of their sixteenth of the band
foreach iterm $sinks {
    lassign [iterm_centre $iterm] x y
    set column [expr {min($columns - 1, max(0, int(($x - $west) / $width * $columns)))}]
    set side [expr {$y >= $band_middle}]
    $iterm disconnect
    $iterm connect [lindex $taps [expr {2 * $column + $side}]]
}
puts "clock_tree: [llength $sinks] clock pins moved to the taps"

# Where clock gates take most registers, a tap can be left with none, and
# its buffer goes.
foreach net $taps {
    if {[llength [$net getITerms]] > 1} continue
    set buffer [[driver_of $net] getInst]
    set trunk [lsearch -all -inline -not -exact $trunk $buffer]
    set taps [lsearch -all -inline -not -exact $taps $net]
    set name [$net getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    puts "clock_tree: $name has no clock pins, and its buffer is removed"
}

# Clock gates. Each moves to the middle of its registers and hangs on the
# spine, since the gate, its buffer and its own tree take about as long as
# the rest of the trunk and a tap's tree. The gate cell has drive 1 only, so
# it drives one buffer and nothing else.
# Gates hang on the nets of spine level gate_feed_level, each on the net of
# its part of the band. Where a net would pass the library's fanout limit,
# its gates are taken in groups of that size, west to east, each behind a
# feed buffer of its own at the group's middle.
set tree_fanout 8
proc gate_middle {gate} {
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $gate} continue
        lassign [iterm_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set x [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
    return [list $x $y]
}

# The spine net above a net of the trunk, NULL above the spine
proc net_above {net} {
    global level_nets
    if {[regexp {^clk_feed_(\d+)_(\d+)_\d+_\d+$} [$net getName] -> level index]} {
        return [lindex [dict get $level_nets $level] $index]
    }
    dict for {level nets} $level_nets {
        set index [lsearch -exact $nets $net]
        if {$index >= 0 && $level > 0} {
            return [lindex [dict get $level_nets [expr {$level - 1}]] [expr {$index / 2}]]
        }
    }
    return NULL
}

proc spine_position {net} {
    global level_nets
    dict for {level nets} $level_nets {
        set index [lsearch -exact $nets $net]
        if {$index >= 0} {
            return [list $level $index]
        }
    }
    fail "[$net getName] is no spine net"
}

set feed_nets [dict get $level_nets $gate_feed_level]
set by_feed {}
foreach gate $gates {
    lassign [gate_middle $gate] x y
    set count [llength $feed_nets]
    set index [expr {min($count - 1, max(0, int(($x - $west) / $width * $count)))}]
    dict lappend by_feed $index [list $x $y $gate]
}
set gate_feed {}
set feed_buffers 0
dict for {index members} $by_feed {
    set net [lindex $feed_nets $index]
    set loads [llength [$net getITerms]]
    if {$loads - 1 + [llength $members] <= $tree_fanout} {
        foreach member $members {
            dict set gate_feed [lindex $member 2] $net
        }
        continue
    }
    # Feed buffers that the net has no room for hang on the spine nets above
    # it, one stage earlier, which the feed moves and the balance allow for.
    set groups [expr {([llength $members] + $tree_fanout - 1) / $tree_fanout}]
    set members [lsort -real -index 0 $members]
    set parent $net
    for {set group 0} {$group < $groups} {incr group} {
        while {$parent ne "NULL" && [llength [$parent getITerms]] - 1 >= $tree_fanout} {
            set parent [net_above $parent]
        }
        if {$parent eq "NULL"} {
            fail "[llength $members] clock gates need $groups feed buffers below [$net getName], and the spine has\
                room for $group"
        }
        set part [lrange $members [expr {$group * [llength $members] / $groups}] \
            [expr {($group + 1) * [llength $members] / $groups - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap member $part { lindex $member 0 }]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $part { lindex $member 1 }]] / [llength $part]}]
        set name clk_feed_[join [spine_position $parent] _]_${index}_$group
        set out [new_net $name]
        lappend trunk [trunk_buffer ${name}_buffer $x $y $parent $out]
        incr feed_buffers
        foreach member $part {
            dict set gate_feed [lindex $member 2] $out
        }
    }
}

# A later release may leave the gate's one buffer to the tree builder, whose
# root buffer each tree has anyway, and buffer only a gate whose registers
# got no tree.
set gate_buffer_cell sg13g2_buf_8
if {![info exists gate_buffer_by_tree]} {
    set gate_buffer_by_tree 0
}
proc buffer_gate {gate x y} {
    global gate_buffer_cell gate_buffer_by_tree
    set output [[$gate findITerm GCLK] getNet]
    if {$gate_buffer_by_tree} {
        return $output
    }
    regsub {\.u_cell$} [$gate getName] {} name
    set buffer [insert_buffer -buffer_cell $gate_buffer_cell -net [get_nets [$output getName]] \
        -location [list [expr {$x + 10.0}] $y] -buffer_name ${name}_buffer -net_name ${name}_root]
    set buffer [[block] findInst [get_full_name $buffer]]
    return [[$buffer findITerm X] getNet]
}
set gate_roots {}
set gate_of {}
foreach gate $gates {
    lassign [gate_middle $gate] x y
    $gate setLocation [dbu $x] [dbu $y]
    set input [$gate findITerm CLK]
    $input disconnect
    $input connect [dict get $gate_feed $gate]
    lappend gate_roots [buffer_gate $gate $x $y]
    dict set gate_of [[lindex $gate_roots end] getName] $gate
}
puts "clock_tree: [llength $gates] clock gates on spine level $gate_feed_level, each with one buffer,\
    $feed_buffers feed buffers"

# Gates of pclk, whose tree is the tree builder's alone, hang on the net
# behind its root buffer once the tree is built.
set pclk_net [[[block] findBTerm pclk] getNet]
set pclk_gates {}
foreach iterm [$pclk_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] eq [master sg13g2_slgcp_1]} {
        lappend pclk_gates $inst
    }
}
set pclk_gate_roots {}
foreach gate $pclk_gates {
    lassign [gate_middle $gate] x y
    $gate setLocation [dbu $x] [dbu $y]
    [$gate findITerm CLK] disconnect
    lappend pclk_gate_roots [buffer_gate $gate $x $y]
}

# A gate behind another gate would need a trunk of its own.
foreach inst [[block] getInsts] {
    if {[$inst getMaster] ne [master sg13g2_slgcp_1] || $inst in $pclk_gates} continue
    set source [[$inst findITerm CLK] getNet]
    if {$source eq "NULL" || [lsearch -exact [dict values $gate_feed] $source] < 0} {
        fail "clock gate [$inst getName] is clocked from neither clk nor pclk"
    }
}

# Leaf trees below each tap, each gate buffer and pclk. The tree builder
# holds the fanout limit only below a root buffer of its own, so every tree
# gets one.
set tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
if {![info exists tree_root_cell]} {
    set tree_root_cell $trunk_cell
}
set leaf_cell sg13g2_buf_4
set cluster_size 8
# Release 4.0's first trees gave 2,079 leaf buffers of drive 4 for 8,078
# sinks, none with more than six, since clusters of 60 um held no more. A
# leaf buffer runs every cycle its tree does, so clusters may span 100 um.
set cluster_diameter 100
set tree_skew 0.15
set roots [lmap net [concat $taps $gate_roots $pclk_gate_roots [list $pclk_net]] { $net getName }]
clock_tree_synthesis -clk_nets $roots -buf_list $tree_cells -root_buf $tree_root_cell \
    -sink_clustering_buffer $leaf_cell -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter -apply_ndr none -max_skew $tree_skew

# Gates whose registers the tree builder left without a tree
if {$gate_buffer_by_tree} {
    set buffered 0
    foreach gate [concat $gates $pclk_gates] {
        set output [[$gate findITerm GCLK] getNet]
        set loads [lsearch -all -inline -not -exact [$output getITerms] [$gate findITerm GCLK]]
        if {[llength $loads] == 1 && [is_tree_cell [[lindex $loads 0] getInst]]} continue
        lassign [centre $gate] x y
        regsub {\.u_cell$} [$gate getName] {} name
        insert_buffer -buffer_cell $gate_buffer_cell -net [get_nets [$output getName]] \
            -location [list [expr {$x + 10.0}] $y] -buffer_name ${name}_buffer -net_name ${name}_root
        incr buffered
    }
    puts "clock_tree: $buffered clock gates got a buffer of their own, the tree builder's root buffer serving the others"
}

# Each gate beside its root buffer. The tree builder puts the root at its
# tree's centre, and a gate of drive 1 at its registers' median drove it over
# up to 225 um of trunk wire (0.256 ns of slew, R39). The gate's clock input
# comes from a feed buffer of drive 16, which takes the distance instead.
set moved_gates 0
foreach gate [concat $gates $pclk_gates] {
    set output [[$gate findITerm GCLK] getNet]
    set loads [lsearch -all -inline -not -exact [$output getITerms] [$gate findITerm GCLK]]
    if {[llength $loads] != 1 || ![is_tree_cell [[lindex $loads 0] getInst]]} continue
    set box [[[lindex $loads 0] getInst] getBBox]
    $gate setLocation [expr {[$box xMin] - [[$gate getMaster] getWidth]}] [$box yMin]
    incr moved_gates
}
puts "clock_tree: $moved_gates clock gates moved beside their root buffers"

# Gates of pclk on the net behind its root buffer. That net's other loads
# go behind a buffer of their own, so that their tree can be balanced
# against the gates' trees.
set pclk_balanced {}
if {[llength $pclk_gates]} {
    set pclk_root [[lindex [$pclk_net getITerms] 0] getInst]
    set pclk_trunk [[$pclk_root findITerm X] getNet]
    set free_pins {}
    foreach iterm [$pclk_trunk getITerms] {
        if {[$iterm isInputSignal]} {
            lappend free_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    lassign [centre $pclk_root] x y
    set buffer [insert_buffer -buffer_cell $pclk_free_cell -load_pins [get_pins $free_pins] \
        -location [list [expr {$x + 6.0}] $y] -buffer_name pclk_free_buffer -net_name pclk_free]
    set buffer [[block] findInst [get_full_name $buffer]]
    lappend pclk_balanced [[[$buffer findITerm X] getNet] getName]
    foreach gate $pclk_gates {
        [$gate findITerm CLK] connect $pclk_trunk
    }
    if {[llength [$pclk_trunk getITerms]] - 1 > $tree_fanout} {
        fail "[$pclk_trunk getName] drives [expr {[llength [$pclk_trunk getITerms]] - 1}] cells"
    }
    set pclk_balanced [concat $pclk_balanced [lmap net $pclk_gate_roots { $net getName }]]
    puts "clock_tree: [llength $pclk_gates] clock gates of pclk on [$pclk_trunk getName]"
}

# Legalisation, trunk held in place
set joined [join_fences]
puts "clock_tree: $joined tree cells joined the fences they stand in"
detailed_placement
foreach inst $trunk {
    $inst setPlacementStatus FIRM
}

# From here the port budgets count from the tree's mean arrival, and the
# constraints are read again after every change to the tree.
set ::clock_tree_built 1
read_modes

# Trunk rule. Every net that drives another cell of the tree gets the
# double-width rule and the Metal4 to Metal5 range. The estimates price them
# so, which is why the balance is measured with the rule in place.
set trunk_rule clock_trunk
set trunk_layers Metal4-Metal5
proc apply_trunk_rule {} {
    global trunk_rule signal_layers trunk_layers
    lassign [clock_network] tree_insts trunk_nets leaf_nets
    set rule [[[ord::get_db] getTech] findNonDefaultRule $trunk_rule]
    if {$rule eq "NULL"} {
        fail "the technology has no rule $trunk_rule"
    }
    foreach net $trunk_nets {
        $net setNonDefaultRule $rule
    }
    foreach net [concat $trunk_nets $leaf_nets] {
        $net setSigType CLOCK
    }
    set_routing_layers -signal $signal_layers -clock $trunk_layers
    return [list $tree_insts $trunk_nets $leaf_nets]
}
apply_trunk_rule

# Drivers sized for the slew aim (size_tree_drivers), once the trunk rule
# is in place
puts "clock_tree: [size_tree_drivers $tree_slew_aim 1] tree buffers sized up for the slew aim of $tree_slew_aim ns"
join_fences
detailed_placement

# Mean arrival below a tree net
proc sinks_below {net} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_tree_cell $inst]} {
                    lappend next [[$inst findITerm X] getNet]
                } else {
                    lappend found $iterm
                }
            }
        }
        set frontier $next
    }
    return $found
}

proc mean_arrival {net {clock clk}} {
    set total 0.0
    set count 0
    foreach iterm [sinks_below $net] {
        set time [arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" slow $clock]
        if {$time ne ""} {
            set total [expr {$total + $time}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : 0.0}]
}

set balance_cell sg13g2_buf_4
set balance_step 0.13

# Gate feeds. A gate whose tree ends well after the middle of the others
# moves up the trunk by one buffer, from its feed buffer to the spine net
# above it or from a spine net to its parent, where the net has room. Its
# registers then get their clock about one stage earlier, and fewer trees
# need balance buffers. A later release's settings give the rounds.
if {![info exists gate_refeed_rounds]} {
    set gate_refeed_rounds 0
}
set refed 0
for {set round 0} {$round < $gate_refeed_rounds} {incr round} {
    estimate_parasitics -placement
    set means {}
    dict for {name gate} $gate_of {
        dict set means $name [mean_arrival [[block] findNet $name]]
    }
    set ordered [lsort -real -decreasing -stride 2 -index 1 $means]
    set middle [lindex [lsort -real [dict values $means]] [expr {[dict size $means] / 2}]]
    set moved 0
    foreach {name mean} $ordered {
        if {$mean <= $middle + $balance_step} break
        set gate [dict get $gate_of $name]
        set input [$gate findITerm CLK]
        set above [net_above [$input getNet]]
        if {$above eq "NULL" || [llength [$above getITerms]] - 1 >= $tree_fanout} continue
        $input disconnect
        $input connect $above
        incr moved
        puts [format "clock_tree: feed round %d, %s ends at %.3f ns, %.3f past the middle, moves up to %s" \
            $round [$gate getName] $mean [expr {$mean - $middle}] [$above getName]]
    }
    incr refed $moved
    if {!$moved} break
}

# Balance. Each leaf tree that ends early gets buffers at its root. A second
# round corrects the first and rounds down, so that no tree overtakes the
# latest one and starts a race.
set balanced [lrange $roots 0 [expr {[llength $taps] + [llength $gate_roots] - 1}]]
set balance_groups [list clk $balanced]
if {[llength $pclk_balanced]} {
    lappend balance_groups pclk $pclk_balanced
}
set balance_buffers 0
foreach round {0 1} rounding {0.5 0.3} {
    estimate_parasitics -placement
    set added 0
    foreach {clock group} $balance_groups {
        set means {}
        foreach name $group {
            dict set means $name [mean_arrival [[block] findNet $name] $clock]
        }
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        dict for {name mean} $means {
            set count [expr {int(($latest - $mean) / $balance_step + $rounding)}]
            set net [[block] findNet $name]
            lassign [centre [[driver_of $net] getInst]] x y
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $balance_cell -net [get_nets $name] -location [list [expr {$x + 6.0}] $y] \
                    -buffer_name ${name}_balance -net_name ${name}_balanced
                incr added
            }
            puts [format "clock_tree: round %d, %s ends at %.3f ns, %d buffers added" $round $name $mean $count]
        }
    }
    incr balance_buffers $added
    if {!$added} break
    join_fences
    detailed_placement
}
estimate_parasitics -placement
foreach {clock group} $balance_groups {
    foreach name $group {
        puts [format "clock_tree: %s ends at %.3f ns after balancing" $name [mean_arrival [[block] findNet $name] $clock]]
    }
}
puts "clock_tree: $balance_buffers balance buffers"

# Tree held as built
lassign [apply_trunk_rule] tree_insts trunk_nets leaf_nets
foreach inst $tree_insts {
    $inst setDoNotTouch 1
}
puts "clock_tree: [llength $tree_insts] tree cells, [llength $trunk_nets] trunk nets, [llength $leaf_nets] leaf nets"

# Timing with the tree
read_modes
estimate_parasitics -placement
set tree_figures [concat [clock_figures clk $leaf_nets] [clock_figures pclk $leaf_nets]]
puts "clock_tree: $tree_figures"

set out $flow_dir/clock_tree
file mkdir $out
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/setup_before_repair.rpt
report_checks -path_delay min -scenes {slow fast shift_slow shift_fast} -group_path_count 5 \
    -format full_clock_expanded -digits 3 > $out/hold_before_repair.rpt

# Repairs. The SRAMs' hold times reach 0.9 ns at the slow corner, and a
# margin of 0.1 ns keeps their inputs clear once the wires are extracted.
set hold_margin 0.1
repair_limits -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
# The setup repair works on the flow's timer, which reads release 4.0's
# paths 0.1 to 0.26 ns slower than sign-off on the same parasitics (R40), so
# cells with slack to spare give it back for power, keeping 0.3 ns.
repair_timing -recover_power 100 -setup_margin 0.3
join_fences
detailed_placement
check_placement

# Checks and checkpoint
global_connect
check_grid
check_routed_constrained

save_stage clock_tree 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -scenes {slow fast shift_slow shift_fast} -group_path_count 5 \
    -format full_clock_expanded -digits 3 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
set gate_figures {}
if {$gate_feed_level || $gate_refeed_rounds} {
    set gate_figures [list clock_gates [expr {[llength $gates] + [llength $pclk_gates]}] feed_buffers $feed_buffers \
        gate_feed_moves $refed]
}
write_figures clock_tree [concat $tree_figures [list trunk_buffers [llength $trunk] \
    balance_buffers $balance_buffers tree_cells [llength $tree_insts] trunk_nets [llength $trunk_nets]] $gate_figures]
