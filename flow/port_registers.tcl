# PORT REGISTERS
# The register behind each data pin of a partition is kept in a region
# beside that pin's edge, on both sides of the boundary: in the partition
# beside its own ports, and in the top beside each partition instance's
# pins. The port budgets count on one register, a short wire and a
# register. Left free, the placer drew these registers towards the logic
# that they feed, and the wire at the pin then took up to 2.4 ns.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
lassign [$row getOrigin] row_x row_y

# Registers take at most half of their region, which reaches this far past
# the pins at either end.
set fill 0.5
set reach [ord::microns_to_dbu 40]
set halo [ord::microns_to_dbu $::env(PORT_REGISTERS_HALO)]
set data_pins {^(drv|fb|cor|err|upd|blk|bist|afb|grad|ring_in|ring_out)_}
set partition lpc_path

proc snap {value origin pitch direction} {
    set steps [expr {($value - $origin) / double($pitch)}]
    set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
    return [expr {$origin + int($steps) * $pitch}]
}

proc is_register {inst} {
    expr {[[$inst getMaster] isCore] && [[$inst getMaster] isSequential]}
}

proc signal_iterms {inst io} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {($io eq "input" && [$iterm isInputSignal]) || ($io eq "output" && [$iterm isOutputSignal])} {
            lappend found $iterm
        }
    }
    return $found
}

# Registers that a net feeds, through at most two single-output gates, with
# the gates passed on the way. A net that reaches more registers is a
# broadcast rather than a port's register.
proc loads_of {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![[$inst getMaster] isCore]} {
            continue
        } elseif {[is_register $inst]} {
            lappend found $inst
        } elseif {$depth > 0 && [llength [signal_iterms $inst output]] == 1} {
            set next [[lindex [signal_iterms $inst output] 0] getNet]
            set further [loads_of $next [expr {$depth - 1}]]
            if {[llength $further]} {
                lappend found $inst {*}$further
            }
        }
    }
    return $found
}

# The register that drives a net, through at most two buffers or inverters
proc driver_of {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![[$inst getMaster] isCore]} {
            return {}
        } elseif {[is_register $inst]} {
            return [list $inst]
        }
        set inputs [signal_iterms $inst input]
        if {$depth > 0 && [llength $inputs] == 1} {
            set further [driver_of [[lindex $inputs 0] getNet] [expr {$depth - 1}]]
            if {[llength $further]} {
                return [list $inst {*}$further]
            }
        }
    }
    return {}
}

proc port_cells {net io} {
    set cells [expr {$io eq "input" ? [loads_of $net 2] : [driver_of $net 2]}]
    set registers 0
    foreach inst $cells {
        incr registers [is_register $inst]
    }
    expr {$registers >= 1 && $registers <= 2 ? $cells : {}}
}

# PINS BY EDGE
# Each entry: owner, edge, pin box, cells. In the partition the owner is the
# block and the pins are its ports; in the top the owners are the
# partition instances and the pins their terminals.
set entries {}
if {[$block getName] eq $partition} {
    set die [$block getDieArea]
    foreach bterm [$block getBTerms] {
        if {![regexp $data_pins [$bterm getName]]} {
            continue
        }
        set box [$bterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set edge [expr {$y > ([$die yMin] + [$die yMax]) / 2 ? "north" : "south"}]
        set io [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
        set cells [port_cells [$bterm getNet] $io]
        if {[llength $cells]} {
            lappend entries [list $partition $edge $box $cells]
        }
    }
} else {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition} {
            continue
        }
        set outline [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![regexp $data_pins [[$iterm getMTerm] getName]]} {
                continue
            }
            set box [$iterm getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set edge [expr {$y > ([$outline yMin] + [$outline yMax]) / 2 ? "north" : "south"}]
            # The partition's input is driven by a top register, its output loads one.
            set io [expr {[$iterm isInputSignal] ? "output" : "input"}]
            set cells [port_cells $net $io]
            if {[llength $cells]} {
                lappend entries [list [$inst getName] $edge $box $cells]
            }
        }
    }
}

# A register that serves pins of two owners or edges stays free.
set claims {}
foreach entry $entries {
    lassign $entry owner edge
    foreach inst [lindex $entry 3] {
        dict lappend claims [$inst getName] "$owner $edge"
    }
}

# REGIONS
set regions 0
set kept 0
foreach owner [lsort -unique [lmap entry $entries {lindex $entry 0}]] {
    foreach edge {north south} {
        set port_cells_kept {}
        set x1 Inf; set x2 -Inf; set pins_y1 Inf; set pins_y2 -Inf
        foreach entry $entries {
            if {[lindex $entry 0] ne $owner || [lindex $entry 1] ne $edge} {
                continue
            }
            set box [lindex $entry 2]
            set x1 [expr {min($x1, [$box xMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set pins_y1 [expr {min($pins_y1, [$box yMin])}]
            set pins_y2 [expr {max($pins_y2, [$box yMax])}]
            foreach inst [lindex $entry 3] {
                if {[llength [lsort -unique [dict get $claims [$inst getName]]]] == 1} {
                    dict set port_cells_kept [$inst getName] $inst
                }
            }
        }
        if {![dict size $port_cells_kept]} {
            continue
        }
        set area 0
        dict for {name inst} $port_cells_kept {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }

        # In the partition the region lies inside the edge, in the top
        # outside the instance's halo. The far side is snapped outwards.
        set x1 [snap [expr {max($x1 - $reach, [$core xMin])}] $row_x $site_width up]
        set x2 [snap [expr {min($x2 + $reach, [$core xMax])}] $row_x $site_width down]
        set depth [expr {max(2 * $row_height, int(ceil($area / $fill / ($x2 - $x1))))}]
        if {$owner eq $partition} {
            if {$edge eq "north"} {
                set y2 [snap [$core yMax] $row_y $row_height down]
                set y1 [snap [expr {$y2 - $depth}] $row_y $row_height down]
            } else {
                set y1 [snap [$core yMin] $row_y $row_height up]
                set y2 [snap [expr {$y1 + $depth}] $row_y $row_height up]
            }
        } else {
            set outline [[$block findInst $owner] getBBox]
            if {$edge eq "north"} {
                set y1 [snap [expr {[$outline yMax] + $halo}] $row_y $row_height up]
                set y2 [snap [expr {$y1 + $depth}] $row_y $row_height up]
            } else {
                set y2 [snap [expr {[$outline yMin] - $halo}] $row_y $row_height down]
                set y1 [snap [expr {$y2 - $depth}] $row_y $row_height down]
            }
        }
        set y1 [expr {max($y1, [$core yMin])}]
        set y2 [expr {min($y2, [$core yMax])}]
        if {double($x2 - $x1) * ($y2 - $y1) < $area / $fill} {
            error "port registers: the $edge region of $owner holds [expr {$area / 1e6}] um2 in\
                [ord::dbu_to_microns [expr {$x2 - $x1}]] x [ord::dbu_to_microns [expr {$y2 - $y1}]] um"
        }

        set name "${owner}_${edge}_ports"
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $x1 $y1 $x2 $y2
        set group [odb::dbGroup_create $region $name]
        dict for {inst_name inst} $port_cells_kept {
            $group addInst $inst
        }
        incr regions
        incr kept [dict size $port_cells_kept]
        puts "port registers: [dict size $port_cells_kept] cells of $owner's $edge pins in\
            [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2] um"
    }
}

if {$regions == 0} {
    error "port registers: no data pin reaches a register"
}
set shared [llength [lmap {name owners} $claims {expr {[llength [lsort -unique $owners]] > 1 ? $name : [continue]}}]]
puts "port registers: $kept cells in $regions regions, $shared left free as shared between edges"
