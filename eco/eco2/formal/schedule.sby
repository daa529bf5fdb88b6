# Timing facts that keep the window unit's store reads clear of the passes'
# writes, on release 1.2's RTL. Both passes and D start with W at one edge.
# The passes write only in fixed windows of their slot (on pass 2 also with
# mutant 97 of the default draw), D takes at least 113 cycles, and the
# sequencer's ctx_ok rises only after D (seq task of units.sby). Under those
# facts the window unit never meets a write. The two early tasks widen a
# window and must fail.

[tasks]
pass_v_carry pass_v
pass_h_store pass_h
pass_h_store_mutant pass_h
dering_length
window_reads window
window_reads_early_carry window fail
window_reads_early_store window fail

[options]
mode prove
fail: expect fail

[engines]
abc pdr

[script]
pass_v: read_slang dbf_pkg.sv dbf_edge_lane.sv dbf_edge_pass.sv pass_schedule.sv --top dbf_edge_pass -G VERTICAL=1
pass_h: read_slang dbf_pkg.sv dbf_edge_lane.sv dbf_edge_pass.sv pass_schedule.sv --top dbf_edge_pass -G VERTICAL=0
dering_length: read_slang dbf_pkg.sv dbf_dering.sv dering_schedule.sv --top dbf_dering
window_reads: read_slang dbf_pkg.sv dbf_window.sv window_schedule.sv --top dbf_window
window_reads_early_carry: read_slang -D CARRY_FROM=20 dbf_pkg.sv dbf_window.sv window_schedule.sv --top dbf_window
window_reads_early_store: read_slang -D STORE_FROM=20 dbf_pkg.sv dbf_window.sv window_schedule.sv --top dbf_window
chformal -assert -remove t:$check a:src=*_schedule.sv* %d
prep -auto-top

[files]
dbf_pkg.sv rtl/dbf_pkg.sv
pass_v: dbf_edge_lane.sv rtl/dbf_edge_lane.sv
pass_h: dbf_edge_lane.sv rtl/dbf_edge_lane.sv
pass_v: pass_schedule.sv
pass_h: pass_schedule.sv
pass_v_carry: dbf_edge_pass.sv rtl/dbf_edge_pass.sv
pass_h_store: dbf_edge_pass.sv rtl/dbf_edge_pass.sv
pass_h_store_mutant: dbf_edge_pass.sv faults/pass_h_store_mx0/rtl/dbf_edge_pass.sv
dering_length: dbf_dering.sv rtl/dbf_dering.sv
dering_length: dering_schedule.sv
window: dbf_window.sv rtl/dbf_window.sv
window: window_schedule.sv
