# FUNCTIONAL MODE OF THE 150 MHZ SPEED GRADE
# The block's functional constraints (constraints/func.sdc) with the grade's
# two periods. Budgets at the ports stay in nanoseconds, since they are the
# neighbours' clock-to-output and wire delays, which do not follow our period;
# uncertainty and derating do not change either. Everything below the clocks
# equals the block's file line for line (make grade-constraints-check).

# CLOCKS
create_clock -name clk -period 6.666 [get_ports clk]

# cfg_clk is clk divided by two on the chip, rising with every other clk edge,
# so the two are one synchronous family and every path between them is timed.
create_clock -name cfg_clk -period 13.332 -waveform {0.0 6.666} [get_ports cfg_clk]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip may deliver the two clock ports up to 100 ps apart, so paths between
# the clocks carry that on top of the common uncertainty, both ways.
set_clock_uncertainty -from clk -to cfg_clk -setup 0.325
set_clock_uncertainty -from clk -to cfg_clk -hold 0.15
set_clock_uncertainty -from cfg_clk -to clk -setup 0.325
set_clock_uncertainty -from cfg_clk -to clk -hold 0.15

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Functional mode: scan_mode low keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: scan_en low. The layout flow sets SCAN_EN_FREE and leaves it
# free, so that repair also meets hold on the shift paths.
if {![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports s_axil_* -filter "direction == output"]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# The layout flow sets PORT_HOLD_MARGIN and repairs hold at the inputs with
# that much to spare, since the chip's tree balances our clock pin to the mean
# register arrival and the timing views measure hold from the pin.
set input_hold 0.0
if {[info exists ::env(PORT_HOLD_MARGIN)]} {
    set input_hold [expr {-$::env(PORT_HOLD_MARGIN)}]
}

# SAMPLES
set_input_delay {*}$core -max 3.0 [get_ports adc_data*]
set_input_delay {*}$core -min $input_hold [get_ports adc_data*]

# SPECTRA, AXI4-STREAM
set_input_delay {*}$core -max 3.4 [get_ports m_axis_tready]
set_input_delay {*}$core -min $input_hold [get_ports m_axis_tready]
set_output_delay {*}$core -max 3.4 [get_ports m_axis_* -filter "direction == output"]
set_output_delay {*}$core -min 0.0 [get_ports m_axis_* -filter "direction == output"]

# REGISTERS, AXI4-LITE
set_input_delay {*}$config -max 7.5 [get_ports s_axil_* -filter "direction == input"]
set_input_delay {*}$config -min $input_hold [get_ports s_axil_* -filter "direction == input"]
set_output_delay {*}$config -max 7.5 [get_ports s_axil_* -filter "direction == output"]
set_output_delay {*}$config -min 0.0 [get_ports s_axil_* -filter "direction == output"]

# SCAN
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3.75 $core_scan_inputs
set_input_delay {*}$core -min $input_hold $core_scan_inputs
set_output_delay {*}$core -max 3.75 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$config -max 3.75 [get_ports scan_in[7]]
set_input_delay {*}$config -min $input_hold [get_ports scan_in[7]]
set_output_delay {*}$config -max 3.75 [get_ports scan_out[7]]
set_output_delay {*}$config -min 0.0 [get_ports scan_out[7]]

# RESETS
# rst_n and cfg_rst_n are asynchronous. In functional mode each reaches only the
# flops of its synchronizers, so the release is bounded, not timed to a clock,
# and removal is not checked.
# Synthesis gets the release timed to each reset's own clock instead, because it
# gates no enable behind a delay limit. Both forms bound the same synchronizer
# flops.
if {[info exists ::env(RESETS_TIMED)]} {
    set_input_delay 0.0 -clock clk [get_ports rst_n]
    set_input_delay 0.0 -clock cfg_clk [get_ports cfg_rst_n]
} else {
    set_max_delay 3.75 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
}
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
