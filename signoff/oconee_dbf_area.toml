include = "signoff/oconee_dbf_area.limits.toml"
design = "design.json"

# Release 4.0: release 3.0's function at 120 MHz (clk at 8.333 ns), as a new
# full-mask layout from synthesis up on an outline 20% smaller than release
# 3.0's, with the pins on the same edges and in the same order.
# The bench is release 1.0's with every release's test patch, built by make
# under build/bench.
[files]
synth = "build/flow/synth/oconee_dbf.v"
def = "build/flow/final/oconee_dbf.def"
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
from = ["u_apb.request_q", "u_apb.ack_q", "u_apb.core_idle_q", "u_apb.dropped_toggle_q", "u_apb.has_set_q", "u_apb.need_q", "u_apb.committed_none_q"]
reason = "request and acknowledge of the committed set, the status levels and drop toggle back to pclk, and whether a set is committed into clk for the wait after a core reset, each through a two-stage dbf_sync"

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

# Runs of CTRL.C_DBK_OFF and CTRL.C_DR_OFF, from the bench's folder, whose
# cases include release 1.1's
[[extra_bench]]
top = "oconee_dbf_tb"
files = ["build/bench/tb/oconee_dbf_tb.sv"]
defines = { CASE_FOLDER = '"build/bench/tests/cases"', EXPECTED_ID = "32'h0DBF_0400" }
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

# Release 1.1's and release 1.3's logic broken in the head's RTL, as in
# release 1.3's configuration. The chroma bits are set only in the
# runs of the extra bench; the ID write and the error flag are in the
# design's twelve runs.
[[fault]]
name = "chroma_deblocking_ignores_c_dbk_off"
patch = "lp/planted/chroma_deblocking_on.patch"
command = "make bench-extra"
says = "FAIL case=chroma_dbk_off"

[[fault]]
name = "chroma_deringing_ignores_c_dr_off"
patch = "lp/planted/chroma_deringing_on.patch"
command = "make bench-extra"
says = "FAIL case=chroma_dr_off"

[[fault]]
name = "id_write_without_error"
patch = "lp/planted/id_write_no_error.patch"
command = "make bench"
says = "to 028 answered apb_pslverr=0, expected 1"

[[fault]]
name = "err_follows_last_transfer"
patch = "lp/planted/err_not_sticky.patch"
command = "make bench"
says = "STATUS.ERR reads 0, expected 1"

# Release 2.0's load gates broken in every gate at once, caught by the gate
# watch over the twelve runs
[[fault]]
name = "load_gate_closed_in_reset"
patch = "lp/planted/load_gate_no_reset.patch"
command = "make lp-gate-watch"
says = "with its gate open (slot & load 0, reset 1, test 0)"

[[fault]]
name = "load_gate_slot_or_load"
patch = "lp/planted/load_gate_slot_or_load.patch"
command = "make lp-gate-watch"
says = "ticked at its edge"

# Release 3.0's two-cycle store reads broken: a window unit that reads a
# store again in the cycle after a read, caught by the store wrapper's
# assertion in the design's runs, and a wrapper that loads its read data at
# the first edge, which the RTL runs cannot see (the macro's model answers at
# once) and the capture proof catches
[[fault]]
name = "store_reads_back_to_back"
patch = "lp/planted/store_reads_back_to_back.patch"
command = "make bench"
says = "dbf_sram_1024x64: read in the cycle after a read"

[[fault]]
name = "store_read_data_at_first_edge"
patch = "lp/planted/store_read_one_edge.patch"
command = "make prove-store-reads"
says = "capture ended 'FAIL', it must end PASS"

# Release 4.0's targets: release 3.0's signed-off power on the workload at
# 120 MHz and its throughput
[[goal]]
figure = "power_mw"
max = 33.41

[[goal]]
figure = "bench_mb_cycles"
max = 152.26
