include = ["signoff/blumenau_spec_4windows.limits.toml", "signoff/common.toml", "signoff/power_4windows.toml"]
design = "build/4windows/source/design.json"

# The four-window derivative: ECO 1's function (rtl/ with ECO 1's
# patches) with four windows and eight SRAMs (derivative/, copied by make
# 4windows-source), laid out in full at 133 MHz in an outline of its own,
# and finished by the timing ECO stage (make 4windows-timing-eco).
[files]
synth = "build/4windows/synth/blumenau_spec.v"
def = "build/4windows/timing_eco/final.def"
gds = "build/4windows/timing_eco/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
