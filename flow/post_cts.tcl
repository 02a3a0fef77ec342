# CLOCK BALANCE
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
    source $::env(CLOCK_BALANCE_TCL)
}

# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which
# the constraints can take only once the tree is built, so they are read
# again here. The flow has dropped SDC_FILE by this stage, so the file
# name comes as LEVEL_SDC.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# The level's own settings of the router, where it has any (see tools/).
if {[info exists ::env(PNR_SETTINGS_TCL)] && $::env(PNR_SETTINGS_TCL) ne ""} {
    source $::env(PNR_SETTINGS_TCL)
}
repair_timing_helper
source $::env(PORT_BUFFERS_TCL)
restore_port_buffers
detailed_placement
check_placement -verbose
