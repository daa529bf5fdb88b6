include = "signoff/oconee_dbf_area.limits.toml"
name = "oconee_dbf_area-revision_trial"
design = "design.json"

# Metal-only trial on a scratch copy of release 4.0's layout, never a
# release: revision bit 0 flips as its two tie cells swap their nets.
# make revision-trial runs the frozen check alone on it:
# signoff run signoff/oconee_dbf_area_trial.toml --only frozen
[files]
synth = "build/flow/synth/oconee_dbf.v"
def = "build/trial/oconee_dbf.def"

[frozen]
start = "build/flow/final/oconee_dbf.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "a revision bit is changed in metal and via layers alone, so every cell and fill cell stays as in release 4.0"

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

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
