# PORT BUDGETS
# With the tree built, the budgets count from the registers' mean clock
# arrival, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# CLOCK BALANCE
# The two domains exchange data every cycle, but cfg_clk drives a few hundred
# flops and gets a far shallower tree than clk. Buffers between the cfg_clk
# port and its tree bring its mean insertion delay at the slow corner to
# clk's, to within one buffer. The gap is read with placement parasitics;
# where a layout's routed gap is known to fall short of that estimate,
# CLOCK_BALANCE_AIM (ns, default 0) leaves clk that much later here.
set balance_cell sg13g2_buf_2
set balance_aim [expr {[info exists ::env(CLOCK_BALANCE_AIM)] ? $::env(CLOCK_BALANCE_AIM) : 0.0}]
set port_net [get_nets -of_objects [get_ports cfg_clk]]
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival cfg_clk slow]}]
set step 0
while {$gap > $balance_aim + 0.04 && $step < 30} {
    insert_buffer -buffer_cell $balance_cell -net $port_net \
        -buffer_name cfg_clk_balance_$step -net_name cfg_clk_balance_$step
    set port_net [get_nets -of_objects [get_ports cfg_clk]]
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival cfg_clk slow]}]
    incr step
}
puts [format "Clock balance: %d buffers ahead of the cfg_clk tree, clk later by %.3f ns" $step $gap]
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement
