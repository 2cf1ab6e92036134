# REPAIR AFTER ROUTING
# Rounds of repair_design and repair_timing on extracted wires, with the
# touched nets routed again; a round that makes things worse is undone. The
# setup pass runs at the slow corner and leaves hold alone; the hold pass
# runs at the fast corner.
set pass_arguments [expr {$::env(TIMING_ECO_PASS) eq "setup" ? {-skip_hold} : {}}]
repair_routed_timing -rounds $::env(TIMING_ECO_ROUNDS) -setup_margin $::env(TIMING_ECO_SETUP_MARGIN) \
    -hold_margin $::env(TIMING_ECO_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args $::route_arguments {*}$pass_arguments
