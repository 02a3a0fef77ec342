proc required {variable} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
        error "flat_timing: $variable is not set"
    }
    return $::env($variable)
}

proc existing {files} {
    foreach file $files {
        if {![file exists $file]} {
            error "flat_timing: $file is missing"
        }
    }
    return $files
}

# Output of a script, which is printed as well. Errors pass through, unlike
# with_output_to_variable, which drops them.
proc captured {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} result options]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} {
        return -options $options $result
    }
    return $text
}

# Drivers of loaded nets that the SPEF left bare, wholly or in part. A port
# that nothing reads drives an empty net, which needs no parasitics.
proc unannotated_drivers {} {
    set text [captured { report_parasitic_annotation -report_unannotated }]
    if {[regexp -all {Found \d+ (?:partially )?unannotated drivers} $text] != 2} {
        error "flat_timing: no annotation report"
    }
    set bare {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        if {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } elseif {[llength [get_pins -quiet $name]]} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } else {
            lappend bare $name
            continue
        }
        if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
                || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
            lappend bare $name
        }
    }
    return $bare
}

# One corner a session, as sign-off times them: setup is judged at the slow
# corner and hold at the fast one.
set mode [required SIGNOFF_MODE]
if {$mode ni {func shift mbist}} {
    error "flat_timing: unknown mode $mode"
}
set corner [required CHECK_CORNER]
if {$corner ni {slow fast}} {
    error "flat_timing: unknown corner $corner"
}
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]

# LIBRARIES
# clk and ring_clk have no common period, which every crossing path reports.
suppress_msg 1010
foreach lib [existing [required CHECK_LIBS]] {
    read_liberty $lib
}

# NETLISTS
read_verilog [existing [required CHECK_TOP_NETLIST]]
read_verilog [existing [required CHECK_PARTITION_NETLIST]]
set top [required CHECK_TOP]
set partition [required CHECK_PARTITION]
link_design $top

set instances [lsort [lmap cell [get_cells -filter "ref_name == $partition"] {get_full_name $cell}]]
if {![llength $instances]} {
    error "flat_timing: $top holds no instance of $partition"
}

# PARASITICS
# The top's SPEF ends at the partition pins, and the partition's SPEF is read
# into every instance.
set top_spef [existing [required CHECK_TOP_SPEF]]
set partition_spef [existing [required CHECK_PARTITION_SPEF]]
set text [captured {
    read_spef $top_spef
    foreach instance $instances {
        read_spef -path $instance $partition_spef
    }
}]
set strays [regexp -all -line {not found} $text]

# CONSTRAINTS
# The constraints take the grade's clk period from CLK_PERIOD, and would
# fall back to the faster grade's without it.
set grade_period [required CLK_PERIOD]

# Read after the parasitics, as sign-off does. The top's ports count from
# the reference pins of the top's own sign-off run.
source [file join [file dirname [info script]] reference_pins.tcl]
take_reference_pins
set ::clock_tree_built 1
set text [captured { read_sdc [existing [required CHECK_SDC]] }]
set unmatched [regexp -all -line {not found|matches nothing} $text]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ANNOTATION
set bare [unannotated_drivers]
set unannotated [llength $bare]
set allowed [required CHECK_UNANNOTATED_LIMIT]

# REPORTS
puts "\nFlat timing of $top with [join $instances {, }] in $mode mode at the $corner corner, clk $grade_period ns"
puts "Parasitics: [file normalize $top_spef], [file normalize $partition_spef] in each instance"
puts "$unannotated drivers without parasitics (at most $allowed), $strays SPEF names\
    and $unmatched constraint lines that match nothing\n"
report_checks -path_delay $side -format end -group_path_count 5 -digits 3
report_checks -path_delay $side -fields {fanout cap slew} -digits 3
set worst [worst_slack -$side]
set total [total_negative_slack -$side]

# CLOCK ARRIVALS
# In functional mode, where both levels' trees are timed as built
if {$mode eq "func"} {
    source [file join [file dirname [info script]] clock_arrivals.tcl]
    report_clock_arrivals $instances $side
}

# WORST PATHS
puts "flat_timing $mode $corner: worst $check paths"
set paths [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 2] {
    puts [format "flat_timing %8.3f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# VERDICT
set summary [format "worst %s slack %.3f ns, total negative %.3f ns" $check $worst $total]
set failures {}
if {$worst < 0} {
    lappend failures "negative $check slack"
}
if {$unannotated > $allowed} {
    lappend failures "$unannotated drivers without parasitics, such as [lindex $bare 0]"
}
if {$strays > 0} {
    lappend failures "$strays SPEF names match nothing in the netlist"
}
if {$unmatched > 0} {
    lappend failures "$unmatched constraint lines match nothing in the netlist"
}
if {[llength $failures]} {
    puts "flat_timing $mode $corner: FAIL, [join $failures {, }]: $summary"
    exit 1
}
puts "flat_timing $mode $corner: PASS, $summary"
exit 0
