include = ["signoff/blumenau_spec_150mhz.limits.toml", "signoff/common.toml", "signoff/power_block.toml"]
design = "build/grade_150mhz/source/design.json"

# The 150 MHz speed grade: the release 1.2 function (rtl/ with ECO 1's
# patches, copied by make grade-source), synthesized and laid out in full at
# 6.666 ns, in release 1.1's outline, macro positions and pins.
[files]
synth = "build/grade_150mhz/synth/blumenau_spec.v"
def = "build/grade_150mhz/timing_eco/final.def"
gds = "build/grade_150mhz/timing_eco/final.gds"

# TIMING ECO
# The signed-off layout is the timing ECO's, on the grade's routed database.
# Ports, pins, outline, placement and clock tree stay; the cells that the
# ECO adds are all named teco_*.
[frozen]
start = "build/grade_150mhz/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the timing ECO adds hold buffers on extracted wires, placed in free sites with every other cell fixed; decap cells that give way to them are placed again nearby"

# MODES
# The functional mode at the grade's periods; shift is the block's.
[[mode]]
name = "func"
sdc = ["constraints/grade_150mhz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
