# Flow settings of release 2.0, on top of flow/settings.tcl, by stage
# Paths are from the copy's root, where the stages run.

# Interface of release 1.0
# The abstract must stay release 1.0's byte for byte, so its pins, the cells
# on its port nets and their wires are taken from release 1.0's layout
# (flow/frozen_interface.py writes them under build/lp/interface).
set interface_dir ../interface

# Floorplan
set frozen_pins $interface_dir/floorplan_pins.def

# Scan
set frozen_scan_pins $interface_dir/scan_stitch_pins.def

# Placement
# The gated trees route far more clock wire over the passes than release
# 1.0's, which left Metal2 and Metal3 past the route's adjusted capacity
# where pass 1 is densest, so the cells are spread a little further.
set place_density 0.55
# The APB fence of release 1.0 overlaps the capture fences of the input
# buffer 0 and the metadata store by one capture band at each end, where
# sign-off's placement check found five APB registers of the first layout.
set west_clear_of_capture 1

# Detailed placement
set frozen_port_file $interface_dir/ports.tcl
set kept_cells {*u_revision.u_*}

# Repairs
# The test enable of the hundred clock gates is one constant net over the
# whole band, behind the OR of the scan controls, where the constant-net
# sizing of the global route does not reach. Its extracted slew came 9%
# over the limit from the 15% margin, so limits are repaired with more.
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

# Repair on the routed layout
# Sign-off's max RC is 1.12 times the nominal extraction. A net of the first
# full layout ended at 1.036 ns of slew there (limit 1 ns) after passing
# the flow's checks, so nets within 30% of a limit on the nominal
# extraction are repaired once more after the route.
set route_eco_margin 30
set final_from route_eco

