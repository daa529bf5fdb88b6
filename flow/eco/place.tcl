# ECO placement: the new cells legalised around the locked start cells

source [file join [file dirname [info script]] common.tcl]

load_eco_stage eco_cones
set out $flow_dir/eco_place
file mkdir $out

# Where each new cell wanted to be, against where it lands
set wanted {}
foreach inst [new_cells] {
    dict set wanted $inst [inst_center $inst]
}
legalise_new

set dbu [[block] getDbUnitsPerMicron]
set total 0.0
set worst 0.0
foreach inst [new_cells] {
    lassign [dict get $wanted $inst] x0 y0
    lassign [inst_center $inst] x1 y1
    set moved [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    set total [expr {$total + $moved}]
    set worst [expr {max($worst, $moved)}]
}
set count [llength [new_cells]]

save_stage eco_place
write_json_lines $out/figures.txt [list new_cells $count \
    mean_displacement_um [format %.1f [expr {$total / $count}]] worst_displacement_um [format %.1f $worst] \
    run_time_s [expr {[clock seconds] - $::stage_start}]]
puts "place: $count new cells legalised, mean displacement [format %.1f [expr {$total / $count}]] um, worst [format %.1f $worst] um"
