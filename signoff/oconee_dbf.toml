include = "signoff/oconee_dbf.limits.toml"
design = "design.json"

# Layout stage that a run judges (-D stage=detail_place for the placed design)
[vars]
stage = "final"

[files]
synth = "build/flow/synth/oconee_dbf.v"
def = "build/flow/$stage/oconee_dbf.def"
gds = "build/flow/final/oconee_dbf.gds"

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

# Pass 2 faults that no port shows
# Only the project's checks of the store writes and the clock gate see them.
[[fault]]
name = "pass_h_store_column_minus_one"
patch = "tests/faults/mutant_97_store_enable.patch"
command = "make check-survivors"
says = "STORE FAIL: store 1 write at word 10"

[[fault]]
name = "pass_h_gate_always_open"
patch = "tests/faults/mutant_11_pass_h_gate.patch"
command = "make check-survivors"
says = "GATE FAIL: the clock of pass 2 ticked"

# Metadata far behind the pixels
# The interface lets the two input streams run apart, and the twelve runs of
# the bench always send metadata first.
[[extra_bench]]
top = "late_metadata_tb"
files = ["tests/survivors/late_metadata_tb.sv"]
plusargs = [""]

[[fault]]
name = "metadata_done_never_falls"
patch = "tests/faults/meta_evaluate_match.patch"
command = "make check-late-metadata"
says = "LATE FAIL: data at"
