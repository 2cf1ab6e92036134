# CLOCKS
# Both clocks shift at 20 MHz, in phase.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The 100 ps the chip allows between the two clock ports holds in test too.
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
# Shift mode: the chains shift and scan_mode hands the reset pins to the ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets released while the chains shift.
set_case_analysis 1 [get_ports {rst_n cfg_rst_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# CORE CLOCK PORTS
set core_inputs [get_ports {adc_data* m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {m_axis_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} -filter "direction == output"]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# CONFIGURATION CLOCK PORTS
set config_inputs [get_ports {s_axil_* scan_in[7]} -filter "direction == input"]
set config_outputs [get_ports {s_axil_* scan_out[7]} -filter "direction == output"]
set_input_delay {*}$config -max 20.0 $config_inputs
set_input_delay {*}$config -min 0.0 $config_inputs
set_output_delay {*}$config -max 20.0 $config_outputs
set_output_delay {*}$config -min 0.0 $config_outputs
