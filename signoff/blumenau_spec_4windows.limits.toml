kind = "block"
kit = "ihp-sg13g2"
# Four-window derivative: the block's limits, with the cell estimate of four
# windows (release 1.2 plus one window of the trial synthesis). The outline
# goal joins when the derivative's outline is fixed.
cells = 45000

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
