# Timing of a routed layout at another clk period, one corner a session

set_thread_count 4

set final_dir $::env(SPEED_FINAL)
set design $::env(SPEED_DESIGN)
set corner $::env(SPEED_CORNER)
set out_dir $::env(SPEED_OUT)
file mkdir $out_dir

# Both corners, as the final stage reads them, so that the port files pick
# the reference pins of the final stage. The session reports one of them.
set kit_dir $::env(SPEED_KIT)
define_corners slow fast
foreach scene {slow fast} {
    set libraries [glob $kit_dir/sg13g2_stdcell_${scene}_*.lib]
    lappend libraries {*}[lsort [glob $kit_dir/RM_*_${scene}_*.lib]]
    foreach lib $libraries {
        read_liberty -corner $scene $lib
    }
}

# Layout and its extraction
# The final stage writes its figures after it has read the constraints again
# over its own extraction. The parasitics therefore come first here, so that
# the port files, which take their reference pins from the mean clock arrival,
# pick the same pins. That arrival counts the built tree only while
# clock_tree_built is set.
read_db $final_dir/$design.odb
read_spef $final_dir/$design.spef

# Functional constraints at the new period
set ::clock_tree_built 1
set sdc_file $::env(SPEED_SDC)
tee -variable log [list read_sdc $sdc_file]
set missing [regexp -all -line {not found|does nothing} $log]
if {$missing} {
    error "speed analysis: $missing constraints in $sdc_file match nothing"
}
set_propagated_clock [all_clocks]

set period $::env(SPEED_PERIOD)
set clk_period [get_property [get_clocks clk] period]
if {abs($clk_period - $period) > 0.0005} {
    error "speed analysis: clk has a period of $clk_period ns in $sdc_file, not $period ns"
}

# A path report that shows no slack has found no path, and stops the session.
proc report_paths {file what args} {
    set command [list report_checks {*}$args -format full_clock_expanded -digits 3 -no_line_splits]
    tee -quiet -variable text $command
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        error "speed analysis: no path $what for [file tail $file]"
    }
    set stream [open $file a]
    puts $stream $text
    close $stream
}

# Macros and their masters
set stream [open $out_dir/macros.tsv w]
puts $stream "instance\tmaster"
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $stream "[$inst getName]\t[[$inst getMaster] getName]"
    }
}
close $stream

# Full paths to the endpoints of a list, one file
# Each endpoint gets a line with its class ahead of its path.
if {[info exists ::env(SPEED_WORST)]} {
    set stream [open $::env(SPEED_WORST)]
    set entries [split [string trim [read $stream]] \n]
    close $stream
    set report $out_dir/class_paths.rpt
    file delete $report
    foreach entry [lrange $entries 1 end] {
        lassign [split $entry \t] class slack endpoint
        set pin [get_pins -quiet $endpoint]
        if {![llength $pin]} {
            set pin [get_ports -quiet $endpoint]
        }
        if {![llength $pin]} {
            error "speed analysis: endpoint $endpoint of $class is not in the layout"
        }
        set stream [open $report a]
        puts $stream "Class: $class, endpoint $endpoint, slack $slack\n"
        close $stream
        report_paths $report "to $endpoint" -path_delay max -scenes slow -to $pin -group_path_count 1 \
            -fields {slew cap fanout}
    }
    exit
}

# Setup at every clk endpoint
# One line an endpoint and path group, the worst edge of each.
if {$corner eq "slow"} {
    set ends [find_timing_paths -path_delay max -scenes slow -to [get_clocks clk] -group_path_count 1000000 \
        -endpoint_path_count 1]
    if {![llength $ends]} {
        error "speed analysis: no setup path ends at clk"
    }
    set stream [open $out_dir/endpoints.tsv w]
    puts $stream "# clk period $period ns, corner $corner, layout $final_dir/$design.odb"
    puts $stream "slack_ns\tstart_clock\tstartpoint\tendpoint"
    foreach end $ends {
        puts $stream [format "%.6f\t%s\t%s\t%s" [get_property $end slack] \
            [get_name [get_property $end startpoint_clock]] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
    }
    puts $stream "# end, [llength $ends] paths"
    close $stream

    file delete $out_dir/setup_worst.rpt
    report_paths $out_dir/setup_worst.rpt "to clk" -path_delay max -scenes slow -to [get_clocks clk] \
        -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout}
}

# Hold at every clk endpoint of the corner
set ends [find_timing_paths -path_delay min -scenes $corner -to [get_clocks clk] -group_path_count 1000000 \
    -endpoint_path_count 1]
if {![llength $ends]} {
    error "speed analysis: no hold path ends at clk"
}
set worst ""
set total 0.0
set failing 0
foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
    if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
    }
}
set stream [open $out_dir/hold_$corner.txt w]
puts $stream [format "hold_wns_ns_%s %.3f\nhold_tns_ns_%s %.3f\nhold_failing_%s %d\nhold_endpoints_%s %d" \
    $corner $worst $corner $total $corner $failing $corner [llength $ends]]
close $stream
file delete $out_dir/hold_worst_$corner.rpt
report_paths $out_dir/hold_worst_$corner.rpt "to clk" -path_delay min -scenes $corner -to [get_clocks clk] \
    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack

# Macro clocks and the paths at each macro
# Arrivals are those of the clock check, the late rising edge with the
# derates, over every register and macro clock pin of clk.
proc late_arrival {pin scene} {
    tee -quiet -variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "speed analysis: no clk arrival at [get_full_name $pin] in $scene"
    }
    return [list $late $early]
}

set macro_clocks [get_pins u_*.u_macro/A_CLK]
set arrivals {}
foreach pin [concat [all_registers -clock clk -clock_pins] $macro_clocks] {
    lappend arrivals [lindex [late_arrival $pin $corner] 0]
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set stream [open $out_dir/macro_clocks_$corner.txt w]
puts $stream [format "clk sinks %d, earliest %.3f ns, latest %.3f ns, skew %.3f ns" [llength $arrivals] \
    $earliest $latest [expr {$latest - $earliest}]]
puts $stream "\ninstance A_CLK_late_ns A_CLK_early_ns"
foreach pin $macro_clocks {
    puts $stream [format "%s %.3f %.3f" [get_full_name $pin] {*}[late_arrival $pin $corner]]
}
close $stream

set report $out_dir/macro_paths_$corner.rpt
file delete $report
foreach pin $macro_clocks {
    set macro [get_cells -of_objects $pin]
    regsub {\.u_macro$} [get_full_name $macro] {} wrapper
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set captures [get_pins -quiet $wrapper.rdata_q*/D]
    foreach side {max min} {
        if {$side eq "max" && $corner ne "slow"} continue
        report_paths $report "from [get_full_name $macro]" -path_delay $side -scenes $corner -from $macro \
            -to $captures -group_path_count 1 -fields {slew cap}
        report_paths $report "into [get_full_name $macro]" -path_delay $side -scenes $corner -to $inputs \
            -group_path_count 1
    }
}
