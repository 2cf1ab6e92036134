include = ["signoff/blumenau_spec.limits.toml", "signoff/common.toml", "signoff/power_block.toml"]
design = "design.json"

[files]
synth = "build/synth/blumenau_spec.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
