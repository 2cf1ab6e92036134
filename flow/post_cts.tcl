# PORT BUDGETS
# With the tree built, the budgets count from the registers' mean clock
# arrival, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement
