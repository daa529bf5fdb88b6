# Detailed placement with port buffers, design repair and setup repair

source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch
set_dont_use $dont_use
estimate_parasitics -placement

# Port buffers. Inputs under case analysis are passed over by buffer_ports,
# so the scan and test controls get theirs one by one.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port $held_inputs {
    set net [[[block] findBTerm $port] getNet]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
        -buffer_name ${port}_input_buffer -net_name ${port}_buffered
}

# Cells that no repair may change or remove
if {[info exists kept_cells]} {
    set kept 0
    foreach inst [[block] getInsts] {
        foreach pattern $kept_cells {
            if {[string match $pattern [$inst getName]]} {
                $inst setDoNotTouch 1
                incr kept
            }
        }
    }
    puts "detail_place: $kept cells kept"
}

# Macro inputs held constant get a tie cell each, beside the pin. One tie
# cell also drives the reset pins of every flop without a reset, through a
# tree of buffers and inverters from synthesis, and that tree passed the
# macros' 0.6 ns pin limit at sign-off, where the flow's timer sees a
# constant and no slew.
proc tie_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^sg13g2_tie(hi|lo)$} $master -> level]} {
            return [expr {($level eq "hi") != $inverted ? "sg13g2_tiehi L_HI" : "sg13g2_tielo L_LO"}]
        }
        if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
            set inverted [expr {$inverted ^ ($kind eq "inv")}]
            set net [[[$driver getInst] findITerm A] getNet]
            continue
        }
        return ""
    }
    return ""
}

set tied 0
set dbu [[block] getDbUnitsPerMicron]
set core [[block] getCoreArea]
foreach macro [macro_instances] {
    set box [$macro getBBox]
    set north [expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2}]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        set source [tie_source $net]
        if {$source eq ""} continue
        lassign $source master pin
        set name [string map {. _ [ _ ] _ ! _} "tie_[$macro getName]_[[$iterm getMTerm] getName]"]
        set tie [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
        set tie_net [odb::dbNet_create [block] ${name}_net]
        [$tie findITerm $pin] connect $tie_net
        $iterm disconnect
        $iterm connect $tie_net
        lassign [$iterm getAvgXY] found x y
        set y [expr {$north ? [$box yMin] - round(($macro_halo + 1.0) * $dbu) : [$box yMax] + round(($macro_halo + 1.0) * $dbu)}]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr tied
    }
}

# Buffers and inverters of the old tree that now drive nothing
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [[block] getInsts] {
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set changed 1
    }
}
puts "detail_place: $tied constant macro inputs got a tie cell of their own, $removed idle buffers removed"

repair_design
detailed_placement
repair_timing -setup
detailed_placement

# The scan and test controls' trees are held to the fanout limit again,
# since the setup repair can take buffers out of a net that the case
# analysis holds constant (a scan enable net of fanout 10 in release 4.0's
# first layouts)
unset_case_analysis [get_ports $held_inputs]
repair_design
set_case_analysis 0 [get_ports $held_inputs]
detailed_placement
check_placement

global_connect
check_grid
check_constrained

save_stage detail_place 1
write_verilog $flow_dir/detail_place/$design.v
