# REPAIR AFTER ROUTING
# One round of repair_design and repair_timing on extracted wires, with the
# touched nets routed again; the round is undone if it makes things worse.
repair_routed_timing -rounds 1 -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $::route_arguments
