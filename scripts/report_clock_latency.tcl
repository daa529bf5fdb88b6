# Clock latency, load and transition at the clock pins

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

set mode $::env(LATENCY_MODE)
set corner $::env(LATENCY_CORNER)
set spef $::env(LATENCY_SPEF)
set report $::env(LATENCY_REPORT)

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
        # The kit set-up writes no typical copies, so the installed views are read.
        set lib_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
        set libraries [list $lib_root/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
        foreach macro $macro_names {
            lappend libraries $lib_root/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
        }
    }
    default {
        error "report_clock_latency: unknown corner $corner"
    }
}
foreach lib $libraries {
    read_liberty $lib
}

read_db $flow_dir/final/$design.odb
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Rising-edge latency over every register and macro clock pin of a clock
proc latency_line {clock derates} {
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set min [get_property $pin arrival_min_rise]
        set max [get_property $pin arrival_max_rise]
        if {![string is double -strict $min] || ![string is double -strict $max]} {
            error "report_clock_latency: no arrival of $clock at $name"
        }
        lappend early [list $min $name]
        lappend late [list $max $name]
    }
    if {![llength $early]} {
        error "report_clock_latency: $clock reaches no register"
    }
    lassign [lindex [lsort -real -index 0 $early] 0] earliest earliest_pin
    lassign [lindex [lsort -real -index 0 $late] end] latest latest_pin
    return [format "%-5s %-7s %6.3f %6.3f %6.3f %s %s" $clock $derates $earliest $latest \
        [expr {$latest - $earliest}] $earliest_pin $latest_pin]
}

set out [open $report w]
puts $out "Clock latency of $flow_dir/final/$design.odb, mode $mode, corner $corner, parasitics $spef"

# Load and transition at each clock pin
puts $out "\nclock port   load_ff rise_ns fall_ns sinks macro_sinks"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [lmap pin [all_registers -clock $clock -clock_pins] { get_full_name $pin }]
    foreach port [get_property $clock sources] {
        set load [expr {1000.0 * [get_property [get_nets -of_objects $port] capacitance]}]
        puts $out [format "%-5s %-6s %7.1f %7.3f %7.3f %5d %d" $name [get_full_name $port] $load \
            [get_property $port actual_rise_transition_max] [get_property $port actual_fall_transition_max] \
            [llength $pins] [llength [lsearch -all -glob $pins */A_CLK]]]
    }
}

# Latency with the mode's derates, as sign-off times it, then without any
puts $out "\nclock derates earliest latest skew earliest_pin latest_pin"
foreach clock [all_clocks] {
    puts $out [latency_line [get_name $clock] mode]
}
unset_timing_derate
foreach clock [all_clocks] {
    puts $out [latency_line [get_name $clock] none]
}
close $out
