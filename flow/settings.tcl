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

# Pins
# Release 4.0 keeps release 3.0's edges and pin order on a smaller outline.
# The table holds release 3.0's pins, in order along each edge.
set pin_table flow/pins_release_3_0.tsv

# Clock gates only where the RTL places them
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# Floorplan
# The die takes the slot's area at 3.5:1, and the core is the die less the
# margin, in whole sites and rows.
set die_area_limit 3310609
set aspect_ratio 3.5
set site CoreSite
set core_margin 7.56
set macro_halo 40.0
set pin_channel 150.0
# The south row's four 784.48 um buffers leave 250 um of the core's width,
# which the write port's pin channel and three gaps share.
set min_macro_gap 20.0
# Macros stacked in one place of a row stand two halos and a capture band
# apart, so that the lower one's read-data registers fit between them.
set stack_gap 105.84

# Macro rows, west to east
# A group is a master and a pattern on the wrapper instance, taken in name
# order, or a stack of them. A channel is a pin channel of pin_channel, and
# an open stretch takes what the row leaves over.
# The three top-neighbour stores stand side by side at the east end, so the
# north row leaves one open stretch beside the pin channel, where the window
# unit and pass 1 sit (R38).
set north_row {
    {RM_IHPSG13_1P_256x16_c2_bm_bist *}
    channel
    open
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
# The rails meet TopMetal1 through Metal4 straps under its straps, not
# through stacks of their own. A stack at every rail put a Metal5 pad under
# each TopMetal1 strap, about 38 um apart, and the double-width trunk jogged
# round each one through two Via4 cuts of 20 ohm (R39).
set m4_strap_width 1.0
set m4_strap_offset [expr {$tm1_strap_offset + ($tm1_strap_width - $m4_strap_width) / 2}]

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
# Slew that every tree net is sized to at the slow corner
set tree_slew_aim 0.2

# Repair on the routed layout
# The routed layout is extracted as sign-off extracts it, and each corner
# reads it with sign-off's scaling of the capacitance. A net of release
# 2.0's first full layout ended at 1.036 ns of slew at sign-off (limit
# 1 ns) after passing the flow's checks, so nets within 30% of a limit are
# repaired once more after the route.
set route_eco_margin 30
set rc_scale {slow 1.12 fast 0.88}
# Hold is repaired there too, on the same parasitics as sign-off's. The
# margin covers the nets that the repair's own cells route again, and a
# second round mends what the first round's routes left.
set route_eco_hold_margin 0.05
set route_eco_rounds 2
set final_from route_eco
