include = ["signoff/blumenau_spec_eco1.limits.toml", "signoff/common.toml", "signoff/power_block.toml"]
design = "build/eco/source/design.json"

# Release 1.2's function (eco/, copied by make eco-source), laid out in full
# with the block's flow settings in release 1.1's frame, and its own decap
# target (flow/eco1/config.mk).
[files]
synth = "build/eco/synth/blumenau_spec.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
