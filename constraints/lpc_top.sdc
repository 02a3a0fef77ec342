# MODE
# Sign-off names the mode. Synthesis and the layout flow read this file
# without one and get the flow mode: functional clocks with the test
# controls left free.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift mbist}} {
    error "lpc_top.sdc: unknown mode '$mode'"
}

# GRADE
# One layout serves two grades: 161.28 MHz (clk 6.2004 ns), at which it is
# built, and 138.24 MHz (clk 7.2338 ns). A sign-off configuration names its
# grade's period in CLK_PERIOD; synthesis and the layout flow take the
# faster grade. The external budgets of the clk groups are the
# specification's for each grade; the ring budgets are the same in both.
set grade_period 6.2004
if {[info exists ::env(CLK_PERIOD)]} {
    set grade_period $::env(CLK_PERIOD)
}
switch -- $grade_period {
    6.2004 { array set budget {drv 2.25 fb 3.1 cor 2.85} }
    7.2338 { array set budget {drv 2.6 fb 3.6 cor 3.3} }
    default { error "lpc_top.sdc: no grade has a clk period of '$grade_period' ns" }
}

# CLOCKS
if {$mode eq "shift"} {
    set clk_period 40.0
    set ring_period 40.0
} else {
    set clk_period $grade_period
    set ring_period 20.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
set test_controls [get_ports {test_mode scan_en mbist_mode}]
switch $mode {
    func {
        # Functional operation holds all three test controls low.
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports mbist_mode]
    }
    shift {
        # Scan shift: test mode and scan enable high, BIST off.
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 0 [get_ports mbist_mode]
    }
    mbist {
        # Memory BIST runs at the functional clock with scan off.
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports mbist_mode]
    }
    flow {
        # The test controls are static pins. They stay free in the flow, so
        # that both of their values are timed and hold is repaired on the
        # shift paths, and are bounded as asynchronous inputs to half the
        # shift period.
        set_max_delay -ignore_clock_latency 20.0 -from $test_controls
        set_false_path -hold -from $test_controls

        # A partition's timing view gives its output pins no fanout limit, so
        # a pin that enables a whole captured word (grad_valid, afb_valid) was
        # left driving 50 loads. The flow holds every net to the cells' own
        # limit of 8.
        set_max_fanout 8 [current_design]

        # Each partition's views carry its own clock insertion in every arc,
        # while the top's registers stay ideal until the tree is built. Until
        # then the clocks get that insertion as ideal latency, or placement
        # and repair see the partitions' outputs 1.9 ns late and their inputs
        # 1.9 ns early, build buffer chains on the first and leave weak
        # drivers on the second.
        if {[info exists ::env(BALANCE_VIEW)] && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
            set view [open $::env(BALANCE_VIEW)]
            set liberty [read $view]
            close $view
            foreach clock {clk ring_clk} {
                set start [string first "pin(\"$clock\")" $liberty]
                set arc [string first max_clock_tree_path $liberty $start]
                if {$start < 0 || $arc < 0
                    || ![regexp -start $arc {values\("([0-9.]+)} $liberty -> insertion]} {
                    error "lpc_top.sdc: no insertion delay for $clock in $::env(BALANCE_VIEW)"
                }
                set_clock_latency $insertion [get_clocks $clock]
            }
        }
    }
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# MEAN CLOCK ARRIVAL
# Each clock's reference is the register clock pin nearest the mean arrival
# with the partitions as views, as the top's own sign-off picks it. Timed
# flat, the partitions' registers would move the mean, so flat timing names
# the sign-off run's pin in port_reference_pin(CLOCK).
source /opt/signoff/sdc.tcl
proc port_reference {clock} {
    if {![info exists ::port_reference_pin($clock)]} {
        return [at_mean_arrival $clock]
    }
    set pin [get_pins -quiet $::port_reference_pin($clock)]
    if {[llength $pin] != 1} {
        error "lpc_top.sdc: reference pin '$::port_reference_pin($clock)' of $clock is not one pin here"
    }
    return [list -clock $clock -reference_pin $pin]
}
set on_clk [port_reference clk]
set on_ring [port_reference ring_clk]

# CLK: DRIVE AND FEEDBACK
set_input_delay {*}$on_clk -max $budget(drv) [get_ports drv_*]
set_input_delay {*}$on_clk -min 0.0 [get_ports drv_*]
set_input_delay {*}$on_clk -max $budget(fb) [get_ports fb*]
set_input_delay {*}$on_clk -min 0.0 [get_ports fb*]

# CLK: CORRECTED OUTPUTS
set_output_delay {*}$on_clk -max $budget(cor) [get_ports cor*]
set_output_delay {*}$on_clk -min 0.0 [get_ports cor*]

# RING_CLK: REGISTER RING
set_input_delay {*}$on_ring -max 9.0 [get_ports ring_in_*]
set_input_delay {*}$on_ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$on_ring -max 9.0 [get_ports ring_out_*]
set_output_delay {*}$on_ring -min 0.0 [get_ports ring_out_*]

# SCAN CHAINS
# Chain 8p+7 is partition p's ring_clk chain and chain 39 the top's own.
# The others run on clk. Scan ports get a quarter of their clock's period.
set ring_chains {7 15 23 31 39}
set clk_in {}
set clk_out {}
set ring_in {}
set ring_out {}
for {set chain 0} {$chain < 40} {incr chain} {
    if {$chain in $ring_chains} {
        lappend ring_in "scan_in\[$chain\]"
        lappend ring_out "scan_out\[$chain\]"
    } else {
        lappend clk_in "scan_in\[$chain\]"
        lappend clk_out "scan_out\[$chain\]"
    }
}
set scan_budget [expr {0.25 * $clk_period}]
set_input_delay {*}$on_clk -max $scan_budget [get_ports $clk_in]
set_input_delay {*}$on_clk -min 0.0 [get_ports $clk_in]
set_output_delay {*}$on_clk -max $scan_budget [get_ports $clk_out]
set_output_delay {*}$on_clk -min 0.0 [get_ports $clk_out]

set scan_budget [expr {0.25 * $ring_period}]
set_input_delay {*}$on_ring -max $scan_budget [get_ports $ring_in]
set_input_delay {*}$on_ring -min 0.0 [get_ports $ring_in]
set_output_delay {*}$on_ring -max $scan_budget [get_ports $ring_out]
set_output_delay {*}$on_ring -min 0.0 [get_ports $ring_out]

# RESETS
# Both resets are asynchronous pins. Assertion reaches the synchronizers'
# clears, and in test mode the bypass carries them to the partitions, so
# each is bounded to its own clock's period and has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
# clk and ring_clk are asynchronous. Every crossing is a held word under a
# synchronized request, so its data path is bounded to the shorter period
# and its hold check is dropped.
set crossing_bound [expr {min($clk_period, $ring_period)}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
