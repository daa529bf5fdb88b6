# Flow checks on broken copies of the placed design

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $flow_dir/detail_place/$design.odb
set folder $flow_dir/selftest/flow
file mkdir $folder
set refused 0
set tried 0

proc expect_refusal {name script} {
    global refused tried
    incr tried
    if {[catch {uplevel 1 $script} message] && [string match "FLOW-FAIL:*" $message]} {
        puts "flow selftest: $name: refused, $message"
        incr refused
    } else {
        puts "flow selftest: $name: NOT refused"
    }
}

# A constraint that names nothing
set stray [open $folder/stray.sdc w]
puts $stray "create_clock -name clk -period 10 \[get_ports clk\]"
puts $stray "set_input_delay 1.0 -clock clk \[get_ports no_such_port\]"
close $stray
expect_refusal "constraint matching nothing" { read_constraints $folder/stray.sdc }

# An endpoint without a constraint
read_constraints
set port [lindex [get_ports {fbw_data[0]}] 0]
unset_output_delay -clock clk $port
expect_refusal "unconstrained endpoint" { check_constrained }

# A macro off the grid, and one outside the core
set macro [lindex [macro_instances] 0]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + 1}] $y
expect_refusal "macro off the grid" { check_macros }
$macro setLocation $x [expr {$y - 200000}]
expect_refusal "macro outside the core" { check_macros }
$macro setLocation $x $y

# A grid with its ground straps gone, then a supply pin left open
foreach wire [[[block] findNet $ground_net] getSWires] {
    odb::dbSWire_destroy $wire
}
expect_refusal "broken grid" { check_grid }

set inst [lindex [[block] getInsts] 0]
foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER"} {
        $iterm disconnect
        break
    }
}
expect_refusal "unconnected supply" { check_grid }

puts "flow selftest: $refused of $tried broken copies refused"
if {$refused != $tried} {
    exit 1
}
