include = ["signoff/blumenau_spec.limits.toml", "signoff/common.toml", "signoff/power_block.toml"]
design = "design.json"

# The routed layout after its timing ECO (make finished).
[files]
synth = "build/synth/blumenau_spec.v"
def = "build/timing_eco/final.def"
gds = "build/timing_eco/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
