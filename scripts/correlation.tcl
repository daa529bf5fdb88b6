# Slack of named endpoints in the flow's final timing, one corner a session

source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CORRELATION_CORNER)
set mode $::env(CORRELATION_MODE)
set final $flow_dir/final
if {[info exists ::env(CORRELATION_FINAL)]} {
    set final $::env(CORRELATION_FINAL)
}

# Libraries of the corner: the kit copies at slow and fast, the kit's own
# typical views
set lib_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {$corner eq "typ"} {
    read_liberty $lib_root/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    foreach lib [lsort [glob $kit_dir/RM_*_slow_*.lib]] {
        regexp {^(RM_.*)_slow_} [file tail $lib] -> macro
        read_liberty $lib_root/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
    }
} else {
    foreach lib [concat [glob $kit_dir/sg13g2_stdcell_${corner}_*.lib] [lsort [glob $kit_dir/RM_*_${corner}_*.lib]]] {
        read_liberty $lib
    }
}
read_db $final/$design.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
# The flow's extraction of the corner, or another file (sign-off's own)
if {[info exists ::env(CORRELATION_SPEF)]} {
    read_spef $::env(CORRELATION_SPEF)
} elseif {$corner eq "typ"} {
    read_spef $final/$design.spef
} else {
    read_spef $final/${design}_$corner.spef
}

# Worst slack at each endpoint pin of the list, and the flow's own worst
# endpoints
set out [open $::env(CORRELATION_OUT) w]
set list [open $::env(CORRELATION_ENDPOINTS)]
while {[gets $list line] >= 0} {
    lassign [split $line \t] side pin
    set delay [expr {$side eq "setup" ? "max" : "min"}]
    set target [get_pins -quiet $pin]
    if {![llength $target]} {
        set target [get_ports -quiet $pin]
    }
    if {![llength $target]} {
        fail "endpoint $pin is in neither the netlist nor its ports"
    }
    tee -quiet -variable text [list report_checks -path_delay $delay -to $target -format end -digits 4]
    if {![regexp -line {^\S+.*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text -> slack]} {
        set slack none
    }
    puts $out "listed\t$side\t$pin\t$slack"
}
close $list
foreach side {setup hold} delay {max min} {
    tee -quiet -variable text [list report_checks -path_delay $delay -format end -group_path_count 10 \
        -endpoint_path_count 1 -digits 4]
    foreach {line pin slack} [regexp -all -inline -line {^(\S+) \(\S+\)\s.*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        puts $out "flow\t$side\t$pin\t$slack"
    }
}
close $out
puts "correlation: $corner $mode written"
