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

repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

global_connect
check_grid
check_constrained

save_stage detail_place 1
write_verilog $flow_dir/detail_place/$design.v
