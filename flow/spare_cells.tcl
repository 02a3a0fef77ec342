# SPARE CELLS
# Created after global placement, so that detailed placement legalizes them
# with the logic.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set prefix spare

# ISLAND CONTENTS
# Kind, master and count. Inputs are tied low and outputs left open. Flop
# clocks join the free-running clock before the tree is built, since a flop
# without a clock is an unclocked endpoint, and the antenna cell's diode
# stays open for a metal-only antenna repair.
set island_cells {
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    and2 sg13g2_and2_1 1
    or2 sg13g2_or2_1 1
    xor2 sg13g2_xor2_1 1
    inv sg13g2_inv_1 2
    nand4 sg13g2_nand4_1 2
    nor4 sg13g2_nor4_1 2
    mux2 sg13g2_mux2_1 1
    aoi21 sg13g2_a21oi_1 1
    buf sg13g2_buf_2 1
    delay sg13g2_dlygate4sd3_1 1
    flop sg13g2_sdfrbpq_1 2
    antenna sg13g2_antennanp 1
}
set tie_master [$db findMaster sg13g2_tielo]
set tie_port L_LO
set tie_fanout 8
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]

# ISLAND COUNT
# One island for every SPARE_LOGIC_CELLS logic cells of the synthesized
# netlist, buffers, ties and macros aside.
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set logic_cells 0
foreach {line master} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s} [read $netlist]] {
    if {![regexp {^sg13g2_(buf|tie|dlygate|antenna|fill|decap)} $master]} {
        incr logic_cells
    }
}
close $netlist
set islands [expr {int(ceil($logic_cells / double($::env(SPARE_LOGIC_CELLS))))}]
puts "spare cells: $logic_cells logic cells give $islands islands"

# KEEP-OUTS
# Macros and partitions with their halos, placement regions, blockages
set halo [ord::microns_to_dbu $::env(SPARE_HALO)]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# CANDIDATES
# Grid points whose island footprint lies on rows and clear of every keep-out
set pitch [ord::microns_to_dbu 40]
set width [ord::microns_to_dbu 40]
set height [ord::microns_to_dbu 15]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc row_cover {rows box} {
    lassign $box x1 y1 x2 y2
    set covered 0
    foreach row $rows {
        lassign $row rx1 ry1 rx2 ry2
        if {$rx1 <= $x1 && $rx2 >= $x2 && $ry1 < $y2 && $ry2 > $y1} {
            incr covered [expr {min($ry2, $y2) - max($ry1, $y1)}]
        }
    }
    expr {$covered >= $y2 - $y1}
}

set candidates {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y + $height / 2 <= [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x + $width / 2 <= [$core xMax]} {incr x $pitch} {
        set box [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] \
            [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
        set clear 1
        foreach keepout $keepouts {
            if {[overlaps $box $keepout]} {
                set clear 0
                break
            }
        }
        if {$clear && [row_cover $rows $box]} {
            lappend candidates [list $x $y]
        }
    }
}
if {[llength $candidates] < $islands} {
    error "spare cells: [llength $candidates] free places for $islands islands"
}

# CONTROL LOGIC WEIGHT
# Cells of the control and status units within reach of each candidate
set reach [ord::microns_to_dbu 100]
set control {}
foreach inst [$block getInsts] {
    foreach unit $::env(SPARE_CONTROL_UNITS) {
        if {[string first $unit [$inst getName]] == 0} {
            lappend control [$inst getLocation]
            break
        }
    }
}
if {![llength $control]} {
    error "spare cells: no cell of $::env(SPARE_CONTROL_UNITS)"
}
set weighted {}
foreach candidate $candidates {
    lassign $candidate x y
    set weight 0
    foreach location $control {
        lassign $location cx cy
        if {abs($cx - $x) <= $reach && abs($cy - $y) <= $reach} {
            incr weight
        }
    }
    lappend weighted [list $x $y $weight]
}

# ISLAND PLACES
# Islands beside the control logic first, heaviest first and apart from each
# other, then the rest spread over the core, each time the candidate farthest
# from those chosen.
set spacing [ord::microns_to_dbu 80]
set chosen {}

proc nearest_distance {chosen x y} {
    set best inf
    foreach place $chosen {
        lassign $place px py
        set best [expr {min($best, hypot($px - $x, $py - $y))}]
    }
    return $best
}

set control_islands [expr {$islands / 2}]
foreach candidate [lsort -integer -decreasing -index 2 $weighted] {
    if {[llength $chosen] >= $control_islands} {
        break
    }
    lassign $candidate x y weight
    if {$weight > 0 && [nearest_distance $chosen $x $y] >= $spacing} {
        lappend chosen [list $x $y]
    }
}
if {![llength $chosen]} {
    set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set start [lindex [lsort -real -index 2 [lmap candidate $candidates {
        lassign $candidate x y
        list $x $y [expr {hypot($x - $center_x, $y - $center_y)}]
    }]] 0]
    lappend chosen [lrange $start 0 1]
}
while {[llength $chosen] < $islands} {
    set best {}
    set best_distance -1
    foreach candidate $candidates {
        lassign $candidate x y
        set distance [nearest_distance $chosen $x $y]
        if {$distance > $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    lappend chosen $best
}

# INSTANCES
# Cells of an island stand in rows of the footprint's width around its point,
# for detailed placement to legalize. Once wired, spares, ties and tie nets
# are kept from every later sizing and removal, except the flops, which the
# tree builder must be free to reach.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set island 0
set created 0
set kept {}
foreach place $chosen {
    lassign $place x0 y0
    set name [format "%s_%02d" $prefix $island]
    set x [expr {$x0 - $width / 2}]
    set y [expr {$y0 - $height / 2}]
    set inputs {}
    set index 0
    foreach {kind master_name count} $island_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare cells: no master $master_name"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master ${name}_${kind}_$copy]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {$kind ne "flop"} {
                lappend kept $inst
            }
            foreach mterm [$master getMTerms] {
                if {$kind eq "antenna" || [$mterm getIoType] ne "INPUT"} {
                    continue
                } elseif {[$mterm getSigType] eq "CLOCK"} {
                    [$inst findITerm [$mterm getName]] connect $clock_net
                } elseif {[$mterm getSigType] eq "SIGNAL"} {
                    lappend inputs [$inst findITerm [$mterm getName]]
                }
            }
            set x [expr {$x + [$master getWidth]}]
            if {$x >= $x0 + $width / 2} {
                set x [expr {$x0 - $width / 2}]
                set y [expr {$y + $row_height}]
            }
            incr created
        }
    }

    # Ties, each for at most tie_fanout inputs
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master ${name}_tie_$tie_index]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend kept $tie
        set x [expr {$x + [$tie_master getWidth]}]
        set net [odb::dbNet_create $block ${name}_low_$tie_index]
        [$tie findITerm $tie_port] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend kept $net
        incr tie_index
        incr created
    }
    puts [format "spare cells: %s at (%.1f, %.1f) um, %d inputs on %d ties" $name \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [llength $inputs] $tie_index]
    incr island
}
foreach object $kept {
    $object setDoNotTouch 1
}
puts "spare cells: $created cells in $island islands"

# SUPPLIES
global_connect
