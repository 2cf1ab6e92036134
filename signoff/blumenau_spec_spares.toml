include = ["signoff/blumenau_spec_spares.limits.toml", "signoff/common.toml", "signoff/power_block.toml"]
design = "build/lowpower/source/design.json"

# The spare-cell base: the low-power build's function, laid out with the
# low-power build's settings in release 1.1's frame, with clusters of spare
# cells created after global placement (flow/spares.tcl). Its cells come
# from release 1.5's RTL; the reset mend is made from its spares in metal
# (make spares-layout), and the low-power build's synthesis is the
# reference for the mended netlist.
[files]
synth = "build/lowpower/synth/blumenau_spec.v"
def = "build/spares/resets/final.def"
gds = "build/spares/resets/final.gds"

# METAL-ONLY CHANGE
# The reset mend rewires spare cells of the base and routes the nets that it
# touched on Metal2 to Metal5. Every cell, fill included, stays where the
# base has it, and the grid's top layers are untouched.
[frozen]
start = "build/spares/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
reason = "a metal-only reset mend from the base's spare cells"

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
