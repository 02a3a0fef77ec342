proc required {variable} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
        error "sram_slack: $variable is not set"
    }
    return $::env($variable)
}

proc optional {variable default} {
    if {[info exists ::env($variable)] && [string trim $::env($variable)] ne ""} {
        return $::env($variable)
    }
    return $default
}

proc existing {files} {
    foreach file $files {
        if {![file exists $file]} {
            error "sram_slack: $file is missing"
        }
    }
    return $files
}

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
        error "sram_slack: no annotation report"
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

# Slack, startpoint and endpoint of the worst path that find_timing_paths
# selects, over every path group. The paths themselves are taken apart at
# once, because the next search frees them.
proc worst_path {args} {
    set worst {}
    foreach path [find_timing_paths {*}$args -path_delay $::side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

proc slack_of {path} {
    if {![llength $path]} {
        return "-"
    }
    return [format %.3f [lindex $path 0]]
}

# Setup is judged at the slow corner against the margin, and hold at the
# fast one against zero, one corner a session.
set corner [required CHECK_CORNER]
if {$corner ni {slow fast}} {
    error "sram_slack: unknown corner $corner"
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
# The top is timed flat, with the partition's netlist in every instance.
set block [required CHECK_TOP]
set partition [optional CHECK_PARTITION ""]
read_verilog [existing [required CHECK_TOP_NETLIST]]
if {$partition ne ""} {
    read_verilog [existing [required CHECK_PARTITION_NETLIST]]
}
link_design $block

set instances {}
if {$partition ne ""} {
    set instances [lsort [lmap cell [get_cells -filter "ref_name == $partition"] {get_full_name $cell}]]
    if {![llength $instances]} {
        error "sram_slack: $block holds no instance of $partition"
    }
}

# PARASITICS
set spef [existing [required CHECK_TOP_SPEF]]
set partition_spef [expr {[llength $instances] ? [existing [required CHECK_PARTITION_SPEF]] : ""}]
set text [captured {
    read_spef $spef
    foreach instance $instances {
        read_spef -path $instance $partition_spef
    }
}]
set strays [regexp -all -line {not found} $text]

# CONSTRAINTS
# The constraints take the grade's clk period from CLK_PERIOD, and would
# fall back to the faster grade's without it.
set grade_period [required CLK_PERIOD]

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [existing [required CHECK_SDC]]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

set bare [unannotated_drivers]
set unannotated [llength $bare]
set allowed [required CHECK_UNANNOTATED_LIMIT]

# The specification's margin of 0.35 ns can be tightened, never loosened.
set limit 0.0
if {$check eq "setup"} {
    set limit [expr {max(0.35, [optional CHECK_SETUP_LIMIT 0.35])}]
}

# SRAM PINS
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {![llength $macros]} {
    error "sram_slack: no SRAM instance in $block"
}

if {[llength $instances]} {
    puts "\nSRAM pin slack of $block with $partition in [join $instances {, }] in func mode at the $corner corner, clk $grade_period ns"
    puts "Parasitics: [file normalize $spef], [file normalize $partition_spef] in each instance"
} else {
    puts "\nSRAM pin slack of $block in func mode at the $corner corner, clk $grade_period ns"
    puts "Parasitics: [file normalize $spef]"
}
puts "$unannotated drivers without parasitics (at most $allowed), $strays SPEF names that match nothing"
puts "[string totitle $check] slack in ns, against [format %.2f $limit] ns"
puts [format "%-48s %8s %8s" Instance "Into" "Out of"]

set failures {}
if {$unannotated > $allowed} {
    lappend failures "$unannotated drivers without parasitics, such as [lindex $bare 0]"
}
if {$strays > 0} {
    lappend failures "$strays SPEF names match nothing in the netlist"
}

set worst_slack {}
foreach macro [lsort [lmap cell $macros {get_full_name $cell}]] {
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
        if {![string match *CLK [get_name $pin]]} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins -of_objects [get_cells $macro] -filter "direction == output"]

    set into [worst_path -to $inputs]
    set out [worst_path -through $outputs]
    puts [format "%-48s %8s %8s" $macro [slack_of $into] [slack_of $out]]

    foreach {direction path} [list into $into out $out] {
        if {![llength $path]} {
            lappend failures "no timed path $direction $macro"
            continue
        }
        lassign $path slack start end
        if {![llength $worst_slack] || $slack < [lindex $worst_slack 0]} {
            set worst_slack $path
        }
        if {$slack < $limit} {
            lappend failures "$macro: $check [slack_of $path] ns $direction, from $start to $end"
        }
    }
}

# WORST PATH
if {[llength $worst_slack]} {
    lassign $worst_slack slack start end
    puts "\nWorst $check path at an SRAM pin:"
    report_checks -path_delay $side -from $start -to $end -fields {fanout cap slew} -digits 3
}

# VERDICT
foreach failure $failures {
    puts "sram_slack $block $corner: $failure"
}
if {[llength $failures]} {
    puts "sram_slack $block $corner: FAIL, [llength $failures] findings"
    exit 1
}
puts "sram_slack $block $corner: PASS, worst $check [slack_of $worst_slack] ns"
exit 0
