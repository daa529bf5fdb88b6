# Timing view of the routed block at one corner

source [file join [file dirname [info script]] corners.tcl]

# One corner a session, because with several loaded the fast view takes the
# slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)

# The technology set-up writes slow and fast copies only, so the typical view
# reads the kit's own typical libraries.
if {$corner eq "typ"} {
    set kit_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set libs [glob $kit_lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
    foreach lib [lsort [glob $kit_dir/RM_*_slow_*.lib]] {
        regexp {^(RM_.*)_slow_} [file tail $lib] -> macro
        lappend libs [glob $kit_lib/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib]
    }
} else {
    set libs [corner_libraries $corner]
}
foreach lib $libs {
    read_liberty $lib
}

read_db $flow_dir/final/$design.odb
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

set view $::env(VIEW_LIB)
write_timing_model -library_name ${design}_$corner $view

# Derates of the constraints, design-wide only
set late_factor 1.0
set early_factor 1.0
set channel [open $::env(VIEW_SDC)]
foreach line [split [read $channel] \n] {
    if {![string match set_timing_derate* $line]} continue
    set words [lrange $line 1 end]
    set factor [lindex $words end]
    set options [lsort [lrange $words 0 end-1]]
    if {$options ni {-early -late {-cell_delay -early} {-cell_delay -late} {-early -net_delay} {-late -net_delay}}} {
        fail "the view cannot carry the derate '$line'"
    }
    if {"-late" in $options} {
        set late_factor [expr {max($late_factor, $factor)}]
    } else {
        set early_factor [expr {min($early_factor, $factor)}]
    }
}
close $channel

# The model writer derates the timing checks but not the clock-to-output
# and clock-tree arcs, so their delay tables are scaled here. Late tables
# take the larger of the two late factors, which is the cell one and leaves
# them a few ps pessimistic on their wire share. Early tables
# (min_clock_tree_path and the groups with an sdf_cond) take the early factor.
proc scale_values {line factor} {
    set scaled ""
    while {[regexp -indices {"([^"]*)"} $line -> inner]} {
        lassign $inner first last
        set values [lmap value [split [string range $line $first $last] ,] {
            format %.5f [expr {$value * $factor}]
        }]
        append scaled [string range $line 0 $first-1] [join $values ,]
        set line [string range $line $last+1 end]
    }
    return $scaled$line
}

proc scale_group {lines late early} {
    set text [join $lines \n]
    if {![regexp {timing_type : (rising_edge|min_clock_tree_path|max_clock_tree_path);} $text -> type]} {
        return $lines
    }
    set early_group [expr {$type eq "min_clock_tree_path" || [string match {*sdf_cond :*} $text]}]
    set factor [expr {$early_group ? $early : $late}]
    set table 0
    set scaled {}
    foreach line $lines {
        if {[regexp {^\s*(cell_rise|cell_fall)\(} $line]} {
            set table 1
        } elseif {$table && [string match "*\}*" $line]} {
            set table 0
        } elseif {$table && ![string match *index_* $line]} {
            set line [scale_values $line $factor]
        }
        lappend scaled $line
    }
    return $scaled
}

set channel [open $view]
set lines [split [read -nonewline $channel] \n]
close $channel
set out {}
set group {}
set depth 0
set groups 0
foreach line $lines {
    if {![llength $group] && ![string match {*timing() \{*} $line]} {
        lappend out $line
        continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {!$depth} {
        lappend out {*}[scale_group $group $late_factor $early_factor]
        set group {}
        incr groups
    }
}
if {$depth || !$groups} {
    fail "$view: timing groups could not be read back"
}
set channel [open $view w]
puts $channel [join $out \n]
close $channel
puts [format "timing view %s: clock-to-output and clock-tree arcs scaled by %.4f late and %.4f early" \
    $corner $late_factor $early_factor]
