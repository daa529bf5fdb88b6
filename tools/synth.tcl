# Synthesis of oconee_dbf with gatesyn

source flow/settings.tcl
set out $flow_dir/synth
file mkdir $out

set_thread_count $threads

# Standard cells first, because the first library sets the units
read_liberty [lindex [glob $kit_dir/sg13g2_stdcell_slow_*.lib] 0]
foreach lib [lsort [glob $kit_dir/RM_*_slow_*.lib]] {
    read_liberty $lib
}
read_lef -tech $kit_dir/sg13g2_tech.lef
read_lef -library $cell_lef
flow_source $rc_file

set_dont_use [concat $dont_use sg13g2_dlygate4sd*]
set_tie_cells -per_port

# Registers stay as the RTL names them, with the RTL's polarity, so that the
# sign-off register check and the equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units kept for the cell count
set_keep_hierarchy -all -across

set includes {}
foreach dir $::env(RTL_INCLUDES) {
    lappend includes -include $dir
}
read_rtl -top $design {*}$includes {*}$::env(RTL_FILES)
link_design

read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates are kept even where an enable looks constant.
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1}]

# Synchroniser instances for the scan stitch
# A module with parameters takes a suffix per set of values.
set sync_file [open $out/synchronisers.txt w]
foreach cell [get_cells -hierarchical -filter {ref_name =~ dbf_sync* || ref_name =~ dbf_reset_sync*}] {
    regsub {__.*} [get_property $cell ref_name] {} module
    puts $sync_file "[string map {/ .} [get_full_name $cell]] $module"
}
close $sync_file

synthesize -stages $out/stages
report_results > $out/results.txt
report_estimate > $out/estimate.txt
write_netlist -flat -paths $out/$design.v

# Cells and flops by top-level instance
set cells {}
set flops {}
set areas {}
foreach cell [get_cells -hierarchical -filter {is_hierarchical == false}] {
    set name [get_full_name $cell]
    set unit [lindex [split $name /] 0]
    if {$unit eq $name} {
        set unit "(top)"
    }
    dict incr cells $unit
    if {![dict exists $flops $unit]} {
        dict set flops $unit 0
        dict set areas $unit 0.0
    }
    if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
        dict incr flops $unit
    }
    dict set areas $unit [expr {[dict get $areas $unit] + [get_property $cell area]}]
}
set report [open $out/units.txt w]
puts $report [format "%-24s %8s %8s %12s" unit cells flops area_um2]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit [lsort [dict keys $cells]] {
    puts $report [format "%-24s %8d %8d %12.1f" $unit [dict get $cells $unit] [dict get $flops $unit] [dict get $areas $unit]]
    incr total_cells [dict get $cells $unit]
    incr total_flops [dict get $flops $unit]
    set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $report [format "%-24s %8d %8d %12.1f" total $total_cells $total_flops $total_area]
close $report
