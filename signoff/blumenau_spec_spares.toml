include = ["signoff/blumenau_spec_spares.limits.toml", "signoff/common.toml", "signoff/power_block.toml"]
design = "build/lowpower/source/design.json"

# The spare-cell base: release 1.5's function and synthesis, laid out again
# with the low-power build's settings in release 1.1's frame, with clusters
# of spare cells created after global placement (flow/spares.tcl).
[files]
synth = "build/lowpower/synth/blumenau_spec.v"
def = "build/spares/layout/final.def"
gds = "build/spares/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
