kind = "block"
kit = "ihp-sg13g2"
# ECO 2 on the spare-cell base: the low-power build's limits unchanged, in
# release 1.1's outline, with its goal on the workload's power.
cells = 32000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS BY MODE

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

# PORT BUDGETS BY MODE

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT

[[goal]]
figure = "bench_transform_cycles"
max = 4800

[[goal]]
figure = "bench_cycles_per_sample"
max = 10.0

# OUTLINE
# Bounding box of the L fixed at RTL freeze: 2,021.76 x 1,443.96 um.

[[goal]]
figure = "die_area_um2"
max = 2919341

# POWER
# Measured on the workload run at the typical corner, the low-power build's
# goal, 5% under release 1.2's 35.96 mW.

[power]
mode = "func"
corner = "typ_1p20V_25C"

[[goal]]
figure = "power_mw"
max = 34.16
