# PLACEMENT ESTIMATE
# The placer reads these too, so they stay moderate here. The router's own
# adjustments are set before global routing.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
