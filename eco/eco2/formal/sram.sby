# The capture register of the window buffer and metadata store wrappers, with
# the kit's behavioural macro model, from a start of zeros. make copies the
# model beside this file at run time. The broken task reads a wrapper changed
# by one patch of eco/eco2/faults and must end in a counterexample.

[tasks]
buffer buffer_unit
metadata metadata_unit
buffer_broken buffer_unit fail

[options]
mode prove
depth 2
fail: expect fail

[engines]
smtbmc z3

[script]
buffer_unit: read_slang -D FUNCTIONAL -D BUFFER dbf_sram_256x64.sv RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v sram_props.sv --top dbf_sram_256x64
metadata_unit: read_slang -D FUNCTIONAL -D METADATA dbf_sram_256x16.sv RM_IHPSG13_1P_256x16_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v sram_props.sv --top dbf_sram_256x16
prep -auto-top
setundef -zero -init

[files]
sram_props.sv
RM_IHPSG13_1P_core_behavioral_bm_bist.v
buffer_unit: RM_IHPSG13_1P_256x64_c2_bm_bist.v
metadata_unit: RM_IHPSG13_1P_256x16_c2_bm_bist.v
buffer: dbf_sram_256x64.sv rtl/dbf_sram_256x64.sv
buffer_broken: dbf_sram_256x64.sv faults/sram_read_odd_only/rtl/dbf_sram_256x64.sv
metadata_unit: dbf_sram_256x16.sv rtl/dbf_sram_256x16.sv
