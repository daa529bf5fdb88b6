# Invariants of release 1.2's units that leave survivors of the review draws
# with no effect at the ports. Only the properties of the *_props.sv files are
# proved, since the units' own assertions need the stimulus of the units
# around them. Each broken task reads a copy changed by one patch of
# eco/eco2/faults and must end in a counterexample.

[tasks]
dering dering_unit
dering_group_broken dering_unit group_broken fail
dering_drained_broken dering_unit drained_broken fail
dering_visible_broken dering_unit visible_broken fail
seq seq_unit
seq_broken seq_unit fail
window window_unit
window_broken window_unit fail
pass_v pass_unit
pass_v_broken pass_unit fail

[options]
mode prove
fail: expect fail

[engines]
abc pdr

[script]
dering_unit: read_slang dbf_pkg.sv dbf_dering.sv dering_props.sv --top dbf_dering
seq_unit: read_slang dbf_pkg.sv dbf_seq.sv seq_props.sv --top dbf_seq
window_unit: read_slang dbf_pkg.sv dbf_window.sv window_props.sv --top dbf_window
pass_unit: read_slang dbf_pkg.sv dbf_edge_lane.sv dbf_edge_pass.sv pass_props.sv --top dbf_edge_pass -G VERTICAL=1
chformal -assert -remove t:$check a:src=*_props.sv* %d
prep -auto-top

[files]
dbf_pkg.sv rtl/dbf_pkg.sv
dering_unit: dering_props.sv
seq_unit: seq_props.sv
window_unit: window_props.sv
pass_unit: pass_props.sv
pass_unit: dbf_edge_lane.sv rtl/dbf_edge_lane.sv
dering: dbf_dering.sv rtl/dbf_dering.sv
group_broken: dbf_dering.sv faults/dering_group_free/rtl/dbf_dering.sv
drained_broken: dbf_dering.sv faults/dering_read_while_done/rtl/dbf_dering.sv
visible_broken: dbf_dering.sv faults/dering_window_at_start/rtl/dbf_dering.sv
seq: dbf_seq.sv rtl/dbf_seq.sv
seq_broken: dbf_seq.sv faults/seq_picture_other_entry/rtl/dbf_seq.sv
window: dbf_window.sv rtl/dbf_window.sv
window_broken: dbf_window.sv faults/window_busy_after_reset/rtl/dbf_window.sv
pass_v: dbf_edge_pass.sv rtl/dbf_edge_pass.sv
pass_v_broken: dbf_edge_pass.sv faults/pass_busy_after_reset/rtl/dbf_edge_pass.sv
