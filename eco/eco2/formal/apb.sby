# The APB unit of release 1.2 against copies that each hold one mutant of the
# review draws, with both clocks and both reset pins free. make writes each
# copy as dbf_apb_changed.sv from the RTL and one patch of eco/eco2/faults.
#
# status_inverted holds in every mode. request_loose holds in functional mode,
# and request_loose_test shows that it differs only in test mode, where a core
# reset can start and end between two clk edges. status_loose shows what
# mutant 9 of the draw --seed 4 changes in functional mode. The broken task
# inverts another status bit and must fail.

[tasks]
status_inverted
status_inverted_broken fail
request_loose functional
request_loose_test fail
status_loose functional fail

[options]
mode prove
multiclock on
fail: expect fail

[engines]
abc pdr

[script]
functional: read_slang -D FUNCTIONAL_MODE dbf_pkg.sv cells.sv dbf_sync.sv dbf_reset_sync.sv dbf_revision_cell.sv dbf_apb.sv dbf_apb_changed.sv apb_env.sv --top apb_env
~functional: read_slang dbf_pkg.sv cells.sv dbf_sync.sv dbf_reset_sync.sv dbf_revision_cell.sv dbf_apb.sv dbf_apb_changed.sv apb_env.sv --top apb_env
chformal -assert -remove t:$check a:src=*apb_env.sv* %d
prep -top apb_env
setundef -zero -init

[files]
dbf_pkg.sv rtl/dbf_pkg.sv
dbf_sync.sv rtl/dbf_sync.sv
dbf_reset_sync.sv rtl/dbf_reset_sync.sv
dbf_revision_cell.sv rtl/dbf_revision_cell.sv
dbf_apb.sv rtl/dbf_apb.sv
cells.sv
apb_env.sv
status_inverted: dbf_apb_changed.sv faults/apb_status_toggle_inverted/dbf_apb_changed.sv
status_inverted_broken: dbf_apb_changed.sv faults/apb_status_core_set_inverted/dbf_apb_changed.sv
request_loose: dbf_apb_changed.sv faults/apb_request_stage2_loose/dbf_apb_changed.sv
request_loose_test: dbf_apb_changed.sv faults/apb_request_stage2_loose/dbf_apb_changed.sv
status_loose: dbf_apb_changed.sv faults/apb_status_reset_loose/dbf_apb_changed.sv
