# Flow settings of oconee_dbf, by stage

# Design and views
set design oconee_dbf
set flow_dir build/flow
set kit_dir build/kit
set cell_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_lef_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set sdc_file constraints/func.sdc
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set threads 4

# Interface of release 1.0
# The abstract must stay release 1.0's byte for byte, so its pins, the cells
# on its port nets and their wires are taken from release 1.0's layout
# (flow/frozen_interface.py writes them under build/interface).
set interface_dir build/interface

# Clock gates only where the RTL places them
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# Floorplan
set utilization 0.52
set aspect_ratio 3.5
# Fixed at RTL freeze. The 52% rule at 3.5:1 on the frozen RTL's synthesis
# gave this core, and later netlists keep it.
set frozen_core {3772.80 1077.30}
set site CoreSite
set core_margin 7.56
set macro_halo 40.0
set pin_channel 150.0
# Four 784.48 um buffers, three gaps of 54 um and the channel make the
# 3.45 mm that the south row needs. The floorplan stops on a narrower core.
set min_macro_gap 54.0

set frozen_pins $interface_dir/floorplan_pins.def

# Macro rows, west to east
# A group is a master and a pattern on the wrapper instance, taken in name
# order, and a channel is a pin channel of pin_channel.
set north_row {
    {RM_IHPSG13_1P_256x16_c2_bm_bist *}
    channel
    {RM_IHPSG13_1P_1024x64_c2_bm_bist *}
}
set south_row {
    {RM_IHPSG13_1P_256x64_c2_bm_bist u_in_buf*}
    {RM_IHPSG13_1P_256x64_c2_bm_bist u_dbk_buf*}
    channel
}
set north_orient R0
set south_orient MX

set north_pins {pix_* meta_*}
set south_pins {fbw_*}
set mid_west_pin clk
set pin_inset 5.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

set signal_layers Metal1-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Scan
set scan_swap {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_in_ports scan_in
set scan_out_ports scan_out
set scan_chain_clocks {clk clk clk clk clk clk clk pclk}
set frozen_scan_pins $interface_dir/scan_stitch_pins.def

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.44

# A Metal5 pair every 14 rows (52.92 um, 126 tracks) blocks about 12 tracks
# with its spacing, which leaves nine tracks in ten for the double-width
# clock trunk and for every signal that crosses a macro. The straps run along
# the middle of a row, because one over a rail of the other net would cut that
# rail off from every via stack to TopMetal1.
set m5_strap_width 1.8
set m5_strap_pitch 52.92
set m5_strap_offset 9.45
set m5_strap_spacing 24.66
set tm1_strap_width 2.2
set tm1_strap_pitch 75.6
set tm1_strap_offset 18.9

# Placement
# The gated trees route far more clock wire over the passes than release
# 1.0's, which left Metal2 and Metal3 past the route's adjusted capacity
# where pass 1 is densest, so the cells are spread a little further.
set place_density 0.55
# Read-data capture fences
# capture_depth counts gates from A_DOUT, and the fence is six rows deep.
set capture_depth 3
set capture_band 22.68
set west_units {u_apb}
set fence_utilization 0.5
set port_buffer sg13g2_buf_4
set held_inputs {scan_en test_mode}
# The APB fence of release 1.0 overlaps the capture fences of the input
# buffer 0 and the metadata store by one capture band at each end, where
# sign-off's placement check found five APB registers of the first layout.
set west_clear_of_capture 1

# Detailed placement
set frozen_port_file $interface_dir/ports.tcl
set kept_cells {*u_revision.u_*}

# Global route
# The placement stage runs it only as a congestion probe.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Repairs
# The scan and test controls are constant in both modes, so limits are
# repaired with the case analysis lifted, and with a margin for the
# extraction corners' 12% more capacitance. The test enable of the hundred
# clock gates is one constant net over the whole band, where the
# constant-net sizing of the global route does not reach, and its extracted
# slew came 9% over the limit from a 15% margin, so the margin is 30%.
set repair_margin 30

# Clock tree
# The tree is built on the placed database with the spares in it. Each of
# the eight ribs feeds the clock gates of its eighth of the band, through
# feed buffers of up to eight gates each.
set clock_tree_from eco_spares
set gate_feed_level 3
# Gates whose trees end late move up the trunk, in up to three rounds.
set gate_refeed_rounds 3
# Each gate drives the tree builder's root buffer alone, a drive 8 at every
# root, which saves a buffer and a stage on each gated tree.
set gate_buffer_by_tree 1
set tree_root_cell sg13g2_buf_8
# The buffer of pclk's free registers drives six drive-16 buffers, whose
# inputs a drive-4 cell brought to 0.318 ns of slew in release 2.0.
set pclk_free_cell sg13g2_buf_8

# Repair on the routed layout
# Sign-off's max RC is 1.12 times the nominal extraction. A net of release
# 2.0's first full layout ended at 1.036 ns of slew there (limit 1 ns)
# after passing the flow's checks, so nets within 30% of a limit on the
# nominal extraction are repaired once more after the route.
set route_eco_margin 30
# The hold repair before routing keeps 0.1 ns on the global route's
# estimate, and release 2.0 and this layout's first route came to +0.058 and
# +0.050 ns at sign-off, on scan data pins a cell apart. Hold is repaired
# again here on the extraction, with 0.12 ns, since sign-off read 0.017 ns
# less than the flow on the same path.
set route_eco_hold_margin 0.12
set final_from route_eco
