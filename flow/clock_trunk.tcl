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
set core [$block getCoreArea]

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
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]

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

# SINKS BY TAP
# North taps split the band into equal widths, and the south strip has a
# tap of its own.
set north_taps $::env(CLOCK_TRUNK_NORTH_TAPS)
set width [expr {($core_right - $core_left) / $north_taps}]
set groups [dict create]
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
    if {$y < $strip_top} {
        set tap south
    } else {
        set tap [expr {min($north_taps - 1, max(0, int(($x - $core_left) / $width)))}]
    }
    dict lappend groups $tap $iterm
}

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
