# MODE
# Sign-off names the mode. Synthesis and the layout flow read this file
# without one and get the flow mode: functional clocks with the test
# controls left free.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift mbist}} {
    error "lpc_path.sdc: unknown mode '$mode'"
}

# GRADE
# One layout serves two grades: 161.28 MHz (clk 6.2004 ns), at which it is
# built, and 138.24 MHz (clk 7.2338 ns). A sign-off configuration names its
# grade's period in CLK_PERIOD; synthesis and the layout flow take the
# faster grade. The budgets of the clk groups keep their share of the
# period at either grade (plan, Budgets at 161.28 MHz); the ring_clk
# groups and the resets keep their nanoseconds.
set grade_period 6.2004
if {[info exists ::env(CLK_PERIOD)]} {
    set grade_period $::env(CLK_PERIOD)
}
# Budgets of the clk groups at 138.24 MHz, times 6.2004 / 7.2338 to the ps
# at 161.28 MHz: the top's interface registers (io), cor_* and fb_*.
switch -- $grade_period {
    6.2004 { array set budget {io 1.714 cor 3.771 fb 3.943} }
    7.2338 { array set budget {io 2.0 cor 4.4 fb 4.6} }
    default { error "lpc_path.sdc: no grade has a clk period of '$grade_period' ns" }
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
# test_mode reaches nothing inside the partition, since the reset bypass
# sits in the top's control tree, so it is left out here. mbist_mode comes
# from the control tree's last stage and is timed with the top's interface
# registers below, outside the modes that hold it.
switch $mode {
    func {
        # Functional operation holds scan enable and BIST low.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports mbist_mode]
    }
    shift {
        # Scan shift: scan enable high, BIST off.
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 0 [get_ports mbist_mode]
    }
    mbist {
        # Memory BIST runs at the functional clock with scan off.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports mbist_mode]
    }
    flow {
        # Scan enable is a static pin from the top's port. It stays free in
        # the flow, so that both of its values are timed and hold is repaired
        # on the shift paths, and is bounded as an asynchronous input.
        set_max_delay -ignore_clock_latency 16.0 -from [get_ports scan_en]
        set_false_path -hold -from [get_ports scan_en]
    }
}

# PORT DRIVERS AND LOADS
# The partition's timing views are written without drivers, since a view
# would count the clock port's driver into every arc (SDC_VIEWS is set then).
if {![info exists ::env(SDC_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.030 [all_outputs]

# MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_ring [at_mean_arrival ring_clk]

# CLK: TOP INTERFACE REGISTERS
set from_top [get_ports {drv_* err_* upd_* blk_* bist_* mbist_mode}]
set_input_delay {*}$on_clk -max $budget(io) $from_top
set_input_delay {*}$on_clk -min 0.0 $from_top

set to_top [get_ports {afb_* grad_*}]
set_output_delay {*}$on_clk -max $budget(io) $to_top
set_output_delay {*}$on_clk -min 0.0 $to_top

# CLK: TOP PINS
set_output_delay {*}$on_clk -max $budget(cor) [get_ports cor_*]
set_output_delay {*}$on_clk -min 0.0 [get_ports cor_*]

set_input_delay {*}$on_clk -max $budget(fb) [get_ports fb_*]
set_input_delay {*}$on_clk -min 0.0 [get_ports fb_*]

# CLK: SCAN CHAINS 0 TO 6
# A scan port gets half of its clock's period in every mode: the top joins
# it to its own scan port through buffers alone.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$on_clk -max [expr {0.5 * $clk_period}] $clk_scan_in
set_input_delay {*}$on_clk -min 0.0 $clk_scan_in
set_output_delay {*}$on_clk -max [expr {0.5 * $clk_period}] $clk_scan_out
set_output_delay {*}$on_clk -min 0.0 $clk_scan_out

# RING_CLK: RING NEIGHBOURS
set_input_delay {*}$on_ring -max 11.5 [get_ports ring_in_*]
set_input_delay {*}$on_ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$on_ring -max 10.0 [get_ports ring_out_*]
set_output_delay {*}$on_ring -min 0.0 [get_ports ring_out_*]

# RING_CLK: SCAN CHAIN 7
set_input_delay {*}$on_ring -max [expr {0.5 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$on_ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$on_ring -max [expr {0.5 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$on_ring -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# The reset pins carry the released resets from registers of the top's
# control tree, so they are timed like the other top inputs. In test mode the
# top's bypass takes them straight from its own asynchronous reset ports.
if {$mode eq "shift"} {
    # Asynchronous reset straight from the top's ports while test mode is set,
    # bounded to the shift period less the top's share.
    set_max_delay -ignore_clock_latency 36.0 -from [get_ports {rst_n ring_rst_n}]
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
} else {
    set_input_delay {*}$on_clk -max 2.4 [get_ports rst_n]
    set_input_delay {*}$on_clk -min 0.0 [get_ports rst_n]
    set_input_delay {*}$on_ring -max 3.0 [get_ports ring_rst_n]
    set_input_delay {*}$on_ring -min 0.0 [get_ports ring_rst_n]
}

# CROSSINGS
# clk and ring_clk are asynchronous. Every crossing is a held word under a
# synchronized request, so its data path is bounded to the shorter period
# and its hold check is dropped.
set crossing_bound [expr {min($clk_period, $ring_period)}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
