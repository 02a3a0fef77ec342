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

# Number in the line of a report that matches the pattern, or an error.
proc count_in {text pattern} {
    if {![regexp $pattern $text -> count]} {
        error "flat_timing: no line matching '$pattern' in\n$text"
    }
    return $count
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
# The top's SPEF ends at the partition pins, and each partition's SPEF is
# read into every instance.
set text [captured {
    read_spef [existing [required CHECK_TOP_SPEF]]
    foreach instance $instances {
        read_spef -path $instance [existing [required CHECK_PARTITION_SPEF]]
    }
}]
set strays [regexp -all -line {not found} $text]
set unannotated [count_in [captured { report_parasitic_annotation }] {Found (\d+) unannotated drivers}]

# CONSTRAINTS
# The top's constraints name ports only, so they hold in the flat design.
set ::clock_tree_built [expr {[info exists ::env(CHECK_CLOCK_TREE)] && $::env(CHECK_CLOCK_TREE)}]
set text [captured { read_sdc [existing [required CHECK_SDC]] }]
set unmatched [regexp -all -line {not found|matches nothing} $text]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# REPORTS
puts "Flat timing of $top with [join $instances {, }] in $mode mode at the $corner corner,\
    clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
puts "$unannotated drivers without parasitics, $strays SPEF names and $unmatched constraint lines that match nothing\n"
report_checks -path_delay $side -format end -group_path_count 5 -digits 3
report_checks -path_delay $side -fields {fanout cap slew} -digits 3
set worst [worst_slack -$side]
set total [total_negative_slack -$side]

# VERDICT
set summary [format "worst %s slack %.3f ns, total negative %.3f ns" $check $worst $total]
set failures {}
if {$worst < 0} {
    lappend failures "negative $check slack"
}
if {$unannotated > 0} {
    lappend failures "$unannotated drivers without parasitics"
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
