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
repair_timing_helper
detailed_placement
check_placement -verbose
