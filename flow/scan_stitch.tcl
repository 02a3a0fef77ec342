# CHAIN PLAN
# SCAN_CHAINS lists each clock port with the scan port indices of its chains.
set block [ord::get_db_block]
set max_length 600
set ::scan_band_height [ord::microns_to_dbu 15.12]
array set chain_ports $::env(SCAN_CHAINS)

proc signal_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Follows a net back through buffers, inverters and clock gates to the port,
# flop or tie cell that drives it.
proc driver_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set source {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source $iterm
            }
        }
        if {$source eq ""} {
            return {none {}}
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*gcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            set net [[lindex [signal_input $inst] 0] getNet]
        } elseif {[regexp {^sg13g2_s?df} $master]} {
            return [list flop $inst]
        } elseif {[string match sg13g2_tie* $master]} {
            return [list tie $inst]
        } else {
            return [list cell $inst]
        }
    }
    return {none {}}
}

# FLOPS BY CLOCK DOMAIN
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [driver_of [[$inst findITerm CLK] getNet]] kind clock
    if {$kind ne "port" || ![info exists chain_ports($clock)]} {
        error "scan: [$inst getName] is clocked by $kind $clock, which has no chain"
    }
    set domain($inst) $clock
    lappend flops $inst
}

# SYNCHRONIZER FRONT STAGES
# A chain must not end on a flop that samples another domain, a port or a
# constant, nor on the flop right behind one: the scan output would then hang
# on a synchronizer.
foreach inst $flops {
    lassign [driver_of [[$inst findITerm D] getNet]] kind source
    set front($inst) [expr {$kind in {port tie}
        || ($kind eq "flop" && (![info exists domain($source)] || $domain($source) ne $domain($inst)))}]
}
foreach inst $flops {
    lassign [driver_of [[$inst findITerm D] getNet]] kind source
    set avoid($inst) [expr {$front($inst) || ($kind eq "flop" && [info exists front($source)] && $front($source))}]
}

# CHAIN ORDER
# Each domain is cut into vertical strips of equal count, west to east. A
# chain runs down the west half of its strip and up the east half, in bands
# that alternate direction, so both ends lie near the north edge.
proc band_order {members descending} {
    set keyed {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        set band [expr {$y / $::scan_band_height}]
        lappend keyed [list $inst $x $band]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 2 {*}[expr {$descending ? "-decreasing" : ""}] $keyed]
    set ordered {}
    set run {}
    set current {}
    set flip 0
    foreach item $keyed {
        if {[lindex $item 2] ne $current && $run ne ""} {
            lappend ordered {*}[expr {$flip ? [lreverse $run] : $run}]
            set run {}
            set flip [expr {!$flip}]
        }
        set current [lindex $item 2]
        lappend run [lindex $item 0]
    }
    lappend ordered {*}[expr {$flip ? [lreverse $run] : $run}]
    return $ordered
}

proc strip_order {members} {
    set by_x [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [$inst getLocation] 0]}]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 0}]
    set east [lmap item [lrange $by_x $half end] {lindex $item 0}]
    return [concat [band_order $west 1] [band_order $east 0]]
}

proc port_x {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    return [[lindex [$bterm getBPins] 0] getBBox]
}

foreach clock [array names chain_ports] {
    set members [lmap inst $flops {expr {$domain($inst) eq $clock ? $inst : [continue]}}]
    set indices $chain_ports($clock)
    set count [llength $indices]
    # Too many flops for the ports still get stitched, so that the layout goes
    # on; the floorplan check fails the long chains.
    if {[llength $members] > $count * $max_length} {
        puts "scan: WARNING [llength $members] flops on $clock make chains longer than $max_length"
    }

    # ports west to east, strips west to east
    set indices [lsort -command {apply {{a b} {
        expr {[[port_x scan_in\[$a\]] xMin] - [[port_x scan_in\[$b\]] xMin]}
    }}} $indices]
    set by_x [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [$inst getLocation] 0]}]]
    set total [llength $by_x]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set order [strip_order [lmap item [lrange $by_x $first $last] {lindex $item 0}]]
        set end [llength $order]
        while {$end > 0 && $avoid([lindex $order [expr {$end - 1}]])} {
            incr end -1
        }
        if {$end == 0} {
            error "scan: chain on $clock has no flop that may end it"
        }
        set order [concat [lrange $order 0 [expr {$end - 2}]] [lrange $order $end end] \
            [list [lindex $order [expr {$end - 1}]]]]
        set chains([lindex $indices $chain]) $order
    }
}

# STITCHING
proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    }
    return [$q getNet]
}

# Removes the cells that drove a scan output before stitching, once nothing
# reads them.
proc sweep {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} {
            return
        }
        set inputs [signal_input $driver]
        set next [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

foreach index [lsort -integer [array names chains]] {
    set order $chains($index)
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
    }
    set previous [$scan_in getNet]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    sweep $old
    puts "scan: chain $index of [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# PORT BUFFERS
# Stitching joins the scan ports straight to the end flops, past the buffers
# that port buffering put in before placement, so each chain gets a buffer
# of its own at both ports. They are kept from removal by timing repair.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]

proc buffer_at_port {block master port name} {
    set box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

foreach index [lsort -integer [array names chains]] {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set first [[lindex $chains($index) 0] findITerm SCD]
    set inst [buffer_at_port $block $port_buffer $scan_in "scan_in_buffer_$index"]
    [$inst findITerm A] connect [$scan_in getNet]
    $first disconnect
    set net [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$inst findITerm X] connect $net
    $first connect $net
    $inst setDoNotTouch 1

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set inst [buffer_at_port $block $port_buffer $scan_out "scan_out_buffer_$index"]
    [$inst findITerm A] connect [$scan_out getNet]
    $scan_out disconnect
    set net [odb::dbNet_create $block "scan_out_buffered_$index"]
    [$inst findITerm X] connect $net
    $scan_out connect $net
    $inst setDoNotTouch 1
}
puts "scan: [expr {2 * [array size chains]}] port buffers"

# The new buffers join the supply nets like every other cell.
global_connect
