include = ["signoff/blumenau_spec_lowpower.limits.toml", "signoff/common.toml", "signoff/power_block.toml"]
design = "build/lowpower/source/design.json"

# The low-power build: release 1.2's function (rtl/ with ECO 1's patches)
# with the low-power patch (lowpower/, copied by make lowpower-source), laid
# out in full at 133 MHz with the block's constraints, in release 1.1's
# outline, macro positions and pins.
[files]
synth = "build/lowpower/synth/blumenau_spec.v"
def = "build/lowpower/layout/final.def"
gds = "build/lowpower/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
