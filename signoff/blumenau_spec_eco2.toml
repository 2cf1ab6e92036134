include = ["signoff/blumenau_spec_eco2.limits.toml", "signoff/common.toml", "signoff/power_block.toml"]
design = "build/eco2/source/design.json"

# ECO 2: release 1.5's function with the drop flags and PARAMS revision 2
# (eco2/, copied by make eco2-source). Its synthesis is the reference for
# the spare-cell netlist.
[files]
synth = "build/eco2/synth/blumenau_spec.v"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
