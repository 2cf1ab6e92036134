include = ["signoff/blumenau_spec_eco2.limits.toml", "signoff/common.toml", "signoff/power_block.toml"]
design = "build/eco2/source/design.json"

# ECO 2: release 1.5's function with the drop flags and PARAMS revision 2
# (eco2/, copied by make eco2-source). Its synthesis is the reference for
# the spare-cell netlist.
[files]
synth = "build/eco2/synth/blumenau_spec.v"
def = "build/eco2/resets/final.def"
gds = "build/eco2/resets/final.gds"

# METAL-ONLY CHANGE
# The ECO rewires spare cells of the base (make eco2-layout) and routes the
# nets that it touched on Metal2 to Metal5. Every cell, fill included, stays
# where the base has it, and the grid's top layers are untouched.
[frozen]
start = "build/spares/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
reason = "a metal-only ECO from the base's spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
