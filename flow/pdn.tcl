# Power grid

source [file join [file dirname [info script]] common.tcl]

load_stage scan_swap

# Supply pins, the SRAMs' array supply included
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name Core -power $power_net -ground $ground_net

# Core grid. Metal1 rails meet Metal4 straps that run under the TopMetal1
# straps, and both meet the Metal5 straps, which run over the macros too.
# TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $m4_strap_width -pitch $tm1_strap_pitch \
    -offset $m4_strap_offset
add_pdn_stripe -grid core -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
    -offset $m5_strap_offset -spacing $m5_strap_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
    -offset $tm1_strap_offset
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# The SRAMs' supply pins run upright on Metal4, under the Metal5 straps.
set macro_masters {}
foreach inst [macro_instances] {
    lappend macro_masters [[$inst getMaster] getName]
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -voltage_domains Core \
    -grid_over_boundary
add_pdn_connect -grid macros -layers {Metal4 Metal5}

pdngen

# Every supply pin on a net, and each net one connected grid
check_grid

save_stage pdn
