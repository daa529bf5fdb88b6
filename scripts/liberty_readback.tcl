# Liberty view read back in the timer, ports and arcs listed

set view $::env(LIBERTY_VIEW)
read_liberty $view

set cells [get_lib_cells */*]
if {[llength $cells] != 1} {
    error "readback: $view holds [llength $cells] cells, not one"
}
set cell [lindex $cells 0]
set cell_name [$cell name]
puts "readback cell $cell_name"

# Ports, bus members one by one
# A timer may list a bus as its member ports only, so the wrapper's buses
# are put together again from the member names.
set directions [dict create]
set indices [dict create]
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {[$port is_pwr_gnd]} {
        puts "readback port [$port name] $direction"
        continue
    }
    set bits [$port name]
    if {[$port is_bus]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} {
            lappend bits [[$members next] name]
        }
        $members finish
    }
    foreach bit $bits {
        puts "readback port $bit $direction"
        set name $bit
        regexp {^(\w+)\[(\d+)\]$} $bit -> name index
        dict set directions $name $direction
        if {$name ne $bit} {
            dict lappend indices $name $index
        }
    }
}
$ports finish

# Arc sets and their arcs
foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set from_name [expr {$from eq "NULL" ? "-" : [$from name]}]
    puts "readback arcs $from_name [[$arc_set to] name] [$arc_set role] [llength [$arc_set timing_arcs]]"
}

# Wrapper netlist, linked
set declarations {}
set connections {}
dict for {name direction} $directions {
    set range ""
    if {[dict exists $indices $name]} {
        set range "\[[lindex [dict get $indices $name] 0]:[lindex [dict get $indices $name] end]\] "
    }
    set kind [dict get {input input output output tristate output bidirect inout} $direction]
    lappend declarations "  $kind $range$name;"
    lappend connections ".$name\($name\)"
}
set wrapper $::env(LIBERTY_WRAPPER)
set channel [open $wrapper w]
puts $channel "module liberty_wrapper ([join [dict keys $directions] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $cell_name u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design liberty_wrapper
puts "readback linked pins [llength [get_pins u_block/*]]"
puts "readback done"
