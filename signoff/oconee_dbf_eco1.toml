include = "signoff/oconee_dbf_eco1.limits.toml"
design = "build/eco1/design.json"

# Release 1.1: ECO 1 on the routed database of release 1.0. The design is
# the patched copy that make writes under build/eco1, and the layout is the
# ECO's, made in that copy.
[files]
synth = "build/eco1/src/build/flow/synth/oconee_dbf.v"
def = "build/eco1/src/build/flow/final/oconee_dbf.def"
gds = "build/eco1/src/build/flow/final/oconee_dbf.gds"

# Against the routed database of release 1.0
[frozen]
start = "build/flow/final/oconee_dbf.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds the chroma disables as new cells and flops around the locked cells of release 1.0"
except = [
    # Removed: the old data cones of the eight changed registers, which
    # nothing else reads once the new cones drive them
    "u_apb._2539_",
    "u_apb._2541_",
    "u_apb._2543_",
    "u_apb._2547_",
    "u_apb._2552_",
    "u_apb._2553_",
    "u_apb._2556_",
    "u_apb._2559_",
    "u_apb._2562_",
    "u_apb._2563_",
    "u_apb._2564_",
    "u_apb._2565_",
    "u_dering._12335_",
    "u_dering._12336_",
    "u_dering._12337_",
    "u_dering._12338_",
    "u_meta._0772_",
    "u_meta._0775_",
    "u_meta._0776_",
    "u_meta._0777_",
    "u_meta._0778_",
    "u_meta._0779_",
    "u_meta._0780_",
    "u_meta._0781_",
    "u_meta._0782_",
    "u_meta._0783_",
    "u_meta._0859_",
    "u_meta._0890_",
    "u_meta._0891_",
    "u_meta._0892_",
    "u_meta._0893_",
    "u_meta._0894_",
    "u_meta._0895_",
    "u_meta._0896_",
    # Added to the clock tree: the ten new flops, each on a leaf of its own
    # clock with a free place under the cluster size
    "u_apb.c_dbk_off_q$_DFFE_PP0P_",
    "u_apb.c_dr_off_q$_DFFE_PP0P_",
    "u_apb.committed_q[155]$_DFFE_PP_",
    "u_apb.committed_q[156]$_DFFE_PP_",
    "u_apb.pending_q[155]$_DFFE_PP0P_",
    "u_apb.pending_q[156]$_DFFE_PP0P_",
    "u_seq.entry_q[0][172]$_DFFE_PP0P_",
    "u_seq.entry_q[0][173]$_DFFE_PP0P_",
    "u_seq.entry_q[1][172]$_DFFE_PP0P_",
    "u_seq.entry_q[1][173]$_DFFE_PP0P_",
]


[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[platform]
lef = ["build/kit/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Budgets the specification sets where the requirements are silent
[[timing.port]]
name = "fbw_ready"
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "pix_ready"
modes = ["func"]
output_ns = [0.0, 4.7]

[[timing.port]]
name = "meta_ready"
modes = ["func"]
output_ns = [0.0, 4.7]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.7]

# Shift mode keeps the functional budgets on the other ports
[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.7]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Crossings between clk and pclk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_apb.ack_q", "u_apb.core_idle_q", "u_apb.dropped_toggle_q", "u_apb.has_set_q", "u_apb.need_q"]
reason = "request and acknowledge of the committed set, and the status levels and drop toggle back to pclk, each through a two-stage dbf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.committed_q"]
to = ["u_apb.pending_q"]
reason = "the committed set is held stable from COMMIT until the acknowledge is seen, and the core copies it only on the synchronised request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage1_q", "u_rst_core.stage2_q"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through u_rst_core"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_apb.stage1_q", "u_rst_apb.stage2_q"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through u_rst_apb"

[[crossing]]
scheme = "reset"
from = ["u_rst_apb.stage2_q", "u_rst_core.stage2_q"]
modes = ["func"]
reason = "each domain's released reset enters the other domain only through a synchroniser: the APB reset as a level into the core, both resets into the status synchroniser's reset"

# Structure
[[allow]]
what = "constant_output"
names = ["fbw_addr[0]", "fbw_addr[1]", "fbw_addr[2]"]
reason = "write-port addresses are of 64-bit words, so the three low bits are always 0"

[[allow]]
what = "unread_input"
names = ["meta_data[14]", "meta_data[15]", "meta_data[16]", "meta_data[17]", "meta_data[18]", "meta_data[19]", "meta_data[20]", "meta_data[21]", "meta_data[22]", "meta_data[23]", "meta_data[24]", "meta_data[25]", "meta_data[26]", "meta_data[27]", "meta_data[28]", "meta_data[29]", "meta_data[30]", "meta_data[31]"]
reason = "reserved bits of the metadata word, which the specification says are ignored"

# The block has over 10,000 cells, so the kit's extra DRC rules are left out,
# as at a release.
[decks]
extra_rules = false

# Runs of CTRL.C_DBK_OFF and CTRL.C_DR_OFF
# The cases of these runs exist only in the patched copy, so the bench is
# built with its case folder moved there.
[[extra_bench]]
top = "oconee_dbf_tb"
files = ["build/eco1/src/tb/oconee_dbf_tb.sv"]
defines = { CASE_FOLDER = '"build/eco1/src/tests/cases"' }
plusargs = [
  "+case=chroma_dbk_off +seed=21 +gap_pct=10 +fbw=random +fbw_pct=70",
  "+case=chroma_dr_off +seed=22 +gap_pct=5 +fbw=long +fbw_low=600 +fbw_high=300",
  "+case=chroma_off +seed=23 +fbw=random +fbw_pct=80 +drop_first",
  "+case=chroma_backtoback +seed=24 +gap_pct=5 +fbw=long +fbw_low=1200 +fbw_high=300 +reuse",
  "+case=chroma_race +seed=25 +gap_pct=5 +fbw=random +fbw_pct=80 +ctrl_writes +race_idle",
  "+case=chroma_resets +seed=26 +gap_pct=5",
]

# Metadata far behind the pixels, as in release 1.0
[[extra_bench]]
top = "late_metadata_tb"
files = ["tests/survivors/late_metadata_tb.sv"]
plusargs = [""]

# The new logic ignoring its bits. Only the runs of the extra bench set them,
# and the project's bench script runs those alone.
[[fault]]
name = "chroma_deblocking_ignores_c_dbk_off"
patch = "eco/faults/chroma_deblocking_on.patch"
command = "make eco-bench"
says = "FAIL case=chroma_dbk_off"

[[fault]]
name = "chroma_deringing_ignores_c_dr_off"
patch = "eco/faults/chroma_deringing_on.patch"
command = "make eco-bench"
says = "FAIL case=chroma_dr_off"

# The ECO's own targets. The synthesis comparison of the patched copy with
# release 1.0 counts 515 cells to add (505 in the changed cones and 10 new
# flops) and 34 to remove (run R15).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1030

[[goal]]
figure = "cells_removed"
max = 68

[[goal]]
figure = "nets_rerouted"
