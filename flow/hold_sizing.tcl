# HOLD CELLS ON PARTITION PINS
# Hold repair pads a pin once and never takes the padding back, so after
# the routed balance many pins between the top's ports and the partitions
# hold far more delay than their hold needs (u_path3/fb_data[16] held a
# 0.66 ns cell for a need of about 0.05 ns). Every hold cell in the buffer
# chain of a partition pin is taken out where the pin keeps its margin
# without it, and otherwise made the first cell of HOLD_CELLS, smallest
# delay first, that keeps the margin. Port buffers and other delay cells on
# the chain are only made smaller.

set ::hold_cells $::env(HOLD_CELLS)
set hold_target $::env(HOLD_SIZING_MARGIN)
set partition_master $::env(BALANCE_PARTITION)
set block [ord::get_db_block]

proc chain_master {inst} {
    return [[$inst getMaster] getName]
}

proc is_chain_cell {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [chain_master $inst]]
}

# The diodes beside the partitions' pins are no loads of a chain.
proc signal_iterms {net direction} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_antenna* [chain_master [$iterm getInst]]]} {
            continue
        }
        if {$direction eq "output" && [$iterm isOutputSignal]} {
            lappend found $iterm
        } elseif {$direction eq "input" && [$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# Buffers and delay cells between a partition pin and the first cell that
# drives or loads more than the chain, nearest the pin first
proc pin_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    if {[$iterm isInputSignal]} {
        while {[llength [$net getBTerms]] == 0 && [llength [signal_iterms $net input]] == 1} {
            set driver [lindex [signal_iterms $net output] 0]
            if {$driver eq "" || ![is_chain_cell [$driver getInst]]} {
                break
            }
            set inst [$driver getInst]
            lappend chain $inst
            set net [[$inst findITerm A] getNet]
        }
    } else {
        while {[llength [$net getBTerms]] == 0 && [llength [signal_iterms $net input]] == 1} {
            set inst [[lindex [signal_iterms $net input] 0] getInst]
            if {![is_chain_cell $inst]} {
                break
            }
            lappend chain $inst
            set net [[$inst findITerm X] getNet]
        }
    }
    return $chain
}

proc hold_slack {pin_name} {
    return [get_property [sta::find_pin $pin_name] slack_min]
}

# Rank of a master in HOLD_CELLS, -1 for one not listed
proc delay_rank {master} {
    return [lsearch -exact $::hold_cells $master]
}

# PINS AND CHAINS
set chains {}
foreach inst [$block getInsts] {
    if {[chain_master $inst] ne $partition_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        # The trunk's delay cell before a partition clock pin is no hold cell.
        if {[info exists ::env(CLOCK_TRUNK_CLOCK)] && [[$iterm getMTerm] getName] eq $::env(CLOCK_TRUNK_CLOCK)} {
            continue
        }
        set chain [pin_chain $iterm]
        if {[llength $chain]} {
            set pin_name [$inst getName]/[[$iterm getMTerm] getName]
            dict set chains $pin_name [lmap cell $chain {$cell getName}]
        }
    }
}

# SIZING
set removed 0
set resized 0
set kept 0
set short 0
foreach pin_name [dict keys $chains] {
    if {[hold_slack $pin_name] < $hold_target} {
        incr short
        continue
    }
    set names [lsort -command {apply {{a b} {
        expr {[delay_rank [chain_master [[ord::get_db_block] findInst $b]]] -
              [delay_rank [chain_master [[ord::get_db_block] findInst $a]]]}
    }}} [dict get $chains $pin_name]]
    foreach name $names {
        set inst [$block findInst $name]
        set master [chain_master $inst]

        # Out, if hold repair put it in and the pin keeps its margin
        set output [[$inst findITerm X] getNet]
        set load [lindex [signal_iterms $output input] 0]
        if {[string match hold* $name] && $load ne "" && [llength [$output getBTerms]] == 0} {
            set load_inst [[$load getInst] getName]
            set load_term [[$load getMTerm] getName]
            set location [$inst getLocation]
            remove_buffers [list $name]
        }
        if {[$block findInst $name] eq "NULL"} {
            if {[hold_slack $pin_name] >= $hold_target} {
                incr removed
                continue
            }

            # Back in, where it stood
            set before [llength [$block getInsts]]
            insert_buffer -buffer_cell $master -load_pins [list [sta::find_pin $load_inst/$load_term]] \
                -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
                -buffer_name hold_sized -net_name hold_sized
            set driver [lindex [signal_iterms [[[$block findInst $load_inst] findITerm $load_term] getNet] output] 0]
            if {[llength [$block getInsts]] != $before + 1 || $driver eq ""
                || [chain_master [$driver getInst]] ne $master} {
                error "hold sizing: $name could not be put back before $load_inst/$load_term"
            }
            set inst [$driver getInst]
            set name [$inst getName]
        }

        # Smaller, down the list from the smallest delay
        set rank [delay_rank $master]
        set chosen $master
        foreach smaller [lrange $::hold_cells 0 [expr {$rank - 1}]] {
            replace_cell $name $smaller
            if {[hold_slack $pin_name] >= $hold_target} {
                set chosen $smaller
                break
            }
        }
        replace_cell $name $chosen
        if {$chosen ne $master} {
            incr resized
        } else {
            incr kept
        }
    }
}
puts "hold sizing: [dict size $chains] partition pins with chains, $short under\
    [format %.3f $hold_target] ns left as they are; $removed hold cells taken out,\
    $resized made smaller, $kept kept"

# CEILINGS
# The delay that the top adds between a port and a partition pin at the
# slow corner, worst over each group of HOLD_CEILINGS against its ceiling:
# the group's share less the external budget and 0.1 ns.
proc point_arrival {path pin_name} {
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $pin_name} {
            return [get_property $point arrival]
        }
    }
    error "hold sizing: $pin_name is not on the path"
}

foreach {pattern ceiling} $::env(HOLD_CEILINGS) {
    set worst 0.0
    set worst_pin ""
    foreach inst [$block getInsts] {
        if {[chain_master $inst] ne $partition_master} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set term [[$iterm getMTerm] getName]
            if {![string match $pattern $term] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin_name [$inst getName]/$term
            set path [lindex [find_timing_paths -through [sta::find_pin $pin_name] -path_delay max -corner slow] 0]
            if {$path eq ""} {
                continue
            }
            set points [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
            set port [expr {[$iterm isInputSignal] ? [lindex $points 0] : [lindex $points end]}]
            if {![llength [get_ports -quiet $port]]} {
                continue
            }
            set added [expr {abs([point_arrival $path $port] - [point_arrival $path $pin_name])}]
            if {$added > $worst} {
                set worst $added
                set worst_pin $pin_name
            }
        }
    }
    set verdict [expr {$worst > $ceiling ? "over" : "within"}]
    puts [format "hold sizing: %s adds at most %.3f ns at the slow corner (%s), %s its ceiling of %.3f ns" \
        $pattern $worst $worst_pin $verdict $ceiling]
}
