proc setting {name {default ""}} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_DIR]
file mkdir $out/reports

# LIBRARIES
# The standard cells come first, since the first library sets the units.
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
read_lef -tech [setting SYNTH_TECH_LEF]
read_lef -library [setting SYNTH_CELL_LEF]

# Pads, the platform's barred cells, delay cells and the scan flops stay out.
# The scan step swaps plain flops for scan flops after the floorplan, and
# delay cells are left to hold repair.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count [setting SYNTH_THREADS 1]

# SOURCES
set options {}
foreach module [setting SYNTH_BLACKBOX] {
    lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}[setting SYNTH_RTL]

# DESIGN RULES
# Registers keep their names and polarity and none is merged or dropped,
# because sign-off pairs every register of the netlist with the RTL.
set_reset_inputs {rst_n ring_rst_n}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[setting SYNTH_KEEP] ne ""} {
    set_keep_hierarchy [setting SYNTH_KEEP]
}

# CLOCK GATING
# The gates that synthesis adds have their test enable tied low. The scan
# step joins it to scan_en, as it is on the gates that the RTL instantiates.
if {[setting SYNTH_CLOCK_GATING 1]} {
    set_clock_gating -cells sg13g2_slgcp_1
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# SYNTHESIS
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages
write_hints $out/stages

# REPORTS
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_checks -path_count 20 -group_path_count 5 > $out/reports/paths.txt
report_checks -path_count 50 -format end > $out/reports/endpoints.txt
report_estimate -path_count 10 > $out/reports/estimate.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/electrical.txt
report_self_check -steps > $out/reports/self_check.txt

# CELL SUMMARY
# Counts and areas with and without the buffers, and the macros apart.
set total [dict create all 0 buffers 0 macros 0 registers 0 gates 0]
set area [dict create all 0.0 buffers 0.0 macros 0.0 registers 0.0 gates 0.0]
set report [open $out/reports/cells.txt]
foreach line [split [read $report] \n] {
    if {[scan $line " %d %f %s" count cell_area cell] != 3 || $cell eq "cells"} {
        continue
    }
    set kinds all
    switch -glob $cell {
        sg13g2_buf_* { lappend kinds buffers }
        RM_IHPSG13_* { lappend kinds macros }
        sg13g2_dfrbp* - sg13g2_sdf* { lappend kinds registers }
        sg13g2_slgcp_1 { lappend kinds gates }
    }
    foreach kind $kinds {
        dict incr total $kind $count
        dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
    }
}
close $report
set summary [open $out/reports/summary.txt w]
puts $summary [format "%-26s %8s %12s" "" cells "area um2"]
puts $summary [format "%-26s %8d %12.0f" "all" [dict get $total all] [dict get $area all]]
puts $summary [format "%-26s %8d %12.0f" "without buffers" \
    [expr {[dict get $total all] - [dict get $total buffers]}] [expr {[dict get $area all] - [dict get $area buffers]}]]
puts $summary [format "%-26s %8d %12.0f" "buffers" [dict get $total buffers] [dict get $area buffers]]
puts $summary [format "%-26s %8d %12.0f" "macros" [dict get $total macros] [dict get $area macros]]
puts $summary [format "%-26s %8d %12.0f" "registers" [dict get $total registers] [dict get $area registers]]
puts $summary [format "%-26s %8d %12.0f" "clock gates" [dict get $total gates] [dict get $area gates]]
puts $summary [format "%-26s %8d %12.0f" "standard cells, no buffers" \
    [expr {[dict get $total all] - [dict get $total buffers] - [dict get $total macros]}] \
    [expr {[dict get $area all] - [dict get $area buffers] - [dict get $area macros]}]]
close $summary

# NETLIST
write_netlist $out/$top.v
