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

# Slack, startpoint and endpoint of the worst path that find_timing_paths
# selects, over every path group. The paths themselves are taken apart at
# once, because the next search frees them.
proc worst_path {args} {
    set worst {}
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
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

# LIBRARIES
# clk and ring_clk have no common period, which every crossing path reports.
suppress_message STA 1010
define_corners slow fast
foreach lib [existing [required CHECK_SLOW_LIBS]] {
    read_liberty -corner slow $lib
}
foreach lib [existing [required CHECK_FAST_LIBS]] {
    read_liberty -corner fast $lib
}

# LAYOUT
set design [existing [required CHECK_DESIGN]]
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef [existing [required CHECK_LEFS]] {
        read_lef $lef
    }
    read_def $design
}

# PARASITICS
# A routed level comes with its SPEF and a built clock tree. A placed one
# gets parasitics estimated from placement, and ideal clocks.
set spef [optional CHECK_SPEF ""]
set ::clock_tree_built [optional CHECK_CLOCK_TREE [expr {$spef ne ""}]]
if {$spef ne ""} {
    read_spef -corner slow [existing $spef]
    read_spef -corner fast $spef
    set parasitics "SPEF [file tail $spef]"
} else {
    source [required PLATFORM_DIR]/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
read_sdc [existing [required CHECK_SDC]]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
# The specification's margin of 0.35 ns can be tightened, never loosened.
set limit [expr {max(0.35, [optional CHECK_SETUP_LIMIT 0.35])}]

# SRAM PINS
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {![llength $macros]} {
    error "sram_slack: no SRAM instance in $design"
}

set block [current_design]
puts "SRAM pin slack of $block in func mode, parasitics $parasitics, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
puts "Setup at the slow corner against [format %.2f $limit] ns, hold at the fast corner (ns)"
puts [format "%-48s %8s %8s %8s" Instance "Setup in" "out" "Hold in"]

set failures {}
set worst_setup {}
foreach macro [lsort [lmap cell $macros {get_full_name $cell}]] {
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
        if {![string match *CLK [get_name $pin]]} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins -of_objects [get_cells $macro] -filter "direction == output"]

    set setup_in [worst_path -to $inputs -path_delay max -scenes slow]
    set setup_out [worst_path -through $outputs -path_delay max -scenes slow]
    set hold_in [worst_path -to $inputs -path_delay min -scenes fast]
    puts [format "%-48s %8s %8s %8s" $macro [slack_of $setup_in] [slack_of $setup_out] [slack_of $hold_in]]

    foreach {side path} [list into $setup_in out $setup_out] {
        if {![llength $path]} {
            lappend failures "no timed path $side $macro"
            continue
        }
        lassign $path slack start end
        if {![llength $worst_setup] || $slack < [lindex $worst_setup 0]} {
            set worst_setup $path
        }
        if {$slack < $limit} {
            lappend failures "$macro: setup [slack_of $path] ns $side, from $start to $end"
        }
    }
}

# WORST PATH
if {[llength $worst_setup]} {
    lassign $worst_setup slack start end
    puts "\nWorst setup path at an SRAM pin:"
    report_checks -path_delay max -scenes slow -from $start -to $end -fields {fanout cap slew} -digits 3
}

# VERDICT
foreach failure $failures {
    puts "sram_slack $block: $failure"
}
if {[llength $failures]} {
    puts "sram_slack $block: FAIL, [llength $failures] findings"
    exit 1
}
puts "sram_slack $block: PASS, worst setup [slack_of $worst_setup] ns"
exit 0
