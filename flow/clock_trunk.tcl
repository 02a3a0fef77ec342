# CLOCK TRUNK
# Left to itself, the tree builder rooted clk at the die's west edge, 1.5 mm
# from the port, and held the north band back with stacked buffers to match
# the long way down the west channel. The trunk stands in the floorplan
# from the port: a fork beside it, two branches along the north band with
# two taps each, and a drop down the channel between the two middle
# partitions to a tap in the south strip. Every sink moves to a tap here,
# and the builder is given the tap nets alone, so that it leaves the trunk
# as built.
set block [ord::get_db_block]
set clock_name $::env(CLOCK_TRUNK_CLOCK)
set gate_cell sg13g2_slgcp_1
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
lassign [$row getOrigin] row_x row_y

proc snapped {x y} {
    upvar 1 row_x row_x row_y row_y site_width site_width row_height row_height
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    list [expr {$row_x + int(round(($x - $row_x) / double($site_width))) * $site_width}] \
        [expr {$row_y + int(round(($y - $row_y) / double($row_height))) * $row_height}]
}

# BANDS
# The partitions stand in one row. The north band lies above them and the
# south strip below.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BALANCE_PARTITION)} {
        set box [$inst getBBox]
        lappend partitions [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
            [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
}
if {[llength $partitions] < 2} {
    error "clock trunk: fewer than two $::env(BALANCE_PARTITION) instances"
}
set partitions [lsort -real -index 0 $partitions]
set strip_top [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 2}]]

set port [$block findBTerm $clock_name]
if {$port eq "NULL"} {
    error "clock trunk: no port $clock_name"
}
if {[$block findInst clktrunk_root] eq "NULL"} {
    error "clock trunk: no trunk in the floorplan"
}

# GATES ACROSS THE PARTITIONS
# A gate whose registers lie both in the north band and in the south strip
# ran its own tree down a channel, 2.5 ns deep. Such a gate gets a copy
# beside its southern registers, on the same enables, which takes them over.
set root_net [$port getNet]
set copies 0
foreach iterm [$root_net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || [[$gate getMaster] getName] ne $gate_cell} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set south {}
    set north 0
    foreach load [$gated getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        lassign [$load getAvgXY] found x y
        if {[ord::dbu_to_microns $y] < $strip_top} {
            lappend south [list $load [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        } else {
            incr north
        }
    }
    if {!$north || ![llength $south]} {
        continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_south"]
    foreach pin [$gate getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$pin getMTerm] ne [[$gate findITerm GCLK] getMTerm]} {
            [$copy findITerm [[$pin getMTerm] getName]] connect $net
        }
    }
    set copy_net [odb::dbNet_create $block "[$gated getName]_south"]
    [$copy findITerm GCLK] connect $copy_net
    foreach member $south {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $copy_net
    }
    set x [expr {[tcl::mathop::+ {*}[lmap member $south {lindex $member 1}]] / [llength $south]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $south {lindex $member 2}]] / [llength $south]}]
    lassign [snapped $x $y] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
}
puts "clock trunk: $copies gates copied into the south strip"

# SINKS BY CLUSTER
# A tap is chosen for each placed cluster, never for a whole unit, since
# u_error holds both top SRAMs 1.5 mm apart and the mixer and the cross-path
# update have receive registers above every partition. A macro with its pin
# registers takes its nearest tap. A partition's interface registers in the
# north band, and the registers that launch into its north pins, take the
# tap above it. The south strip takes the south tap, and the rest of each
# unit, in clusters of its placed sinks, the tap nearest each cluster.
set cluster_gap $::env(CLOCK_TRUNK_CLUSTER_GAP)  ;# um between clusters of a unit
set taps [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^clktrunk_tap_(\d+)$} [$inst getName] -> index]} {
        lassign [$inst getLocation] x y
        dict set taps $index [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}
if {[dict size $taps] != $::env(CLOCK_TRUNK_NORTH_TAPS)} {
    error "clock trunk: [dict size $taps] north taps in the floorplan"
}

proc nearest_tap {x y} {
    set best ""
    set best_distance Inf
    dict for {index place} $::trunk_taps {
        lassign $place tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    return $best
}
set ::trunk_taps $taps

# macros by memory, partitions by name, with the tap of each
set memory_taps [dict create]
set partition_taps [dict create]
set partition_boxes [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$master getName] eq $::env(BALANCE_PARTITION)} {
        set above [nearest_tap $x [ord::dbu_to_microns [$box yMax]]]
        dict for {index place} $taps {
            if {[lindex $place 0] >= [ord::dbu_to_microns [$box xMin]] && [lindex $place 0] <= [ord::dbu_to_microns [$box xMax]]} {
                set above $index
            }
        }
        dict set partition_taps [$inst getName] $above
        dict set partition_boxes [$inst getName] $box
    } elseif {[$master isBlock] && [regexp {^(.*)\.g_[^.]+\.u_sram\.u_macro$} [$inst getName] -> memory]} {
        dict set memory_taps $memory [nearest_tap $x $y]
    }
}

# Registers that launch into a partition's north pins, through buffers and
# inverters. One that feeds several partitions is left to its unit.
proc launch_register {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isCore]} {
            return ""
        }
        if {[$master isSequential]} {
            return $inst
        }
        set inputs [lmap other [$inst getITerms] {expr {[$other isInputSignal] && [$other getNet] ne "NULL" ? $other : [continue]}}]
        if {$depth > 0 && [llength $inputs] == 1} {
            return [launch_register [[lindex $inputs 0] getNet] [expr {$depth - 1}]]
        }
    }
    return ""
}

set launches [dict create]
dict for {name box} $partition_boxes {
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$y < $middle} {
            continue
        }
        set register [launch_register $net 3]
        if {$register ne ""} {
            dict lappend launches [$register getName] $name
        }
    }
}

puts "clock trunk: [dict size $launches] registers launch into the partitions' north pins,\
    [llength [lmap {name partitions} $launches {expr {[llength [lsort -unique $partitions]] > 1 ? $name : [continue]}}]] of them into several"

# Registers that write a macro, through buffers, inverters and one gate
proc write_sources {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isCore]} {
            continue
        }
        if {[$master isSequential]} {
            lappend found $inst
            continue
        }
        set inputs [lmap other [$inst getITerms] {
            expr {[$other isInputSignal] && [$other getNet] ne "NULL" ? $other : [continue]}
        }]
        set single [expr {[llength $inputs] == 1}]
        if {$depth > 0 || $single} {
            foreach input $inputs {
                lappend found {*}[write_sources [$input getNet] [expr {$single ? $depth : $depth - 1}]]
            }
        }
    }
    return $found
}

set writers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {^(.*)\.g_[^.]+\.u_sram\.u_macro$} [$inst getName] -> memory]} {
        continue
    }
    set unit [lindex [split $memory .] 0]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
            || [string match *CLK [[$iterm getMTerm] getName]]} {
            continue
        }
        foreach register [write_sources $net 1] {
            if {[string match $unit.* [$register getName]]} {
                dict set writers [$register getName] $memory
            }
        }
    }
}
puts "clock trunk: [dict size $writers] registers write the SRAMs"

# The tap of a register by its region, macro or launch, south or "" for its
# unit
proc register_tap {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        set name [$group getName]
        if {[regexp {^(.*)_(read_\d+|write)$} $name -> memory] && [dict exists $::trunk_memory_taps $memory]} {
            return [dict get $::trunk_memory_taps $memory]
        }
        if {[regexp {^(.*)_north_ports$} $name -> partition]} {
            return [dict get $::trunk_partition_taps $partition]
        }
        if {[regexp {_south_ports$} $name]} {
            return south
        }
    }
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    if {[ord::dbu_to_microns $y] < $::trunk_strip_top} {
        return south
    }
    if {[dict exists $::trunk_writers [$inst getName]]} {
        return [dict get $::trunk_memory_taps [dict get $::trunk_writers [$inst getName]]]
    }
    if {[dict exists $::trunk_launches [$inst getName]]} {
        set partitions [lsort -unique [dict get $::trunk_launches [$inst getName]]]
        if {[llength $partitions] == 1} {
            return [dict get $::trunk_partition_taps [lindex $partitions 0]]
        }
    }
    return ""
}
set ::trunk_memory_taps $memory_taps
set ::trunk_partition_taps $partition_taps
set ::trunk_launches $launches
set ::trunk_writers $writers
set ::trunk_strip_top $strip_top

proc gate_loads {gate} {
    set net [[$gate findITerm GCLK] getNet]
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# A macro's tap is that of its clock gate, whose loads are its clock pins.
proc load_tap {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[regexp {^(.*)\.g_[^.]+\.u_sram\.u_macro$} [$inst getName] -> memory]} {
            return [dict get $::trunk_memory_taps $memory]
        }
        return ""
    }
    if {[$master isSequential] && [$master getName] ne $::trunk_gate_cell} {
        return [register_tap $inst]
    }
    return ""
}
set ::trunk_gate_cell $gate_cell

# GATES ACROSS CLUSTERS
# A gate whose registers belong to clusters under different taps gets a
# copy, on the same enables, beside each such cluster but its largest, and
# the copy takes that cluster's registers over. Registers left to their
# unit stay on the gate.
set split 0
foreach iterm [$root_net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || [[$gate getMaster] getName] ne $gate_cell} {
        continue
    }
    set by_tap [dict create]
    foreach load [gate_loads $gate] {
        dict lappend by_tap [load_tap $load] $load
    }
    if {[dict size $by_tap] < 2} {
        continue
    }
    set order [lsort -decreasing -integer -stride 2 -index 1 [concat {*}[lmap {tap loads} $by_tap {list $tap [llength $loads]}]]]
    foreach {tap count} [lrange $order 2 end] {
        if {$tap eq ""} {
            continue
        }
        set loads [dict get $by_tap $tap]
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_tap_$tap"]
        foreach pin [$gate getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [[$pin getMTerm] getName] ne "GCLK"} {
                [$copy findITerm [[$pin getMTerm] getName]] connect $net
            }
        }
        set copy_net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_tap_$tap"]
        [$copy findITerm GCLK] connect $copy_net
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            lassign [$load getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            $load disconnect
            $load connect $copy_net
        }
        lassign [snapped [ord::dbu_to_microns [expr {int($sum_x / $count)}]] [ord::dbu_to_microns [expr {int($sum_y / $count)}]]] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr split
    }
}
puts "clock trunk: $split gate copies for registers under other taps"

# TAPS
# A gate goes with most of its registers. What is left goes by unit, in
# clusters that a gap of cluster_gap in x parts.
set groups [dict create]
set units [dict create]
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match clktrunk_* [$inst getName]]} {
        continue
    }
    if {[[$inst getMaster] getName] eq $::env(BALANCE_PARTITION)} {
        error "clock trunk: [$inst getName] is not on its trunk driver"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "clock trunk: no place for [$inst getName]"
    }
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set tap ""
    if {[[$inst getMaster] getName] eq $gate_cell} {
        set counts [dict create]
        foreach load [gate_loads $inst] {
            dict incr counts [load_tap $load]
        }
        set tap [lindex [lsort -decreasing -integer -stride 2 -index 1 $counts] 0]
        if {$tap eq "" && $y < $strip_top} {
            set tap south
        }
    } else {
        set tap [load_tap $iterm]
    }
    if {$tap ne ""} {
        dict lappend groups $tap $iterm
    } else {
        dict lappend units [lindex [split [$inst getName] .] 0] [list $iterm $x $y]
    }
}

set unit_line {}
dict for {unit members} $units {
    set members [lsort -real -index 1 $members]
    set clusters {}
    set cluster {}
    foreach member $members {
        if {[llength $cluster] && [lindex $member 1] - [lindex $cluster end 1] > $cluster_gap} {
            lappend clusters $cluster
            set cluster {}
        }
        lappend cluster $member
    }
    lappend clusters $cluster
    set chosen {}
    foreach cluster $clusters {
        set x [expr {[tcl::mathop::+ {*}[lmap member $cluster {lindex $member 1}]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $cluster {lindex $member 2}]] / [llength $cluster]}]
        set tap [nearest_tap $x $y]
        foreach member $cluster {
            dict lappend groups $tap [lindex $member 0]
        }
        lappend chosen "[llength $cluster] to $tap"
    }
    lappend unit_line "$unit [join $chosen {, }]"
}
puts "clock trunk: units by cluster: [join $unit_line {; }]"

# WIRING
set nets [dict create]
dict for {tap members} $groups {
    set net [[[$block findInst clktrunk_tap_$tap] findITerm X] getNet]
    dict set nets clktap_$tap $net
    foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
    }
}

global_connect
detailed_placement
check_placement -verbose

# TREE NETS
# The builder gets the tap nets, every gated net behind them and the other
# clocks' ports. A gated net left off the list would keep its gate's
# single wire to all of its registers.
proc gated_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getName] ne $::trunk_gate_cell} {
            continue
        }
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
            lappend found [$output getName] {*}[gated_nets $output]
        }
    }
    return $found
}

set ::trunk_gate_cell $gate_cell
set tap_trees {}
set gated_trees {}
foreach tap [dict keys $groups] {
    set net [dict get $nets clktap_$tap]
    lappend tap_trees [$net getName]
    lappend gated_trees {*}[gated_nets $net]
}
foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
        set other [[$block findBTerm [get_full_name $source]] getNet]
        if {[$other getName] ne [$root_net getName]} {
            lappend tap_trees [$other getName]
            lappend gated_trees {*}[gated_nets $other]
        }
    }
}

# The gated trees are built first. Built in one call with the taps, each
# was balanced on its own and the taps took no account of them, so the
# registers spread over 1.6 ns; standing before the taps are built, they
# count as the time behind each gate. The flow reads CTS_ARGS after this
# hook, so the taps' call is handed on there.
set tree_args [list -sink_clustering_enable -repair_clock_nets -no_tree_balance -no_inverters \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE)]
set_dont_use $::env(DONT_USE_CELLS)
if {[llength $gated_trees]} {
    clock_tree_synthesis {*}$tree_args -clk_nets [lsort -unique $gated_trees]
}
set ::env(CTS_ARGS) [concat $tree_args [list -clk_nets [lsort -unique $tap_trees]]]
puts [format "clock trunk: %d taps on %s, %s" [dict size $groups] $clock_name \
    [join [lmap {tap members} $groups {expr {"$tap [llength $members]"}}] ", "]]
