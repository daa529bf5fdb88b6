# Clock slew, insertion delay and skew of one mode and corner

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

set max_slew 0.5
set max_insertion 2.7
set max_skew 0.6

set database $::env(CLOCK_DB)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

# Libraries of the corner
set macro_names {}
foreach lib [lsort [glob $kit_dir/RM_*_slow_*.lib]] {
    regexp {^(RM_.*)_slow_} [file tail $lib] -> macro
    lappend macro_names $macro
}
switch $corner {
    slow - fast {
        set libraries [glob $kit_dir/sg13g2_stdcell_${corner}_*.lib]
        foreach macro $macro_names {
            lappend libraries {*}[glob $kit_dir/${macro}_${corner}_*.lib]
        }
    }
    typical {
        # The kit set-up writes no typical copies, so the installed views are
        # read. This check does not use their limits.
        set lib_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
        set libraries [list $lib_root/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
        foreach macro $macro_names {
            lappend libraries $lib_root/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
        }
    }
    default {
        error "check_clock: unknown corner $corner"
    }
}
foreach lib $libraries {
    read_liberty $lib
}

read_db $database
read_sdc constraints/$mode.sdc
source $rc_file
set_propagated_clock [all_clocks]

# Tree pins, traced from each clock's source port through every cell that
# is not a register, so gates, buffers, inverters and muxes all count
set tree_pins {}
set sinks {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach source [get_property $clock sources] {
        lappend tree_pins [list $source $clock_name port]
        set nets [get_nets -of_objects $source]
        set seen {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            set net_name [get_full_name $net]
            if {[dict exists $seen $net_name]} continue
            dict set seen $net_name 1
            foreach pin [get_pins -of_objects $net] {
                if {[get_property $pin direction] ne "input"} {
                    lappend tree_pins [list $pin $clock_name driver]
                    continue
                }
                if {[get_property $pin is_register_clock]} {
                    lappend tree_pins [list $pin $clock_name sink]
                    lappend sinks [list $pin $clock_name]
                    continue
                }
                lappend tree_pins [list $pin $clock_name cell]
                set cell [get_cells -of_objects $pin]
                set lib_cell [get_lib_cells -of_objects $cell]
                if {[get_property $lib_cell is_sequential] && ![get_property $lib_cell is_clock_gate]} continue
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    foreach next [get_nets -quiet -of_objects $output] {
                        lappend nets $next
                    }
                }
            }
        }
    }
}
if {![llength $sinks]} {
    error "check_clock: no register clock pin found behind [get_name [all_clocks]]"
}

# Broken copy for the self-test. Sixty-four sinks of clk are moved behind a
# chain of delay cells and one weak buffer, so this copy must miss all three
# limits. The copy is written and the session ends without measuring.
if {[info exists ::env(CLOCK_BREAK)]} {
    set block [ord::get_db_block]
    set moved [lrange [lsearch -all -inline -index 1 -exact $sinks clk] 0 63]
    if {[llength $moved] < 64} {
        error "check_clock: too few sinks of clk to break"
    }
    set first [$block findITerm [get_full_name [lindex $moved 0 0]]]
    lassign [[$first getInst] getLocation] x y

    set stage_net [$first getNet]
    for {set stage 0} {$stage < 10} {incr stage} {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] clock_check_delay_$stage]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $stage_net
        set stage_net [odb::dbNet_create $block clock_check_delay_net_$stage]
        [$cell findITerm X] connect $stage_net
    }
    set weak [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] clock_check_weak]
    $weak setLocation $x $y
    $weak setPlacementStatus PLACED
    [$weak findITerm A] connect $stage_net
    set weak_net [odb::dbNet_create $block clock_check_weak_net]
    [$weak findITerm X] connect $weak_net
    foreach entry $moved {
        set iterm [$block findITerm [get_full_name [lindex $entry 0]]]
        $iterm disconnect
        $iterm connect $weak_net
    }

    # Extraction refuses the new nets, which have no wires, so the copy
    # loses all its wires and is estimated throughout.
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    write_db $::env(CLOCK_BREAK)
    puts "check_clock: broken copy in $::env(CLOCK_BREAK) with [llength $moved] sinks behind clock_check_weak"
    exit 0
}

# Parasitics
# A routed layout is timed on sign-off's extraction of the same corner, so the
# check sees the cut resistances and capacitance scaling that sign-off times.
# A layout without wires, such as the self-test's broken copy, is estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef $::env(CLOCK_SPEF)
    if {![file exists $spef]} {
        error "check_clock: sign-off's parasitics $spef are missing"
    }
    read_spef $spef
    set parasitics "sign-off's ($spef)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# An extracted clock net without parasitics would be timed as if it had no
# wire. Estimates leave out nets of almost no length, so only extraction is
# held to this.
if {$routed} {
    tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated [regexp -all -inline -line {^ (\S+)$} $annotation]
    foreach entry $tree_pins {
        set name [get_full_name [lindex $entry 0]]
        if {[lindex $entry 2] in {driver port} && [lsearch -exact $unannotated $name] >= 0} {
            error "check_clock: the clock net of $name has no parasitics"
        }
    }
}

set out [open $::env(CLOCK_REPORT) w]
puts $out "Clock tree of $database, mode $mode, corner $corner, parasitics $parasitics"
puts $out "Limits: slew $max_slew ns, insertion $max_insertion ns, skew $max_skew ns"
set failures 0

# Slew at every tree pin, the worse of rise and fall
set slews {}
foreach entry $tree_pins {
    lassign $entry pin clock_name kind
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        error "check_clock: no slew at [get_full_name $pin]"
    }
    lappend slews [list $slew [get_full_name $pin] $clock_name $kind]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over {}
foreach entry $slews {
    if {[lindex $entry 0] > $max_slew} {
        lappend over $entry
    }
}
lassign [lindex $slews 0] worst worst_pin
set verdict [expr {[llength $over] ? "FAIL" : "pass"}]
incr failures [llength $over]
puts "check_clock $mode $corner: slew $verdict, worst [format %.3f $worst] ns at $worst_pin, [llength $over] of [llength $slews] pins over $max_slew ns"
puts $out "\nslew $verdict: [llength $over] of [llength $slews] pins over $max_slew ns"
puts $out "\nslew_ns pin clock kind"
foreach entry [lrange $slews 0 [expr {max(19, [llength $over] - 1)}]] {
    lassign $entry slew pin clock_name kind
    puts $out [format "%.3f %s %s %s" $slew $pin $clock_name $kind]
}

# Insertion delay and skew at the register and macro clock pins of each
# clock, from the late arrival of the rising edge with the derates applied
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set arrivals {}
    foreach entry $sinks {
        lassign $entry pin sink_clock
        if {$sink_clock ne $clock_name} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "check_clock: no clock arrival at [get_full_name $pin]"
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    if {![llength $arrivals]} continue
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set macro_pins [llength [lsearch -all -glob -index 1 $arrivals */A_CLK]]

    set verdict [expr {$latest > $max_insertion ? "FAIL" : "pass"}]
    if {$latest > $max_insertion} {
        incr failures
    }
    puts "check_clock $mode $corner: $clock_name insertion $verdict, [format %.3f $latest] ns at $latest_pin, [llength $arrivals] sinks with $macro_pins macro pins"
    puts $out "\n$clock_name insertion $verdict: latest [format %.3f $latest] ns at $latest_pin"

    set verdict [expr {$skew > $max_skew ? "FAIL" : "pass"}]
    if {$skew > $max_skew} {
        incr failures
    }
    puts "check_clock $mode $corner: $clock_name skew $verdict, [format %.3f $skew] ns from $earliest_pin to $latest_pin"
    puts $out "$clock_name skew $verdict: [format %.3f $skew] ns, earliest [format %.3f $earliest] ns at $earliest_pin"
    puts $out "\n$clock_name latest sinks"
    foreach entry [lrange [lreverse $arrivals] 0 9] {
        puts $out [format "%.3f %s" {*}$entry]
    }
}
close $out

if {$failures} {
    exit 1
}
