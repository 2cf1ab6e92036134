foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# CONGESTION
# The router's own estimate of the placed design, for the congestion map.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/global_route.tcl
set_routing_layers -signal Metal2-Metal5
global_route -verbose -allow_congestion -congestion_report_file $::env(IMAGE_DIR)/congestion.rpt

gui::show "source $flow_dir/images.tcl" false
