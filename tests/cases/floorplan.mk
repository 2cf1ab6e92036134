# Settings of the floorplan check for the two hand-made DEFs, which hold the
# macros and a few flops only, hence the low utilization.
export BOX_UTILIZATION = 25
export STRIP_EDGE = 20
export STRIP_SPACING = 40
export STRIP_CHANNEL = 80
export SCAN_CHAINS = 8
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
