# POST-ROUTE REPAIR
# Long wires of the top detour round the crowded band under the reference
# history, and after detailed routing the extracted setup slack fell from
# 0.54 to 0.13 ns. One round of repair on extracted parasitics, with its own
# reroute, brings it back above 0.3 ns.
repair_routed_timing -setup_margin 0.3 -hold_margin 0.05 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
