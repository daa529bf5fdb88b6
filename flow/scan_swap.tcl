# Scan flop swap

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

set db [ord::get_db]
set enable_net [[[block] findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create [block] $scan_enable_port]
    [[block] findBTerm $scan_enable_port] connect $enable_net
}

# The twins share every pin name of the plain flop, so each connection moves
# across by name. SCD stays open until the chains are stitched.
set swapped 0
foreach inst [[block] getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_swap $plain]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create [block] [$db findMaster [dict get $scan_swap $plain]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    incr swapped
}
puts "scan_swap: $swapped flops swapped"

set left 0
foreach inst [[block] getInsts] {
    if {[dict exists $scan_swap [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left} {
    fail "$left flops have no scan twin"
}

save_stage scan_swap
