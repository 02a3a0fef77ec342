proc timing_summary {} {
    dict create \
        setup [worst_slack -max] setup_tns [total_negative_slack -max] \
        hold [worst_slack -min] hold_tns [total_negative_slack -min] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}

proc report_summary {label summary antennas} {
    puts "eco $label: setup [format %.3f [dict get $summary setup]] ns\
        (total [format %.3f [dict get $summary setup_tns]]),\
        hold [format %.3f [dict get $summary hold]] ns\
        (total [format %.3f [dict get $summary hold_tns]]),\
        slew [dict get $summary slew], capacitance [dict get $summary capacitance],\
        fanout [dict get $summary fanout], antennas $antennas"
}

proc cell_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc signal_nets {block} {
    lmap net [$block getNets] {
        expr {[$net getSigType] in {POWER GROUND} ? [continue] : $net}
    }
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
}

proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    list [$wire getLength] [$wire length]
}

proc setting {name {default 0}} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# DESIGN
set source $::env(ECO_DB)
read_db $source
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
set block [ord::get_db_block]
set stage 5_4_eco
set drc_report $::env(REPORTS_DIR)/${stage}_drc.rpt
set change_log $::env(REPORTS_DIR)/${stage}_changes.rpt
set cell_log $::env(REPORTS_DIR)/${stage}_cells.rpt

# CONSTRAINTS
# The port delays count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# PARASITICS
# Sign-off writes one SPEF for each corner, named after the corner's
# Liberty (slow_1p08V_125C.spef). Without them the global routes give the
# estimates.
set spef_dir [setting ECO_SPEF_DIR ""]
set spefs {}
if {$spef_dir ne ""} {
    foreach corner $::env(CORNERS) {
        set matches [glob -nocomplain -directory $spef_dir ${corner}_*.spef]
        if {[llength $matches] != 1} {
            error "eco: expected one ${corner}_*.spef in $spef_dir, found [llength $matches]"
        }
        dict set spefs $corner [lindex $matches 0]
        read_spef -corner $corner [lindex $matches 0]
    }
    set parasitics "sign-off SPEFs in $spef_dir"
} else {
    estimate_parasitics -global_routing
    set parasitics "estimates from the global routes"
}

# BEFORE
set before [timing_summary]
set antennas_before [check_antennas]
report_summary before $before $antennas_before
set failing {}
if {[dict get $before slew] || [dict get $before capacitance] || [dict get $before fanout]} {
    lappend failing limits
}
if {[dict get $before setup] < 0} {
    lappend failing setup
}
if {[dict get $before hold] < 0} {
    lappend failing hold
}
if {$antennas_before} {
    lappend failing antennas
}

if {![llength $failing]} {
    file copy -force $source $::env(RESULTS_DIR)/5_route.odb
    file mtime $::env(RESULTS_DIR)/5_route.odb [clock seconds]
    file copy -force [file rootname $source].sdc $::env(RESULTS_DIR)/5_route.sdc
    set file [open $change_log w]
    puts $file "ECO of [$block getName] from $source"
    puts $file "Constraints $::env(LEVEL_SDC), parasitics from $parasitics."
    puts $file "Nothing fails, so the database is copied unchanged."
    close $file
    puts "eco: nothing fails, the database is copied unchanged"
    exit
}
puts "eco: failing $failing"

# STATE BEFORE REPAIR
remove_fillers
set cells_before [cell_state $block]
set pins_before {}
set wires_before {}
foreach net [signal_nets $block] {
    dict set pins_before [$net getName] [net_pins $net]
    dict set wires_before [$net getName] [wire_shape $net]
}

# REPAIR
# Setup repair keeps the logic and the buffers in place and sizes no cell
# down, so that the netlist stays close to the routed one. It aims past zero
# by ECO_SETUP_MARGIN, since the changed nets lose some slack once they are
# routed and extracted.
global_route -start_incremental
# The level's own settings of the router, where it has any (see tools/).
if {[info exists ::env(PNR_SETTINGS_TCL)] && $::env(PNR_SETTINGS_TCL) ne ""} {
    source $::env(PNR_SETTINGS_TCL)
}
set repairs {}
if {"limits" in $failing} {
    repair_design -slew_margin [setting SLEW_MARGIN] -cap_margin [setting CAP_MARGIN]
    lappend repairs repair_design
}
if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_size_down
    lappend repairs "repair_timing -setup"
}
if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin [setting HOLD_SLACK_MARGIN]
    lappend repairs "repair_timing -hold"
}
source $::env(PORT_BUFFERS_TCL)
if {[restore_port_buffers]} {
    lappend repairs restore_port_buffers
}

# LEGALIZATION
# Only the new, resized and moved cells may move, so every other placed
# cell is locked for the detailed placement and released after it.
set changed {}
dict for {name state} [cell_state $block] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        dict set changed $name 1
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global \
    -left [setting CELL_PAD_IN_SITES_DETAIL_PLACEMENT] \
    -right [setting CELL_PAD_IN_SITES_DETAIL_PLACEMENT]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# INCREMENTAL ROUTING
# Every net whose pins changed, or that reaches a changed cell, loses its
# wires and is routed again.
set touched {}
foreach net [signal_nets $block] {
    set name [$net getName]
    set reroute [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$reroute} {
            break
        }
        set reroute [dict exists $changed [[$iterm getInst] getName]]
    }
    if {$reroute} {
        dict set touched $name 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $drc_report -verbose 1

# ANTENNAS
set rounds 0
while {[check_antennas] && $rounds < [setting MAX_REPAIR_ANTENNAS_ITER_DRT 3]} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
    incr rounds
}
if {$rounds} {
    lappend repairs "repair_antennas ($rounds rounds)"
}
set antennas_after [check_antennas]
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file

# CHANGES
set added {}
set removed {}
set resized {}
set moved {}
dict for {name state} [cell_state $block] {
    if {![dict exists $cells_before $name]} {
        lappend added "$name [lindex $state 0]"
        continue
    }
    lassign [dict get $cells_before $name] master x y orient
    if {[lindex $state 0] ne $master} {
        lappend resized "$name $master -> [lindex $state 0]"
    } elseif {[lrange $state 1 end] ne [list $x $y $orient]} {
        lappend moved "$name [$block dbuToMicrons [expr {[lindex $state 1] - $x}]]\
            [$block dbuToMicrons [expr {[lindex $state 2] - $y}]]"
    }
    dict unset cells_before $name
}
set removed [dict keys $cells_before]
set shifted 0
foreach net [signal_nets $block] {
    set name [$net getName]
    if {![dict exists $touched $name] && [dict get $wires_before $name] ne [wire_shape $net]} {
        incr shifted
    }
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
# Extraction drops the router's patches, so the database is written first.
if {$violations} {
    write_db $::env(RESULTS_DIR)/${stage}-failed.odb
    error "eco: $violations routing violations are left, see $drc_report"
}
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc

# AFTER
# With sign-off's SPEFs the routed result is extracted as sign-off does,
# with the technology LEF's via resistance and each corner's capacitance
# unit taken from its sign-off SPEF, so that before and after compare.
if {[dict size $spefs]} {
    source [file join [file dirname [info script]] via_resistance.tcl]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal $::env(RESULTS_DIR)/${stage}.spef
    write_spef $nominal
    set file [open $nominal]
    set text [read $file]
    close $file
    dict for {corner signoff} $spefs {
        set file [open $signoff]
        set header [read $file 2000]
        close $file
        if {![regexp -line {^\*C_UNIT .*$} $header unit]} {
            error "eco: $signoff has no capacitance unit"
        }
        regsub -line {^\*C_UNIT .*$} $text $unit copy
        set scaled $::env(RESULTS_DIR)/${stage}_$corner.spef
        set file [open $scaled w]
        puts -nonewline $file $copy
        close $file
        read_spef -corner $corner $scaled
    }
} else {
    estimate_parasitics -global_routing
}
set after [timing_summary]
report_summary after $after $antennas_after

# CHANGE LOG
set file [open $change_log w]
puts $file "ECO of [$block getName] from $source"
puts $file "Constraints $::env(LEVEL_SDC), parasitics from $parasitics."
puts $file "Repairs: [join $repairs {, }]."
puts $file ""
puts $file [format "%-24s %10s %10s" "" before after]
foreach {key label} {
    setup "Setup WNS (ns)" setup_tns "Setup TNS (ns)" hold "Hold WNS (ns)" hold_tns "Hold TNS (ns)"
} {
    puts $file [format "%-24s %10.3f %10.3f" $label [dict get $before $key] [dict get $after $key]]
}
foreach {key label} {slew "Slew violations" capacitance "Capacitance violations" fanout "Fanout violations"} {
    puts $file [format "%-24s %10d %10d" $label [dict get $before $key] [dict get $after $key]]
}
puts $file [format "%-24s %10d %10d" "Antenna violations" $antennas_before $antennas_after]
puts $file [format "%-24s %10s %10d" "Routing violations" - $violations]
puts $file ""
puts $file [format "%-24s %10d" "Cells added" [llength $added]]
puts $file [format "%-24s %10d" "Cells removed" [llength $removed]]
puts $file [format "%-24s %10d" "Cells resized" [llength $resized]]
puts $file [format "%-24s %10d" "Cells moved" [llength $moved]]
puts $file [format "%-24s %10d" "Nets rerouted" [dict size $touched]]
puts $file [format "%-24s %10d" "Other nets moved" $shifted]
puts $file "\nThe cells are listed in $cell_log."
close $file

set file [open $cell_log w]
foreach {title lines} [list ADDED $added REMOVED $removed RESIZED $resized "MOVED (DX DY IN UM)" $moved] {
    puts $file "$title"
    foreach line $lines {
        puts $file "  $line"
    }
}
close $file
puts "eco: wrote $change_log"
