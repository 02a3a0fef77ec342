# PARASITICS AT THE SIGN-OFF CORNERS
# Sign-off extracts with the kit's nominal rules and the LEF's via
# resistance, and scales capacitance by 1.12 at the slow corner and 0.88 at
# the fast one. One nominal extraction for both corners, with a tenth of the
# via resistance, read the top 0.63 ns better than sign-off on long nets that
# small cells drive, so repair works on the scaled copies.
source [file join [file dirname [info script]] via_resistance.tcl]

proc read_corner_parasitics {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal $::env(RESULTS_DIR)/$name.spef
    write_spef $nominal
    set file [open $nominal]
    set text [read $file]
    close $file
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled $::env(RESULTS_DIR)/${name}_$corner.spef
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" copy]} {
            error "post_route: $nominal has no capacitance unit of 1 PF"
        }
        set file [open $scaled w]
        puts -nonewline $file $copy
        close $file
        read_spef -corner $corner $scaled
    }
}

proc report_routed {label} {
    puts "post_route $label: setup [format %.3f [worst_slack -max]] ns,\
        hold [format %.3f [worst_slack -min]] ns,\
        slew violations [sta::max_slew_violation_count],\
        capacitance violations [sta::max_capacitance_violation_count]"
}

set_propagated_clock [all_clocks]
read_corner_parasitics 5_2_route_before
report_routed before

# CLOCK TREE BALANCE
# The port delays count from a register at the mean clock arrival, which
# the balance moves, so the constraints are read again after it.
if {[info exists ::env(TREE_BALANCE_TCL)]} {
    set ::tree_routed 1
    source $::env(TREE_BALANCE_TCL)
    set ::clock_tree_built 1
    source $::env(LEVEL_SDC)
    set_propagated_clock [all_clocks]
    report_routed balanced
}

# REPAIR
# The level's own settings of the router, where it has any (see tools/).
if {[info exists ::env(PNR_SETTINGS_TCL)] && $::env(PNR_SETTINGS_TCL) ne ""} {
    source $::env(PNR_SETTINGS_TCL)
}
# Limits keep the same margins as at placement, and setup keeps 0.1 ns for
# the routing of the changed nets.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
if {[info exists ::env(HOLD_SIZING_TCL)]} {
    source $::env(HOLD_SIZING_TCL)
}
source $::env(PORT_BUFFERS_TCL)
restore_port_buffers
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route {*}$::all_args
if {[repair_antennas]} {
    detailed_route {*}$::all_args
}

read_corner_parasitics 5_2_route_after
report_routed after
