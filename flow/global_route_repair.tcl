# CLOCK TREE BALANCE
# The tree is evened out on the global routes before this stage's repairs,
# since hold repair would otherwise pad the paths out of the partitions
# against a tree that routing has left uneven. The flow's own repairs of
# the stage are therefore off (SKIP_INCREMENTAL_REPAIR) and run here after
# the balance, in the flow's order.
set ::tree_routed 0
source $::env(TREE_BALANCE_TCL)

# PORT BUDGETS
# The port delays count from a register at the mean clock arrival, which
# the balance has moved, so the constraints are read again.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# REPAIR
# The level's own settings of the router, where it has any (see tools/).
if {[info exists ::env(PNR_SETTINGS_TCL)] && $::env(PNR_SETTINGS_TCL) ne ""} {
    source $::env(PNR_SETTINGS_TCL)
}
source $::env(PORT_BUFFERS_TCL)
repair_design_helper
restore_port_buffers
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Hold waits for the extracted wires. The global routes place the
# partitions against the top's registers up to 0.1 ns off at the fast
# corner, and hold repair on them padded both the partitions' inputs and
# outputs beyond their port budgets.
repair_timing_helper -setup
restore_port_buffers
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
