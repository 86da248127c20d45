# The kit's extra DRC rules on the final layout, in a run of its own
# (signoff run signoff/motion_estimator_drc.toml --only decks --out DIR):
# they take over an hour on this die, which the release run leaves out.
include = "signoff/motion_estimator.limits.toml"
design = "design.json"
# From release 1.1 the fill holds about 158,000 decap cells, whose Metal1
# more than doubled the Metal1 rules' run time, so every tool gets five times
# its time.
patience = 5

[vars]
stage = "eco"

[files]
synth = "build/synth/motion_estimator.v"
def = "build/results/ihp-sg13g2/motion_estimator/$stage/6_final.def"
gds = "build/results/ihp-sg13g2/motion_estimator/$stage/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models/me_sram_1p_bist.sv", "tb/sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_models/me_sram_1p_bist.sv", "tb/sram_models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[decks]
extra_rules = true
