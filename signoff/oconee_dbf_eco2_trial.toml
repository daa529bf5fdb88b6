include = "signoff/oconee_dbf_eco2.limits.toml"
name = "oconee_dbf_eco2-metal_trial"
design = "build/eco2/design.json"

# Metal-only trial on a scratch copy of release 1.2's layout, never a
# release: revision bit 0 moves from its tie-low cell to its tie-high cell.
# make eco2-trial runs the frozen check alone on it:
# signoff run signoff/oconee_dbf_eco2_trial.toml --only frozen
[files]
synth = "build/eco2/src/build/flow/synth/oconee_dbf.v"
def = "build/eco2/trial/oconee_dbf.def"

[frozen]
start = "build/eco2/src/build/flow/final/oconee_dbf.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "a revision bit is changed in metal and via layers alone, so every cell and fill cell stays as in release 1.2"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[platform]
lef = ["build/kit/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
