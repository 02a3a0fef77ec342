# CLOCK BALANCE AGAINST THE PARTITIONS
# The tree builder balances a partition's clock pins with the largest
# insertion delay of its view, which is that of clk. For the other clocks
# in BALANCE_CLOCKS the top's registers then come up to 1 ns late at the
# slow corner against the partitions' own registers. The delay buffers on
# their branches are taken out until the top's registers meet the
# partitions' pins plus the insertion delay that the view gives for that
# clock.
set block [ord::get_db_block]
set view [open $::env(BALANCE_VIEW)]
set liberty [read $view]
close $view

proc view_insertion {liberty clock} {
    set start [string first "pin(\"$clock\")" $liberty]
    set arc [string first max_clock_tree_path $liberty $start]
    if {$start < 0 || $arc < 0} {
        error "clock balance: no insertion delay for $clock in $::env(BALANCE_VIEW)"
    }
    regexp -start $arc {values\("([0-9.]+)} $liberty -> delay
    return $delay
}

proc slow_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp {\(\S+ \^\) [rf] ([0-9.\-]+):([0-9.\-]+)} $text -> early late]} {
        error "clock balance: no arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc tree_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

proc tree_path {iterm} {
    set path {}
    while {[set inst [tree_driver $iterm]] ne ""} {
        set path [linsert $path 0 $inst]
        set iterm [lindex [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}] 0]
    }
    return $path
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock $::env(BALANCE_CLOCKS) {
    set insertion [view_insertion $liberty $clock]

    # partition registers and their common branches
    set targets {}
    set shared {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [set pin [$inst findITerm $clock]] eq "NULL"} {
            continue
        }
        lappend targets [expr {[slow_arrival [get_pins [$inst getName]/$clock]] + $insertion}]
        foreach driver [tree_path $pin] {
            dict set shared $driver 1
        }
    }
    set target [expr {[tcl::mathop::+ {*}$targets] / [llength $targets]}]

    # lateness of the top's registers
    set late {}
    set below {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [get_full_name $pin]
        dict set late $name [expr {[slow_arrival $pin] - $target}]
        foreach driver [tree_path [$inst findITerm [get_name $pin]]] {
            dict lappend below $driver $name
        }
    }
    set before [expr {[tcl::mathop::+ {*}[dict values $late]] / [dict size $late]}]

    # delay buffers on the top's own branches, root first
    set candidates {}
    dict for {driver names} $below {
        if {[dict exists $shared $driver] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            continue
        }
        set output [$driver findITerm X]
        if {[llength [[$output getNet] getITerms]] != 2} {
            continue
        }
        lappend candidates [list [llength [tree_path $output]] $driver]
    }
    set removed {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        set driver [lindex $candidate 1]
        set name [$driver getName]
        set delay [expr {[slow_arrival [get_pins $name/X]] - [slow_arrival [get_pins $name/A]]}]
        set names [dict get $below $driver]
        if {[tcl::mathfunc::min {*}[lmap register $names {dict get $late $register}]] < $delay} {
            continue
        }
        foreach register $names {
            dict set late $register [expr {[dict get $late $register] - $delay}]
        }
        lappend removed $name
    }

    # An empty list would strip every buffer of the design.
    if {[llength $removed]} {
        remove_buffers {*}$removed
        estimate_parasitics -placement
    }
    set after {}
    foreach register [dict keys $late] {
        lappend after [expr {[slow_arrival [get_pins $register]] - $target}]
    }
    puts [format "clock balance: %s at the top's registers %.3f ns against the partitions' %.3f ns before, %+.3f after (%+.3f to %+.3f), %d delay buffers removed" \
        $clock [expr {$target + $before}] $target [expr {[tcl::mathop::+ {*}$after] / [llength $after]}] \
        [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] [llength $removed]]
}
