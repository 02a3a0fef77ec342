# GLOBAL ROUTING CAPACITY
# Between the partitions, the top routes in narrow channels and bands, so it
# reserves less than a partition does. Every signal between partition 0 and
# the centre crosses the band under the reference history on Metal3 or
# Metal5. With larger reserves on those layers global routing overflowed in
# that band, although the detailed router routed it without a violation.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
