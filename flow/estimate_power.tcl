# Power estimate of a clock-tree database on a simulated workload
# (flow/estimate.mk), with the same breakdown as sign-off's power check.
#
# ESTIMATE_STEP=groups: reads the mode's SDC and writes the group of each
#   clock-network and sequential instance (groups.txt) and the ports'
#   drivers and loads (ports.sdc), as sign-off's clock session does.
# ESTIMATE_STEP=power: a session with only those drivers and loads and all
#   activity from the workload's SAIF, parasitics estimated from
#   placement; writes instances.tsv and prints the figures.
#
# ESTIMATE_DB, ESTIMATE_LIBS (cells first, macros last), ESTIMATE_SDC,
# ESTIMATE_RC (layer and wire RC), ESTIMATE_OUT (folder), and for the power
# step ESTIMATE_ACTIVITY, the nets' activity that flow/estimate_saif.py
# writes.
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}
proc plain {object} { string map {\\ {}} [get_full_name $object] }

if {[catch {
    set step [need ESTIMATE_STEP]
    set out [need ESTIMATE_OUT]
    set db [need ESTIMATE_DB]
    if {![file isfile $db]} { error "no database $db" }

    # A macro's clocked outputs take the activity that the workload gives
    # them, as in sign-off, so their arcs are read as combinational.
    set index 0
    foreach lib [need ESTIMATE_LIBS] {
        if {[string match RM_IHPSG13_* [file tail $lib]]} {
            set in [open $lib]; set text [read $in]; close $in
            regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text {timing_type : combinational} text
            set lib [file join $out macro$index.lib]
            set copy [open $lib w]; puts -nonewline $copy $text; close $copy
            incr index
        }
        read_liberty $lib
    }
    read_db $db
    set_cmd_units -time ns -capacitance pF -resistance kOhm

    if {$step eq "groups"} {
        set ::env(SIGNOFF_MODE) [need ESTIMATE_MODE]
        source [need ESTIMATE_SDC]
        foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
        write_sdc -digits 9 [file join $out mode.sdc]
        set groups [open [file join $out groups.txt] w]
        foreach inst [all_registers -cells] { puts $groups "sequential [plain $inst]" }
        foreach pin [get_pins -hierarchical * -filter {direction == output}] {
            if {[llength [get_property $pin clocks]]} { puts $groups "clock [plain [$pin instance]]" }
        }
        close $groups
        # Drivers and loads of the ports, from the mode's SDC
        set in [open [file join $out mode.sdc]]; set text [string map [list "\\\n" " "] [read $in]]; close $in
        set ports [open [file join $out ports.sdc] w]
        foreach line [split $text \n] {
            if {[regexp {^set_(load|drive|driving_cell|input_transition) .*\[get_ports } $line]} { puts $ports $line }
        }
        close $ports
        puts "ESTIMATE groups written"
    } elseif {$step eq "power"} {
        source [need ESTIMATE_RC]
        estimate_parasitics -placement
        source [file join $out ports.sdc]
        # Each pin takes its net's activity in the workload, as in sign-off.
        namespace eval ::estimate {}
        set activity [need ESTIMATE_ACTIVITY]
        if {![file isfile $activity]} { error "no activity $activity" }
        source $activity
        foreach net [get_nets *] {
            set name [plain $net]
            if {![info exists ::estimate::activity($name)]} continue
            lassign $::estimate::activity($name) density duty
            # Transitions a second, given a nanosecond at a time
            set density [expr {$density * 1e-9}]
            set pins [get_pins -quiet -of_objects $net]
            if {[llength $pins]} { set_power_activity -pins $pins -density $density -duty $duty }
            set inputs [get_ports -quiet -of_objects $net -filter {direction == input}]
            if {[llength $inputs]} { set_power_activity -input_ports $inputs -density $density -duty $duty }
        }
        # Macros by their LEF class, as sign-off groups them
        set macros [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} { dict set macros [string map {\\ {}} [$inst getName]] 1 }
        }

        set group_of [dict create]
        set in [open [file join $out groups.txt]]
        foreach line [split [read $in] \n] {
            if {[llength $line] == 2} { dict set group_of [lindex $line 1] [lindex $line 0] }
        }
        close $in
        set sums [dict create internal 0 switching 0 leakage 0 clock 0 sequential 0 combinational 0 macro 0 pad 0]
        set table [open [file join $out instances.tsv] w]
        puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
        set pins 0
        set unannotated 0
        set left [open [file join $out unannotated.txt] w]
        foreach inst [sta::network_leaf_instances] {
            set name [plain $inst]
            set cell [get_property $inst ref_name]
            set power [sta::instance_power $inst [sta::cmd_scene]]
            puts $table [join [list $name $cell {*}$power] \t]
            foreach part {internal switching leakage} value [lrange $power 0 2] { dict set sums $part [expr {[dict get $sums $part] + $value}] }
            if {[dict exists $macros $name]} {
                set group macro
            } elseif {[dict exists $group_of $name]} {
                set group [dict get $group_of $name]
            } else {
                set group combinational
            }
            dict set sums $group [expr {[dict get $sums $group] + [lindex $power 3]}]
            foreach pin [get_pins -quiet -of_objects $inst] {
                if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [$inst liberty_cell] eq "NULL"} continue
                incr pins
                if {[lindex [get_property $pin activity] 2] ne "user"} { incr unannotated; puts $left [plain $pin] }
            }
        }
        close $table
        close $left
        set total [expr {[dict get $sums internal] + [dict get $sums switching] + [dict get $sums leakage]}]
        puts [format "ESTIMATE power_mw %.4f" [expr {$total * 1e3}]]
        foreach part {internal switching leakage clock sequential combinational macro pad} {
            puts [format "ESTIMATE %s_power_mw %.4f" $part [expr {[dict get $sums $part] * 1e3}]]
        }
        puts [format "ESTIMATE annotated_pins_pct %.2f" [expr {$pins ? 100.0 * ($pins - $unannotated) / $pins : 0}]]
        puts "ESTIMATE pins $pins"
        puts [format "ESTIMATE workload_ns %.3f" $::estimate::workload_ns]
    } else {
        error "ESTIMATE_STEP is groups or power, not $step"
    }
} message]} {
    puts "Error: $message"
    exit 1
}
