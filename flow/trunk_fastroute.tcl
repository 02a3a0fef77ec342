# GLOBAL ROUTING CAPACITY
source [file join [file dirname [info script]] fastroute_top.tcl]

# The trunk and the upper levels of the tree, which reach no register, go
# on Metal4 and Metal5. Left to the router, the channel drop ran 1.3 mm on
# Metal2 and the south strip came 0.7 ns late.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
