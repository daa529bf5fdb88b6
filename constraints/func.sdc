# Functional mode of oconee_dbf

set clk_period 8.333
set pclk_period 20.0
set here [file dirname [info script]]

source $here/clocks.sdc
source $here/derates.sdc

# Scan and test controls are tied low by the SoC in functional use, so the
# scan muxes, the clock-gate test enables and the reset bypasses stay off.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source $here/boundary.sdc
source /opt/signoff/sdc.tcl
source $here/core_io.sdc
source $here/apb_io.sdc
# Scan ports carry no functional data here, and they get the budgets of the
# decoder inputs and write-port outputs.
set scan_input_budget 3.8
set scan_output_budget 4.7
source $here/scan_io.sdc
source $here/crossings.sdc
source $here/memories.sdc
