# TRUNK MATCH
# The taps and the partitions' clock pins are matched together after the
# balance, on the global routes and again on the extracted wires. A tap
# is matched to the latest tap by its mean register, a partition pin to
# TRUNK_PARTITION_OFFSET after the top's mean at the fast corner. Each gets
# a size and at most one delay cell in the sites kept beside its trunk
# cell: ahead of a tap, behind a partition's driver. The branches are
# never rerouted for it.
#
# Sourced by the tree balance, in its own frame.
set ::trunk_offset $::env(TRUNK_PARTITION_OFFSET)
set ::trunk_leads [dict create {*}$::env(TRUNK_TAP_LEADS)]
set ::trunk_step 0.05                  ;# ns, the least change worth a cell
set ::trunk_tolerance $tolerance
set ::trunk_tap_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::trunk_tap_delays {sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set ::trunk_driver_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::trunk_driver_delays {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

# The trunk's cells and their delay cells count as held for the balance.
# Its sizing otherwise took tap_1 out as a delay buffer with one load, and
# its early branches put buffers ahead of the taps on the branches.
if {[info commands trunk_summarize_tree] eq ""} {
    rename summarize_tree trunk_summarize_tree
    proc summarize_tree {} {
        trunk_summarize_tree
        foreach name [dict keys $::tree_cells] {
            if {[string match clktrunk_* $name] || [string match clkdly_clktrunk_* $name]} {
                dict set ::tree_held $name 1
            }
        }
    }
    summarize_tree
}

proc trunk_master {name} {
    [[[ord::get_db_block] findInst $name] getMaster] getName
}

proc trunk_taps {} {
    lsort [lmap name [dict keys $::tree_cells] {expr {[string match clktrunk_tap_* $name] ? $name : [continue]}}]
}

proc trunk_registers {tap} {
    lmap sink [dict get $::tree_below $tap] {expr {[dict get $::tree_sinks $sink] eq "register" ? $sink : [continue]}}
}

proc trunk_driver {pin} {
    return clktrunk_[lindex [split $pin /] 0]
}

proc trunk_lead {tap} {
    expr {[dict exists $::trunk_leads $tap] ? [dict get $::trunk_leads $tap] : 0.0}
}

proc trunk_mean {names scene} {
    expr {[tcl::mathop::+ {*}[lmap name $names {sink_arrival $name $scene}]] / double([llength $names])}
}

proc trunk_fast_mean {} {
    trunk_mean [sinks_of register] fast
}

proc trunk_sample {names} {
    set every [expr {max(1, [llength $names] / 120)}]
    set sample {}
    for {set index 0} {$index < [llength $names]} {incr index $every} {
        lappend sample [lindex $names $index]
    }
    return $sample
}

proc trunk_edge {names} {
    tcl::mathfunc::max {*}[lmap name $names {get_property [get_pins $name] slew_max}]
}

# The delay cell ahead of a tap or behind a driver, if it has one
proc trunk_delay_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    set nets [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]]
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[string match clkdly_${name}* [[$iterm getInst] getName]]} {
                return [[$iterm getInst] getName]
            }
        }
    }
    return ""
}

# The sites kept beside a trunk cell are freed for its delay cell, which
# is placed there.
proc trunk_add_delay {name load master} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] ne "NULL" && [[$blockage getInstance] getName] eq $name} {
            odb::dbBlockage_destroy $blockage
        }
    }
    set box [$inst getBBox]
    set buffer [insert_buffer -buffer_cell $master -load_pins [list $load] \
        -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name clkdly_$name -net_name clknet_dly_$name]
    return [get_full_name $buffer]
}

proc trunk_report {label} {
    foreach tap [trunk_taps] {
        set names [trunk_registers $tap]
        puts [format "trunk match %s: %s %s, %d registers at %.3f to %.3f ns, mean %.3f" $label $tap \
            [trunk_master $tap] [llength $names] [earliest $names] [latest $names] [mean_of $names]]
    }
    set mean [trunk_fast_mean]
    foreach pin [sinks_of partition] {
        set driver [trunk_driver $pin]
        set delay [trunk_delay_cell $driver]
        puts [format "trunk match %s: %s %s%s, %s at %+.3f ns against the top's mean %.3f at the fast corner" \
            $label $driver [trunk_master $driver] [expr {$delay eq "" ? "" : " with [trunk_master $delay] behind"}] \
            $pin [expr {[sink_arrival $pin fast] - $mean}] $mean]
    }
}

# Tries every pair of sizes for a trunk cell and its delay cell, and keeps
# the pair whose shift of the sample at the scene comes nearest the need.
# Returns the pair with its shift at both corners.
proc trunk_size {cell delay sample base scene need limit cell_sizes delay_sizes} {
    set best [list [trunk_master $cell] [trunk_master $delay]]
    set best_gap Inf
    set best_moved {0.0 0.0}
    foreach cell_size $cell_sizes {
        foreach delay_size $delay_sizes {
            replace_cell $cell $cell_size
            replace_cell $delay $delay_size
            if {[trunk_edge $sample] > $limit} {
                continue
            }
            set moved [list [expr {[trunk_mean $sample slow] - [lindex $base 0]}] \
                [expr {[trunk_mean $sample fast] - [lindex $base 1]}]]
            set gap [expr {abs($need - [lindex $moved [expr {$scene eq "slow" ? 0 : 1}]])}]
            if {$gap < $best_gap} {
                set best [list $cell_size $delay_size]
                set best_gap $gap
                set best_moved $moved
            }
        }
    }
    replace_cell $cell [lindex $best 0]
    replace_cell $delay [lindex $best 1]
    return [concat $best $best_moved]
}

proc trunk_match {label} {
    set taps [trunk_taps]
    set registers [sinks_of register]
    set slow_mean [mean_of $registers]
    set fast_mean [trunk_fast_mean]
    set offsets [dict create]
    foreach pin [sinks_of partition] {
        dict set offsets $pin [expr {[sink_arrival $pin fast] - $fast_mean}]
    }

    # The taps come later where a partition would otherwise stand later
    # than its offset, since a partition can only be delayed.
    set excess [expr {[tcl::mathfunc::max {*}[dict values $offsets]] - $::trunk_offset}]
    set shift [expr {$excess > $::trunk_tolerance ? $excess * $slow_mean / $fast_mean : 0.0}]
    set target [expr {[tcl::mathfunc::max {*}[lmap tap $taps {expr {[mean_of [trunk_registers $tap]] + [trunk_lead $tap]}}]] + $shift}]
    puts [format "trunk match %s: taps to %.3f ns at the slow corner, %.3f for the partitions" $label $target $shift]

    set early [dict create]
    set limit [trunk_edge $registers]
    foreach tap $taps {
        set names [trunk_registers $tap]
        set need [expr {$target - [trunk_lead $tap] - [mean_of $names]}]
        if {$need >= $::trunk_step} {
            set sample [trunk_sample $names]
            dict set early $tap [list $need $sample [trunk_mean $sample slow] [trunk_mean $sample fast] \
                [llength $names]]
        }
    }
    global_route -start_incremental
    dict for {tap entry} $early {
        if {[trunk_delay_cell $tap] eq ""} {
            trunk_add_delay $tap $tap/A sg13g2_dlygate4sd1_1
        }
    }
    detailed_placement
    global_route -end_incremental
    tree_refresh
    build_tree

    set moved_fast 0.0
    global_route -start_incremental
    dict for {tap entry} $early {
        lassign $entry need sample slow fast count
        set choice [trunk_size $tap [trunk_delay_cell $tap] $sample [list $slow $fast] slow $need \
            [expr {max($limit, [trunk_edge $sample])}] \
            $::trunk_tap_sizes $::trunk_tap_delays]
        set moved_fast [expr {$moved_fast + [lindex $choice 3] * $count}]
        puts [format "trunk match %s: %s %.3f ns early, %s ahead of %s, %+.3f ns at the slow corner and %+.3f at the fast" \
            $label $tap $need [lindex $choice 1] [lindex $choice 0] [lindex $choice 2] [lindex $choice 3]]
    }
    detailed_placement
    global_route -end_incremental
    set moved_fast [expr {$moved_fast / [llength $registers]}]

    # The partitions against the top's mean as the taps have moved it. A
    # partition pin may take twice the registers' slowest edge, since only
    # weaker cells delay it further.
    set late [dict create]
    dict for {pin offset} $offsets {
        set need [expr {$::trunk_offset - ($offset - $moved_fast)}]
        if {$need >= $::trunk_step} {
            dict set late $pin [list $need [sink_arrival $pin slow] [sink_arrival $pin fast]]
        }
    }
    if {[dict size $late]} {
        global_route -start_incremental
        dict for {pin entry} $late {
            set driver [trunk_driver $pin]
            if {[trunk_delay_cell $driver] eq ""} {
                trunk_add_delay $driver $pin sg13g2_buf_1
            }
        }
        detailed_placement
        global_route -end_incremental
        tree_refresh
        build_tree

        global_route -start_incremental
        dict for {pin entry} $late {
            lassign $entry need slow fast
            set driver [trunk_driver $pin]
            set choice [trunk_size $driver [trunk_delay_cell $driver] [list $pin] [list $slow $fast] fast $need \
                [expr {max(2 * $limit, [trunk_edge [list $pin]])}] $::trunk_driver_sizes $::trunk_driver_delays]
            puts [format "trunk match %s: %s %+.3f ns to go at the fast corner, %s behind %s, %+.3f ns at the slow corner and %+.3f at the fast" \
                $label $driver $need [lindex $choice 1] [lindex $choice 0] [lindex $choice 2] [lindex $choice 3]]
        }
        detailed_placement
        global_route -end_incremental
    }
    tree_refresh
    build_tree
}

# A partition clock pin that a repair took off its driver goes back.
proc trunk_drivers_back {} {
    set block [ord::get_db_block]
    set moved {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(BALANCE_PARTITION)} {
            continue
        }
        set driver [$block findInst clktrunk_[$inst getName]]
        set pin [$inst findITerm $::env(CLOCK_TRUNK_CLOCK)]
        set delay [trunk_delay_cell [$driver getName]]
        set net [[[$block findInst [expr {$delay eq "" ? [$driver getName] : $delay}]] findITerm X] getNet]
        if {[$pin getNet] ne $net} {
            $pin disconnect
            $pin connect $net
            lappend moved [$inst getName]
        }
    }
    if {[llength $moved]} {
        reroute {}
        build_tree
    }
    puts "trunk match: [llength $moved] partition clock pins moved back onto their drivers [join $moved {, }]"
}

proc trunk_partitions {} {
    set stage [expr {$::tree_routed ? "extracted wires" : "global routes"}]
    trunk_report "$stage, before the match"
    trunk_match $stage
    trunk_report "$stage, after the match"
    spread after
}

trunk_drivers_back
trunk_report [expr {$::tree_routed ? "extracted wires" : "global routes"}]
