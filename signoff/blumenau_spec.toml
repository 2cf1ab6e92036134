include = "signoff/blumenau_spec.limits.toml"
design = "design.json"

[files]
synth = "build/synth/blumenau_spec.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
