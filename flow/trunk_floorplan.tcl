# PLACEMENT REGIONS
source [file join [file dirname [info script]] place_regions.tcl]

# CLOCK TRUNK IN THE FLOORPLAN
# The trunk's buffers, its taps and one driver for each partition clock pin
# are placed and fixed here, before global placement, so that later
# buffering in the full north band cannot move them. Sites to the right of
# each are kept free for a resize and one delay cell, which the routed
# match puts there without moving the branch.
set block [ord::get_db_block]
set clock_name $::env(CLOCK_TRUNK_CLOCK)
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set kept_sites $::env(CLOCK_TRUNK_KEPT_SITES)
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
lassign [$row getOrigin] row_x row_y
set core [$block getCoreArea]

set master [[ord::get_db] findMaster $trunk_cell]
if {$master eq "NULL"} {
    error "trunk floorplan: no cell $trunk_cell"
}
set cell_width [$master getWidth]
set cell_height [$master getHeight]

proc to_site {x} {
    upvar 1 row_x row_x site_width site_width
    expr {$row_x + int(round(($x - $row_x) / double($site_width))) * $site_width}
}

proc to_row {y} {
    upvar 1 row_y row_y row_height row_height
    expr {$row_y + int(round(($y - $row_y) / double($row_height))) * $row_height}
}

# BANDS AND CHANNEL
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BALANCE_PARTITION)} {
        lappend partitions $inst
    }
}
if {[llength $partitions] < 2} {
    error "trunk floorplan: fewer than two $::env(BALANCE_PARTITION) instances"
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
set band_bottom [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]
set strip_bottom [$core yMin]
set band_top [$core yMax]
set core_left [$core xMin]
set core_right [$core xMax]

set port [$block findBTerm $clock_name]
if {$port eq "NULL"} {
    error "trunk floorplan: no port $clock_name"
}
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

set channel_x ""
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    set x [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
    if {$channel_x eq "" || abs($x - $port_x) < abs($channel_x - $port_x)} {
        set channel_x $x
    }
}

# Macros, their halos and the partitions' halos. A trunk cell that lands
# on one steps down (taps), up (the drop and the drivers) or right (the
# branches) to the first free place.
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc blocked {x y} {
    upvar 1 hard hard cell_width cell_width cell_height cell_height kept_sites kept_sites site_width site_width
    set x2 [expr {$x + $cell_width + $kept_sites * $site_width}]
    set y2 [expr {$y + $cell_height}]
    foreach box $hard {
        lassign $box bx1 by1 bx2 by2
        if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
            return 1
        }
    }
    return 0
}

proc free_place {x y direction} {
    upvar 1 hard hard cell_width cell_width cell_height cell_height kept_sites kept_sites \
        site_width site_width row_height row_height row_x row_x row_y row_y
    set x [to_site $x]
    set y [to_row $y]
    for {set step 0} {[blocked $x $y]} {incr step} {
        if {$step > 1000} {
            error "trunk floorplan: no free place near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
        }
        switch $direction {
            up {incr y $row_height}
            down {incr y -$row_height}
            right {incr x $site_width}
        }
    }
    list $x $y
}

# TRUNK CELLS
# The root stands in the top row beside the port, the drop at the upper
# end of the channel nearest it and the south tap at its lower end. The
# north taps stand at the middles of equal quarters of the band, each
# branch between its two taps, and each partition driver right above its
# partition's clock pin.
set north_taps $::env(CLOCK_TRUNK_NORTH_TAPS)
set quarter [expr {($core_right - $core_left) / double($north_taps)}]
set band_middle [expr {($band_bottom + $band_top) / 2}]
set places [dict create]
dict set places clktrunk_root [free_place $port_x [expr {$band_top - $row_height}] down]
dict set places clktrunk_drop [free_place $channel_x $band_bottom up]
dict set places clktrunk_tap_south [free_place $channel_x $strip_bottom up]
set tap_x {}
for {set tap 0} {$tap < $north_taps} {incr tap} {
    set x [expr {int($core_left + ($tap + 0.5) * $quarter)}]
    lappend tap_x $x
    dict set places clktrunk_tap_$tap [free_place $x $band_middle down]
}
set branches [dict create]
for {set tap 0} {$tap < $north_taps} {incr tap 2} {
    set name clktrunk_branch[expr {$tap / 2}]
    set taps [lrange [list clktrunk_tap_$tap clktrunk_tap_[expr {$tap + 1}]] 0 [expr {min(1, $north_taps - 1 - $tap)}]]
    set x [expr {[tcl::mathop::+ {*}[lrange $tap_x $tap [expr {$tap + [llength $taps] - 1}]]] / [llength $taps]}]
    dict set places $name [free_place $x $band_middle right]
    dict set branches $name $taps
}
set drivers [dict create]
foreach partition $partitions {
    set pin [$partition findITerm $clock_name]
    if {$pin eq "NULL"} {
        error "trunk floorplan: [$partition getName] has no pin $clock_name"
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set name clktrunk_[$partition getName]
    dict set places $name [free_place $x $band_bottom up]
    set branch [lindex [dict keys $branches] [expr {min([dict size $branches] - 1,
        int(($x - $core_left) / (2 * $quarter)))}]]
    dict set drivers $name [list $pin $branch]
}

# Each cell takes the orientation of its row.
set orients [dict create]
foreach site_row [$block getRows] {
    dict set orients [lindex [$site_row getOrigin] 1] [$site_row getOrient]
}

set nets [dict create]
dict for {name place} $places {
    set inst [odb::dbInst_create $block $master $name]
    lassign $place x y
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbBlockage_create $block [expr {$x + $cell_width}] $y \
        [expr {$x + $cell_width + $kept_sites * $site_width}] [expr {$y + $cell_height}] $inst
    set net_name [string map {clktrunk_ clknet_trunk_} $name]
    if {[string match clktrunk_tap_* $name]} {
        set net_name [string map {clktrunk_ clknet_} $name]
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    dict set nets $name $net
    puts [format "trunk floorplan: %s at %.2f %.2f um" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# WIRING
# Only the root hangs on the port's net until the tree is built, when the
# sinks move to the taps. Each partition clock pin goes to its own driver
# on the branch above it.
[[$block findInst clktrunk_root] findITerm A] connect [$port getNet]
foreach name [concat [dict keys $branches] clktrunk_drop] {
    [[$block findInst $name] findITerm A] connect [dict get $nets clktrunk_root]
}
[[$block findInst clktrunk_tap_south] findITerm A] connect [dict get $nets clktrunk_drop]
dict for {branch taps} $branches {
    foreach tap $taps {
        [[$block findInst $tap] findITerm A] connect [dict get $nets $branch]
    }
}
dict for {name entry} $drivers {
    lassign $entry pin branch
    [[$block findInst $name] findITerm A] connect [dict get $nets $branch]
    $pin disconnect
    $pin connect [dict get $nets $name]
}

# The root net, the drop and the branches run a millimetre or more each on
# Metal4 and Metal5, at double width and spacing so that their extracted
# delay stays near the estimate.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach name [concat clktrunk_root clktrunk_drop [dict keys $branches]] {
    assign_ndr -ndr clock_trunk -net [[dict get $nets $name] getName]
}
