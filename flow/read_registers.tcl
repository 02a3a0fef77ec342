# READ REGISTERS AT THE MACRO PINS
# Each SRAM's read-data registers are kept in regions along the macro's data
# output edge, just outside its halo, each byte beside its own eight pins.
# Left free, the placer drew them towards their loads, and the macro's
# clock-to-output of 5.4 ns at the slow corner leaves no room for a long wire
# after it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
lassign [$row getOrigin] row_x row_y

# Registers take at most half of their region.
set fill 0.5
set bits_per_region 8

proc snap {value origin pitch direction} {
    set steps [expr {($value - $origin) / double($pitch)}]
    set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
    return [expr {$origin + int($steps) * $pitch}]
}

set regions 0
foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13_1P_* [[$macro getMaster] getName]]} {
        continue
    }
    if {![regexp {^(.*)\.g_[^.]+\.u_sram\.u_macro$} [$macro getName] -> memory]} {
        error "read registers: no memory instance above [$macro getName]"
    }

    # data output pins by bit
    set pins_x1 Inf; set pins_y1 Inf; set pins_x2 -Inf; set pins_y2 -Inf
    array unset pin_x
    array unset pin_y
    foreach iterm [$macro getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            continue
        }
        set box [$iterm getBBox]
        set pin_x($bit) [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y($bit) [expr {([$box yMin] + [$box yMax]) / 2}]
        set pins_x1 [expr {min($pins_x1, [$box xMin])}]
        set pins_y1 [expr {min($pins_y1, [$box yMin])}]
        set pins_x2 [expr {max($pins_x2, [$box xMax])}]
        set pins_y2 [expr {max($pins_y2, [$box yMax])}]
    }
    set outputs [array size pin_x]

    # registers by bit, with the tie cells of their resets
    set prefix "$memory.rdata"
    array unset members
    set flops 0
    set area 0
    set widest 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string equal -length [string length $prefix] $prefix $name]} {
            continue
        }
        if {![regexp {^[^\[]*\[(\d+)\\?\]} [string range $name [string length $prefix] end] -> bit]
            || ![info exists pin_x($bit)]} {
            error "read registers: $name matches no data output of $memory"
        }
        lappend members($bit) $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        set widest [expr {max($widest, [$master getWidth])}]
        incr flops [$master isSequential]
    }
    if {$flops != $outputs || [array size members] != $outputs} {
        error "read registers: $memory has $flops rdata registers for $outputs data outputs"
    }

    # macro with its halo blockage
    set box [$macro getBBox]
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach blockage [$block getBlockages] {
        set halo [$blockage getBBox]
        if {[$halo xMin] <= [$box xMin] && [$halo yMin] <= [$box yMin]
            && [$halo xMax] >= [$box xMax] && [$halo yMax] >= [$box yMax]} {
            set keepout [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
        }
    }
    lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2

    # edge that carries the pins
    set distances [list \
        south [expr {$pins_y1 - [$box yMin]}] north [expr {[$box yMax] - $pins_y2}] \
        west [expr {$pins_x1 - [$box xMin]}] east [expr {[$box xMax] - $pins_x2}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]

    # region beside that edge, on whole rows and sites
    # The side next to the halo is snapped away from the macro, the others
    # outwards, so the region stays clear of the halo.
    if {$edge in {south north}} {
        set span [expr {$pins_x2 - $pins_x1}]
    } else {
        set span [expr {$pins_y2 - $pins_y1}]
    }
    set depth [expr {max($row_height, int(ceil($area / $fill / $span)))}]
    if {$edge in {west east}} {
        set depth [expr {max($depth, 2 * $widest)}]
    }
    set depth [expr {$depth + $row_height}]
    switch $edge {
        south {
            set x1 $pins_x1; set x2 $pins_x2
            set y2 $keep_y1; set y1 [expr {$y2 - $depth}]
        }
        north {
            set x1 $pins_x1; set x2 $pins_x2
            set y1 $keep_y2; set y2 [expr {$y1 + $depth}]
        }
        west {
            set y1 $pins_y1; set y2 $pins_y2
            set x2 $keep_x1; set x1 [expr {$x2 - $depth}]
        }
        east {
            set y1 $pins_y1; set y2 $pins_y2
            set x1 $keep_x2; set x2 [expr {$x1 + $depth}]
        }
    }
    set x1 [expr {max($x1, [$core xMin])}]
    set y1 [expr {max($y1, [$core yMin])}]
    set x2 [expr {min($x2, [$core xMax])}]
    set y2 [expr {min($y2, [$core yMax])}]
    set x1 [snap $x1 $row_x $site_width [expr {$edge eq "east" ? "up" : "down"}]]
    set x2 [snap $x2 $row_x $site_width [expr {$edge eq "west" ? "down" : "up"}]]
    set y1 [snap $y1 $row_y $row_height [expr {$edge eq "north" ? "up" : "down"}]]
    set y2 [snap $y2 $row_y $row_height [expr {$edge eq "south" ? "down" : "up"}]]

    # one region for each byte, split halfway between neighbouring pins
    set order {}
    foreach bit [array names pin_x] {
        lappend order [list [expr {$edge in {south north} ? $pin_x($bit) : $pin_y($bit)}] $bit]
    }
    set order [lsort -integer -index 0 $order]
    if {$edge in {south north}} {
        set start $x1; set end $x2; set origin $row_x; set pitch $site_width
    } else {
        set start $y1; set end $y2; set origin $row_y; set pitch $row_height
    }
    for {set first 0} {$first < $outputs} {incr first $bits_per_region} {
        set last [expr {min($first + $bits_per_region, $outputs) - 1}]
        set low $start
        if {$first > 0} {
            set low [snap [expr {([lindex $order $first-1 0] + [lindex $order $first 0]) / 2}] $origin $pitch down]
        }
        set high $end
        if {$last < $outputs - 1} {
            set high [snap [expr {([lindex $order $last 0] + [lindex $order $last+1 0]) / 2}] $origin $pitch down]
        }
        if {$edge in {south north}} {
            set box [list $low $y1 $high $y2]
        } else {
            set box [list $x1 $low $x2 $high]
        }

        set name "${memory}_read_[expr {$first / $bits_per_region}]"
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}$box
        set group [odb::dbGroup_create $region $name]
        set byte_area 0
        foreach entry [lrange $order $first $last] {
            foreach inst $members([lindex $entry 1]) {
                $group addInst $inst
                set master [$inst getMaster]
                set byte_area [expr {$byte_area + double([$master getWidth]) * [$master getHeight]}]
            }
        }
        lassign $box box_x1 box_y1 box_x2 box_y2
        if {double($box_x2 - $box_x1) * ($box_y2 - $box_y1) < $byte_area / $fill} {
            error "read registers: region $name is too small"
        }
        incr regions
    }
    puts "read registers: $flops of $memory at its $edge edge, in\
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2] um"
}

if {$regions == 0} {
    error "read registers: no SRAM found"
}
