# CLOCK TRUNK
# Left to itself, the tree builder rooted clk at the die's west edge, 1.5 mm
# from the port, and held the north band back with stacked buffers to match
# the long way down the west channel. The trunk is therefore built here
# from the port: a fork beside it, two branches along the north band with
# two taps each, and a drop down the channel between the two middle
# partitions to a tap in the south strip. Every sink moves to its nearest
# tap, and the builder is given the tap nets alone, so that it leaves the
# trunk as built.
set block [ord::get_db_block]
set clock_name $::env(CLOCK_TRUNK_CLOCK)
set trunk_cell $::env(CLOCK_TRUNK_CELL)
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

# BANDS AND CHANNEL
# The partitions stand in one row. The north band lies above them, the south
# strip below, and the drop takes the channel nearest the clock port.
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
set band_bottom [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 3}]]
set strip_top [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 2}]]
set band_top [ord::dbu_to_microns [$core yMax]]
set strip_bottom [ord::dbu_to_microns [$core yMin]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]

set port [$block findBTerm $clock_name]
if {$port eq "NULL"} {
    error "clock trunk: no port $clock_name"
}
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

set channel_x {}
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    set x [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
    if {$channel_x eq "" || abs($x - $port_x) < abs($channel_x - $port_x)} {
        set channel_x $x
    }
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
# North taps split the band into equal widths. The partitions' clock pins
# hang on the branches instead, since their registers take the clock
# 1.9 ns after the pin at the slow corner: on a tap, the builder held every
# register of the tap back to that.
set north_taps $::env(CLOCK_TRUNK_NORTH_TAPS)
set width [expr {($core_right - $core_left) / $north_taps}]
set groups [dict create]
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "clock trunk: no place for [[$iterm getInst] getName]"
    }
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    if {[[[$iterm getInst] getMaster] getName] eq $::env(BALANCE_PARTITION)} {
        set tap partition
    } elseif {$y < $strip_top} {
        set tap south
    } else {
        set tap [expr {min($north_taps - 1, max(0, int(($x - $core_left) / $width)))}]
    }
    dict lappend groups $tap [list $iterm $x $y]
}

# TRUNK CELLS
# Taps stand at the centre of their sinks, the north branches between
# their two taps, and the drop's driver at the channel's upper end. The
# south tap is at the channel's lower end, since the drop has no rows to
# stop at.
set band_middle [expr {($band_bottom + $band_top) / 2}]
set places [dict create]
dict set places clktrunk_root [list $port_x [expr {$band_top - 2 * [ord::dbu_to_microns $row_height]}]]
dict set places clktrunk_drop [list $channel_x [expr {$band_bottom + [ord::dbu_to_microns $row_height]}]]
dict set places clktap_south [list $channel_x [expr {($strip_bottom + $strip_top) / 2}]]
for {set tap 0} {$tap < $north_taps} {incr tap} {
    set members [expr {[dict exists $groups $tap] ? [dict get $groups $tap] : {}}]
    if {[llength $members]} {
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    } else {
        set x [expr {$core_left + ($tap + 0.5) * $width}]
    }
    dict set places clktap_$tap [list $x $band_middle]
}
set branches [dict create]
for {set tap 0} {$tap < $north_taps} {incr tap 2} {
    set name clktrunk_branch[expr {$tap / 2}]
    set taps [list clktap_$tap]
    if {$tap + 1 < $north_taps} {
        lappend taps clktap_[expr {$tap + 1}]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap cell $taps {lindex [dict get $places $cell] 0}]] / [llength $taps]}]
    dict set places $name [list $x $band_middle]
    dict set branches $name $taps
}

set master [[ord::get_db] findMaster $trunk_cell]
if {$master eq "NULL"} {
    error "clock trunk: no cell $trunk_cell"
}
set nets [dict create]
dict for {name place} $places {
    set inst [odb::dbInst_create $block $master $name]
    lassign [snapped {*}$place] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_[string map {clktrunk_ trunk_ clktap_ tap_} $name]"]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    dict set nets $name $net
}

# WIRING
[[$block findInst clktrunk_root] findITerm A] connect $root_net
foreach name [concat [dict keys $branches] clktrunk_drop] {
    [[$block findInst $name] findITerm A] connect [dict get $nets clktrunk_root]
}
dict for {branch taps} $branches {
    foreach tap $taps {
        [[$block findInst $tap] findITerm A] connect [dict get $nets $branch]
    }
}
[[$block findInst clktap_south] findITerm A] connect [dict get $nets clktrunk_drop]
set branch_names [dict keys $branches]
foreach member [expr {[dict exists $groups partition] ? [dict get $groups partition] : {}}] {
    lassign $member iterm x
    set tap [expr {min($north_taps - 1, max(0, int(($x - $core_left) / $width)))}]
    $iterm disconnect
    $iterm connect [dict get $nets [lindex $branch_names [expr {$tap / 2}]]]
}
dict unset groups partition
dict for {tap members} $groups {
    set net [dict get $nets clktap_$tap]
    foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# The drop and the branches run a millimetre or more each, so they go
# wide on the upper layers.
create_ndr -name clock_trunk -width {Metal3:Metal5 *2} -spacing {Metal3:Metal5 *2}
foreach name [concat clktrunk_root clktrunk_drop [dict keys $branches]] {
    assign_ndr -ndr clock_trunk -net [[dict get $nets $name] getName]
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
puts [format "clock trunk: %d taps on %s, drop at x = %.1f um, %s" [dict size $groups] $clock_name $channel_x \
    [join [lmap {tap members} $groups {expr {"$tap [llength $members]"}}] ", "]]
