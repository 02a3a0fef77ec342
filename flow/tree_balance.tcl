# CLOCK TREE BALANCE ON THE ROUTED TREE
# The tree builder balances on wires estimated from the placement. In the
# top's crowded north band and its channels the router takes long clock nets
# round other wires, and the top's registers came out spread over 0.7 to 1.3
# ns once routed, where the builder had seen 0.3. Global routes alone still
# left 0.3 ns unseen. The branches of BALANCE_TREE_CLOCK that reach only the
# top's own registers are therefore timed on the extracted wires and evened
# out towards the mean arrival: buffers of late branches are made stronger
# or taken out, and buffers go in ahead of early branches. Every round of
# edits is routed and extracted again before it is judged. Branches that
# reach a partition or an SRAM stay as built.
#
# The script runs after detailed routing, from the routed repair, whose
# read_corner_parasitics it uses.
set block [ord::get_db_block]
set clock_name $::env(BALANCE_TREE_CLOCK)
set gate_cell sg13g2_slgcp_1
set tolerance 0.03
set passes 8

proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp {\(\S+ \^\) [rf] ([0-9.\-]+):([0-9.\-]+)} $text -> early late]} {
        error "tree balance: no arrival at [get_full_name $pin]"
    }
    return $late
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The output of a cell that passes the clock on: a buffer, an inverter or
# a clock gate through its clock pin
proc passed_on {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq $::tree_gate_cell} {
        return [expr {[[$iterm getMTerm] getName] eq "CLK" ? [$inst findITerm GCLK] : ""}]
    }
    if {[$master isSequential] || [$master isBlock]} {
        return ""
    }
    set inputs [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
    set outputs [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        return [lindex $outputs 0]
    }
    return ""
}

# TREE
# Every cell of the tree with its input pin, output pin and loads, the top's
# registers below each, and whether a partition or an SRAM lies below.
proc read_tree {net depth} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lappend loads $iterm
        set output [passed_on $iterm]
        if {$output ne "" && [$output getNet] ne "NULL"} {
            set name [[$iterm getInst] getName]
            dict set ::tree_cells $name [list $iterm $output $depth]
            read_tree [$output getNet] [expr {$depth + 1}]
        } elseif {[[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock]} {
            dict set ::tree_registers [iterm_name $iterm] $iterm
        } else {
            dict set ::tree_fixed [iterm_name $iterm] 1
        }
    }
    dict set ::tree_loads [$net getName] $loads
}

proc load_registers {iterm} {
    set output [passed_on $iterm]
    if {$output eq ""} {
        return [expr {[dict exists $::tree_registers [iterm_name $iterm]] ? [list [iterm_name $iterm]] : {}}]
    }
    return [dict get $::tree_below [[$iterm getInst] getName]]
}

proc load_fixed {iterm} {
    set output [passed_on $iterm]
    if {$output eq ""} {
        return [dict exists $::tree_fixed [iterm_name $iterm]]
    }
    return [dict get $::tree_held [[$iterm getInst] getName]]
}

proc summarize_tree {} {
    set ::tree_below {}
    set ::tree_held {}
    set cells [lsort -integer -decreasing -index 1 \
        [lmap {name entry} $::tree_cells {list $name [lindex $entry 2]}]]
    foreach pair $cells {
        set name [lindex $pair 0]
        set output [lindex [dict get $::tree_cells $name] 1]
        set below {}
        set held 0
        foreach iterm [dict get $::tree_loads [[$output getNet] getName]] {
            lappend below {*}[load_registers $iterm]
            set held [expr {$held || [load_fixed $iterm]}]
        }
        dict set ::tree_below $name $below
        dict set ::tree_held $name $held
    }
}

proc build_tree {} {
    set ::tree_cells {}
    set ::tree_registers {}
    set ::tree_fixed {}
    set ::tree_loads {}
    set root [[[ord::get_db_block] findBTerm $::tree_clock] getNet]
    read_tree $root 0
    summarize_tree
    set ::tree_arrival {}
    dict for {name iterm} $::tree_registers {
        dict set ::tree_arrival $name [late_arrival [get_pins $name]]
    }
}

proc spread {label} {
    set values [dict values $::tree_arrival]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "tree balance %s: %s at %d registers from %.3f to %.3f ns (%.3f), mean %.3f" \
        $label $::tree_clock [llength $values] $low $high [expr {$high - $low}] $mean]
    return $mean
}

proc latest {names} {
    tcl::mathfunc::max {*}[lmap name $names {dict get $::tree_arrival $name}]
}

proc earliest {names} {
    tcl::mathfunc::min {*}[lmap name $names {dict get $::tree_arrival $name}]
}

proc reroute {script} {
    global_route -start_incremental
    uplevel 1 $script
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$::all_args
    read_corner_parasitics 5_2_route_balance
}

set ::tree_clock $clock_name
set ::tree_gate_cell $gate_cell
set_propagated_clock [all_clocks]
build_tree
if {![dict size $::tree_registers]} {
    error "tree balance: $clock_name reaches no register"
}
set target [spread before]

# CELL SIZES
# A buffer whose branch is late as a whole is made stronger, and one whose
# branch is early as a whole weaker, as far as it brings the branch's mean
# nearer the target with every register still within the tolerance of it
# and no clock pin slower than the slowest that the builder left. A buffer
# of a delay chain (one load on a short net) on a late branch comes out
# where that keeps the branch at or after the target. Root first, so that
# one change serves the widest branch.
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set short_net 20

proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc retime {names} {
    foreach name $names {
        dict set ::tree_arrival $name [late_arrival [get_pins $name]]
    }
}

proc mean_of {names} {
    expr {[tcl::mathop::+ {*}[lmap name $names {dict get $::tree_arrival $name}]] / [llength $names]}
}

proc slowest_edge {names} {
    tcl::mathfunc::max {*}[lmap name $names {get_property [get_pins $name] slew_max}]
}

proc tune_sizes {target tolerance sizes short_net slew_limit} {
    set resized 0
    set removed {}
    global_route -start_incremental
    foreach pair [lsort -integer -index 1 [lmap {name entry} $::tree_cells {list $name [lindex $entry 2]}]] {
        set name [lindex $pair 0]
        lassign [dict get $::tree_cells $name] input output
        set master [[[$input getInst] getMaster] getName]
        set below [dict get $::tree_below $name]
        if {[lsearch $sizes $master] < 0 || [dict get $::tree_held $name] || ![llength $below]} {
            continue
        }
        set index [lsearch $sizes $master]
        if {[earliest $below] >= $target + $tolerance} {
            set others [lrange $sizes [expr {$index + 1}] end]
            set ceiling Inf
        } elseif {[latest $below] <= $target - $tolerance} {
            set others [lreverse [lrange $sizes 0 [expr {$index - 1}]]]
            set ceiling [expr {$target + $tolerance}]
        } else {
            continue
        }

        if {[earliest $below] >= $target + $tolerance && [llength [[$output getNet] getITerms]] == 2
            && [net_span [$output getNet]] < $short_net} {
            set delay [expr {[late_arrival [get_pins $name/X]] - [late_arrival [get_pins $name/A]]}]
            if {[earliest $below] - $delay >= $target - $tolerance} {
                foreach register $below {
                    dict set ::tree_arrival $register [expr {[dict get $::tree_arrival $register] - $delay}]
                }
                lappend removed $name
                continue
            }
        }

        set best $master
        set best_gap [expr {abs([mean_of $below] - $target)}]
        foreach size $others {
            replace_cell $name $size
            retime $below
            if {[earliest $below] < $target - $tolerance || [latest $below] > $ceiling
                || [slowest_edge $below] > $slew_limit} {
                continue
            }
            set gap [expr {abs([mean_of $below] - $target)}]
            if {$gap < $best_gap} {
                set best $size
                set best_gap $gap
            }
        }
        replace_cell $name $best
        retime $below
        incr resized [expr {$best ne $master}]
    }
    # An empty list would strip every buffer of the design.
    if {[llength $removed]} {
        remove_buffers {*}$removed
    }
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$::all_args
    read_corner_parasitics 5_2_route_balance
    build_tree
    return [list $resized [llength $removed]]
}

set slew_limit [slowest_edge [dict keys $::tree_registers]]
lassign [tune_sizes $target $tolerance $sizes $short_net $slew_limit] resized removed
spread "after $resized buffers sized and $removed taken out"

# EARLY BRANCHES
# No branch comes earlier than sizing left it, so the early branches are
# brought up to the latest register. Each pass puts one buffer ahead of the
# loads of a net whose registers are all early by more than a buffer's
# delay, highest first, and takes back a buffer that overshoots. A set of
# loads that overshot once is left as it is.
set target [expr {[latest [dict keys $::tree_registers]] - $tolerance}]
set step 0.1
set inserted 0
set refused {}
for {set pass 1} {$pass <= $passes} {incr pass} {
    set added {}
    set moved {}
    set nets [lsort -integer -index 1 [lmap {name entry} $::tree_cells {
        list [[[lindex $entry 1] getNet] getName] [lindex $entry 2]
    }]]
    global_route -start_incremental
    foreach pair $nets {
        set net [$block findNet [lindex $pair 0]]
        set driver [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
        set chosen {}
        set registers {}
        foreach iterm [dict get $::tree_loads [$net getName]] {
            set below [load_registers $iterm]
            if {[load_fixed $iterm] || ![llength $below] || [dict exists $moved [lindex $below 0]]} {
                continue
            }
            if {$target - [latest $below] >= $step} {
                lappend chosen $iterm
                lappend registers {*}$below
            }
        }
        set key [lsort [lmap iterm $chosen {iterm_name $iterm}]]
        if {![llength $chosen] || [dict exists $refused $key]} {
            continue
        }

        set sum_x 0
        set sum_y 0
        set only_cells 1
        foreach iterm $chosen {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            set only_cells [expr {$only_cells && [passed_on $iterm] ne ""}]
        }
        set x [ord::dbu_to_microns [expr {$sum_x / [llength $chosen]}]]
        set y [ord::dbu_to_microns [expr {$sum_y / [llength $chosen]}]]
        set master [[$driver getMaster] getName]
        if {$only_cells && [llength $chosen] <= 2} {
            set master sg13g2_buf_1
        } elseif {![string match sg13g2_buf_* $master]} {
            set master sg13g2_buf_4
        }
        set buffer [insert_buffer -buffer_cell $master -load_pins $key \
            -location [list $x $y] -buffer_name clkbuf_balance -net_name clknet_balance]
        lappend added [list [get_full_name $buffer] $registers $key]
        foreach register $registers {
            dict set moved $register 1
        }
    }
    detailed_placement
    global_route -end_incremental
    if {![llength $added]} {
        break
    }
    detailed_route {*}$::all_args
    read_corner_parasitics 5_2_route_balance
    build_tree

    set undone {}
    foreach entry $added {
        lassign $entry buffer registers key
        if {[latest $registers] > $target + $tolerance} {
            lappend undone $buffer
            dict set refused $key 1
        }
    }
    if {[llength $undone]} {
        reroute {remove_buffers {*}$undone}
        build_tree
    }
    set kept [expr {[llength $added] - [llength $undone]}]
    incr inserted $kept
    spread "pass $pass, $kept of [llength $added] buffers kept"
}
spread "after $inserted buffers inserted"
