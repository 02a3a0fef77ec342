# CLOCK TREE BALANCE ON THE ROUTES
# The tree builder balances on wires estimated from the placement. Once
# routed, the long clock nets of the top's north band and channels left its
# registers spread over 0.7 to 1.3 ns where the builder had seen 0.3, and
# later than the partitions' registers, so that hold repair padded every
# partition output. Every sink of BALANCE_TREE_CLOCK is therefore timed on
# its routes: the top's registers, the SRAMs' clock pins and each
# partition's clock pin plus the insertion delay of its view. Late branches
# are brought down first; early ones then get buffers ahead of them. Each
# round of edits is routed again before it is judged.
#
# Sourced on the global routes and again on the extracted wires by the
# routed repair, which sets tree_routed and gives read_corner_parasitics.
set block [ord::get_db_block]
set clock_name $::env(BALANCE_TREE_CLOCK)
set gate_cell sg13g2_slgcp_1
set tolerance 0.03                 ;# ns either side of a target
set passes 8

proc late_arrival {pin {scene slow}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {![regexp {\(\S+ \^\) [rf] ([0-9.\-]+):([0-9.\-]+)} $text -> early late]} {
        error "tree balance: no arrival at [get_full_name $pin]"
    }
    return $late
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The insertion delay that a partition's view gives its clock pin: the
# latest path of its tree, at the smallest input slew
proc view_insertion {file clock} {
    set channel [open $file]
    set liberty [read $channel]
    close $channel
    set start [string first "pin(\"$clock\")" $liberty]
    set arc [string first max_clock_tree_path $liberty $start]
    if {$start < 0 || $arc < 0 || ![regexp -start $arc {values\("([0-9.]+)} $liberty -> insertion]} {
        error "tree balance: no insertion delay for $clock in $file"
    }
    return $insertion
}
set ::tree_insertion [dict create \
    slow [view_insertion $::env(BALANCE_VIEW) $clock_name] \
    fast [view_insertion $::env(BALANCE_FAST_VIEW) $clock_name]]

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

# SINKS
# A register, an SRAM's clock pin or a partition's clock pin. A cell with
# no output on a clock net (an antenna diode) is no sink. Any other load
# holds the branch above it as built.
proc sink_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $::env(BALANCE_PARTITION)} {
        return partition
    }
    if {[$master isBlock]} {
        return sram
    }
    if {[$master isSequential]} {
        return register
    }
    if {![llength [lmap other [[$iterm getInst] getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]]} {
        return none
    }
    return fixed
}

# TREE
# Every cell of the tree with its input pin, output pin and depth, the
# sinks below each, and whether a load that is no sink lies below.
proc read_tree {net depth} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set output [passed_on $iterm]
        if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend loads $iterm
            dict set ::tree_cells [[$iterm getInst] getName] [list $iterm $output $depth]
            read_tree [$output getNet] [expr {$depth + 1}]
            continue
        }
        set kind [sink_kind $iterm]
        if {$kind eq "none"} {
            continue
        }
        lappend loads $iterm
        if {$kind eq "fixed"} {
            dict set ::tree_fixed [iterm_name $iterm] 1
        } else {
            dict set ::tree_sinks [iterm_name $iterm] $kind
        }
    }
    dict set ::tree_loads [$net getName] $loads
}

proc load_sinks {iterm} {
    set output [passed_on $iterm]
    if {$output eq ""} {
        return [expr {[dict exists $::tree_sinks [iterm_name $iterm]] ? [list [iterm_name $iterm]] : {}}]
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
            lappend below {*}[load_sinks $iterm]
            set held [expr {$held || [load_fixed $iterm]}]
        }
        dict set ::tree_below $name $below
        dict set ::tree_held $name $held
    }
}

# A sink's arrival at the slow corner: a partition's registers take the
# clock at the pin plus the insertion delay of its view.
proc sink_arrival {name {scene slow}} {
    set arrival [late_arrival [get_pins $name] $scene]
    if {[dict get $::tree_sinks $name] eq "partition"} {
        set arrival [expr {$arrival + [dict get $::tree_insertion $scene]}]
    }
    return $arrival
}

proc build_tree {} {
    set ::tree_cells {}
    set ::tree_sinks {}
    set ::tree_fixed {}
    set ::tree_loads {}
    set root [[[ord::get_db_block] findBTerm $::tree_clock] getNet]
    read_tree $root 0
    summarize_tree
    set ::tree_arrival {}
    foreach name [dict keys $::tree_sinks] {
        dict set ::tree_arrival $name [sink_arrival $name]
    }
}

proc sinks_of {kind} {
    dict keys [dict filter $::tree_sinks value $kind]
}

proc spread {label} {
    set line {}
    foreach kind {register sram partition} {
        set values [lmap name [sinks_of $kind] {dict get $::tree_arrival $name}]
        if {![llength $values]} {
            continue
        }
        lappend line [format "%d %s pins %.3f to %.3f ns, mean %.3f" [llength $values] $kind \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    puts "tree balance $label: $::tree_clock at [join $line {; }]"
}

proc latest {names} {
    tcl::mathfunc::max {*}[lmap name $names {dict get $::tree_arrival $name}]
}

proc earliest {names} {
    tcl::mathfunc::min {*}[lmap name $names {dict get $::tree_arrival $name}]
}

proc mean_of {names} {
    expr {[tcl::mathop::+ {*}[lmap name $names {dict get $::tree_arrival $name}]] / [llength $names]}
}

proc tree_refresh {} {
    if {$::tree_routed} {
        detailed_route {*}$::all_args
        read_corner_parasitics 5_2_route_balance
    } else {
        estimate_parasitics -global_routing
    }
}

proc reroute {script} {
    global_route -start_incremental
    uplevel 1 $script
    detailed_placement
    global_route -end_incremental
    tree_refresh
}

set ::tree_clock $clock_name
set ::tree_gate_cell $gate_cell
set_propagated_clock [all_clocks]
build_tree
if {![llength [sinks_of register]]} {
    error "tree balance: $clock_name reaches no register"
}
if {![llength [sinks_of partition]]} {
    error "tree balance: $clock_name reaches no $::env(BALANCE_PARTITION)"
}
spread before

# TRUNK
# A trunk built in the floorplan has a match of its own, which takes the
# place of the partition step and, on the extracted wires, of every step
# below.
if {[info exists ::env(TRUNK_MATCH_TCL)]} {
    source $::env(TRUNK_MATCH_TCL)
    if {$::tree_routed} {
        trunk_partitions
        return
    }
}

# LATE BRANCHES DOWN
# Each 0.1 ns of insertion delay costs on-chip variation and clock power,
# so late branches come down before early ones go up. A buffer whose
# sinks are all late against the mean is made stronger, and one whose sinks
# are all early weaker, as far as that brings their mean nearer the target
# with every sink within the tolerance of it and no clock pin slower than
# the slowest that the builder left. A buffer of a delay chain (one load on
# a short net) above late sinks comes out where they stay at or after the
# target. Root first, so that one change serves the widest branch.
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set short_net 20                   ;# um, the longest net of a delay chain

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
        dict set ::tree_arrival $name [sink_arrival $name]
    }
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
        set below [lmap sink [dict get $::tree_below $name] {
            expr {[dict get $::tree_sinks $sink] eq "sram" ? [continue] : $sink}
        }]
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
                foreach sink $below {
                    dict set ::tree_arrival $sink [expr {[dict get $::tree_arrival $sink] - $delay}]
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
    tree_refresh
    build_tree
    return [list $resized [llength $removed]]
}

# TAP DELAYS
# On the extracted wires the taps no longer arrive together. The tree below
# one tap stays where the global routes put it while the others come out up
# to 0.2 ns earlier, and most buffers later put on their early branches
# overshoot. Each tap is therefore matched to the latest one before the
# other steps, by its 90th percentile register. A tap early by a buffer's
# delay gets a buffer ahead of it, and the taps and those buffers are then
# sized against the extraction, which leaves every wire as routed.
# The partition step below still moves cells in the north band and leaves
# one tap up to 0.1 ns late. Matching the taps after it instead left the
# partitions 0.28 ns early, and hold repair padded their outputs.
proc tap_registers {tap} {
    lmap sink [dict get $::tree_below $tap] {expr {[dict get $::tree_sinks $sink] eq "register" ? $sink : [continue]}}
}

proc tap_late {names} {
    set values [lsort -real [lmap name $names {dict get $::tree_arrival $name}]]
    lindex $values [expr {[llength $values] * 9 / 10}]
}

proc tap_sample {names} {
    set every [expr {max(1, [llength $names] / 120)}]
    set sample {}
    for {set index 0} {$index < [llength $names]} {incr index $every} {
        lappend sample [lindex $names $index]
    }
    return $sample
}

proc tap_loads {cell} {
    set net [[[[ord::get_db_block] findInst $cell] findITerm X] getNet]
    lmap other [$net getITerms] {expr {[$other isInputSignal] ? [iterm_name $other] : [continue]}}
}

# Only a tree with a trunk has taps.
set taps [lsort [lmap name [dict keys $::tree_cells] {expr {[string match clktap_* $name] ? $name : [continue]}}]]
if {$::tree_routed && [llength $taps]} {
    set tap_step 0.1                   ;# ns, a buffer's delay at the slow corner
    set tap_limit [slowest_edge [sinks_of register]]
    set tap_target [tcl::mathfunc::max {*}[lmap tap $taps {tap_late [tap_registers $tap]}]]

    set ahead {}
    global_route -start_incremental
    foreach tap $taps {
        if {$tap_target - [tap_late [tap_registers $tap]] < $tap_step} {
            continue
        }
        lassign [[$block findInst $tap] getLocation] x y
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $tap/A] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clkbuf_tap -net_name clknet_tap]
        dict set ahead $tap [get_full_name $buffer]
    }
    detailed_placement
    global_route -end_incremental
    if {[dict size $ahead]} {
        tree_refresh
        build_tree
    }
    spread [format "after %d buffers ahead of the taps" [dict size $ahead]]

    set reference [lmap tap $taps {expr {[dict exists $ahead $tap] ? [continue] : $tap}}]
    set tap_target [tcl::mathfunc::max {*}[lmap tap $reference {tap_late [tap_registers $tap]}]]
    set tap_sizes {}
    global_route -start_incremental
    foreach tap $taps {
        set names [tap_registers $tap]
        if {abs($tap_target - [tap_late $names]) < $tolerance} {
            continue
        }
        set sample [tap_sample $names]
        set cells [list $tap]
        set choices [list {sg13g2_buf_16 sg13g2_buf_8}]
        if {[dict exists $ahead $tap]} {
            lappend cells [dict get $ahead $tap]
            lappend choices {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
        }
        set loads [concat {*}[lmap cell $cells {tap_loads $cell}]]
        set original [lmap cell $cells {[[$block findInst $cell] getMaster] getName}]
        set shift [expr {$tap_target - [tap_late $names]}]
        set before [tap_late $sample]
        set limit [expr {max($tap_limit, [slowest_edge $loads])}]
        set best $original
        set best_gap Inf
        foreach tap_size [lindex $choices 0] {
            foreach ahead_size [expr {[llength $cells] > 1 ? [lindex $choices 1] : [list {}]}] {
                replace_cell $tap $tap_size
                if {$ahead_size ne ""} {
                    replace_cell [lindex $cells 1] $ahead_size
                }
                retime $sample
                set moved [expr {[tap_late $sample] - $before}]
                if {[slowest_edge $loads] > $limit} {
                    continue
                }
                set gap [expr {abs($shift - $moved)}]
                if {$gap < $best_gap} {
                    set best [concat $tap_size $ahead_size]
                    set best_gap $gap
                }
            }
        }
        foreach cell $cells size $best {
            replace_cell $cell $size
        }
        retime $names
        lappend tap_sizes "$tap $best"
    }
    detailed_placement
    global_route -end_incremental
    tree_refresh
    build_tree
    puts [format "tree balance taps: matched to %.3f ns, %s" $tap_target [join $tap_sizes ", "]]
    foreach tap $taps {
        set names [tap_registers $tap]
        puts [format "tree balance tap %s: %d registers, 90%% at %.3f ns, %.3f to %.3f ns" \
            $tap [llength $names] [tap_late $names] [earliest $names] [latest $names]]
    }
    spread "after the taps"
}

set target [mean_of [sinks_of register]]
set slew_limit [slowest_edge [sinks_of register]]
lassign [tune_sizes $target $tolerance $sizes $short_net $slew_limit] resized removed
spread "after $resized buffers sized and $removed taken out"

# SRAM CLOCK SCHEDULE
# The SRAMs are clocked SRAM_CLOCK_ADVANCE ahead of the registers, for
# their read paths. A branch that feeds SRAM pins alone and comes later
# than that is moved up the tree, to the nearest net above it that is
# early enough, and is padded in the next step.
set ::register_target [expr {[latest [sinks_of register]] - $tolerance}]
set ::sram_target [expr {$::register_target - $::env(SRAM_CLOCK_ADVANCE)}]

proc sink_target {name} {
    expr {[dict get $::tree_sinks $name] eq "sram" ? $::sram_target : $::register_target}
}

proc headroom {names} {
    tcl::mathfunc::min {*}[lmap name $names {expr {[sink_target $name] - [dict get $::tree_arrival $name]}}]
}

proc sram_only {names} {
    expr {[llength $names] && ![llength [lmap name $names {
        expr {[dict get $::tree_sinks $name] eq "sram" ? [continue] : $name}
    }]]}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

set moved_up 0
global_route -start_incremental
foreach {name entry} $::tree_cells {
    lassign $entry input output
    set below [dict get $::tree_below $name]
    set driver [net_driver [$input getNet]]
    if {![sram_only $below] || ($driver ne "" && [sram_only [dict get $::tree_below $driver]])} {
        continue
    }
    set late [expr {-[headroom $below]}]
    if {$late <= $tolerance} {
        continue
    }
    set needed [expr {[late_arrival [get_pins [iterm_name $input]]] - $late}]
    set net [$input getNet]
    while {$driver ne ""} {
        set upper [lindex [dict get $::tree_cells $driver] 0]
        set net [$upper getNet]
        if {[late_arrival [get_pins [iterm_name $upper]]] <= $needed} {
            break
        }
        set driver [net_driver $net]
    }
    $input disconnect
    $input connect $net
    incr moved_up
}
detailed_placement
global_route -end_incremental
tree_refresh
build_tree
spread [format "after %d SRAM branches moved up, SRAMs at %.3f ns" $moved_up $::sram_target]

# EARLY BRANCHES UP
# The registers are brought up to the latest of them and the SRAMs to
# their schedule. Each pass puts one buffer ahead of the loads of a net
# whose sinks are all early by more than a buffer's delay, highest first,
# and takes back a buffer that overshoots. A set of loads that overshot once
# is left as it is. Branches to a partition are left to the next step.
set step 0.1                       ;# ns, a buffer's delay at the slow corner
set inserted 0
set refused {}
for {set pass 1} {$pass <= $passes} {incr pass} {
    set added {}
    set moved {}
    set nets [lsort -integer -index 1 [lmap {name entry} $::tree_cells {
        list [[[lindex $entry 1] getNet] getName] [lindex $entry 2]
    }]]
    lappend nets [list [[[$block findBTerm $clock_name] getNet] getName] -1]
    global_route -start_incremental
    foreach pair $nets {
        set net [$block findNet [lindex $pair 0]]
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        set master sg13g2_buf_8
        if {[llength $drivers]} {
            set master [[[[lindex $drivers 0] getInst] getMaster] getName]
        }
        set chosen {}
        set sinks {}
        foreach iterm [dict get $::tree_loads [$net getName]] {
            set below [load_sinks $iterm]
            if {[load_fixed $iterm] || ![llength $below] || [dict exists $moved [lindex $below 0]]
                || [llength [lmap sink $below {expr {[dict get $::tree_sinks $sink] eq "partition" ? $sink : [continue]}}]]} {
                continue
            }
            if {[headroom $below] >= $step} {
                lappend chosen $iterm
                lappend sinks {*}$below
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
        if {$only_cells && [llength $chosen] <= 2} {
            set master sg13g2_buf_1
        } elseif {![string match sg13g2_buf_* $master]} {
            set master sg13g2_buf_4
        }
        set buffer [insert_buffer -buffer_cell $master -load_pins $key \
            -location [list $x $y] -buffer_name clkbuf_balance -net_name clknet_balance]
        lappend added [list [get_full_name $buffer] $sinks $key]
        foreach sink $sinks {
            dict set moved $sink 1
        }
    }
    detailed_placement
    global_route -end_incremental
    if {![llength $added]} {
        break
    }
    tree_refresh
    build_tree

    set undone {}
    foreach entry $added {
        lassign $entry buffer sinks key
        if {-[headroom $sinks] > $tolerance} {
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

if {[info exists ::env(TRUNK_MATCH_TCL)]} {
    trunk_partitions
    return
}

# PARTITIONS
# A partition's registers are matched to the mean of the top's registers at
# the fast corner, where hold repair pads the paths between the two, and
# come no later. Each pass puts a buffer ahead of a pin whose registers come
# early, and takes it back if they then come late. Partitions 0.4 ns early
# had their outputs padded beyond the cor_* budget, and 0.03 ns late their
# inputs up to the fb_* budget.
proc fast_mean {} {
    set names [sinks_of register]
    expr {[tcl::mathop::+ {*}[lmap name $names {late_arrival [get_pins $name] fast}]] / [llength $names]}
}

proc partition_report {label} {
    set mean [fast_mean]
    set offsets [lmap name [sinks_of partition] {expr {[sink_arrival $name fast] - $mean}}]
    puts [format "tree balance %s: partitions' registers %+.3f to %+.3f ns against the top's mean %.3f at the fast corner" \
        $label [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
}

partition_report before
set delayed 0
set settled {}
for {set pass 1} {$pass <= $passes} {incr pass} {
    set mean [fast_mean]
    set added {}
    global_route -start_incremental
    foreach name [sinks_of partition] {
        if {[dict exists $settled $name] || [sink_arrival $name fast] >= $mean - $tolerance} {
            continue
        }
        set iterm [$block findITerm $name]
        set drivers [lmap other [[$iterm getNet] getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
        set master [[[[lindex $drivers 0] getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master]} {
            set master sg13g2_buf_8
        }
        lassign [$iterm getAvgXY] found x y
        set buffer [insert_buffer -buffer_cell $master -load_pins [list $name] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clkbuf_partition -net_name clknet_partition]
        lappend added [list [get_full_name $buffer] $name]
    }
    detailed_placement
    global_route -end_incremental
    if {![llength $added]} {
        break
    }
    tree_refresh
    build_tree
    set mean [fast_mean]
    set undone {}
    foreach entry $added {
        lassign $entry buffer name
        if {[sink_arrival $name fast] > $mean + $tolerance} {
            lappend undone $buffer
            dict set settled $name 1
        }
    }
    if {[llength $undone]} {
        reroute {remove_buffers {*}$undone}
        build_tree
    }
    incr delayed [expr {[llength $added] - [llength $undone]}]
}
partition_report "after $delayed buffers ahead of the partitions"

spread after
