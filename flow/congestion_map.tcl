foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# GLOBAL ROUTE
# The layout tool's database cannot be read here, so the DEF of the global
# route stage is routed again with the flow's layer adjustments.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/global_route.tcl
set_routing_layers -signal Metal2-Metal5
global_route -congestion_iterations 30 -allow_congestion -verbose

gui::show "source $flow_dir/congestion_shot.tcl" false
