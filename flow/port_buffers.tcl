# PORT BUFFERS
# Each signal port meets one buffer: an input port drives buffers alone, and
# an output port is driven by a buffer that drives nothing else. Sign-off's
# electrical check asks for it. Setup repair after the clock tree once took
# out a slew buffer between the top's rst_n and its port buffer and moved
# the port buffer's loads onto the port's net. restore_port_buffers, called
# after each repair, puts one new buffer back where a port meets anything
# else, with every load of the port's net behind it, and returns the number
# of buffers it put in. Clock ports are left to the tree.
proc restore_port_buffers {{cell sg13g2_buf_2}} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set restored 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports} {
            continue
        }
        # Buffers, delay cells and antenna diodes count as no logic.
        set logic 0
        set pins 0
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match *_antenna* $master]} {
                continue
            }
            incr pins
            if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} {
                set logic 1
            } elseif {![string match *_buf_* $master] && ![string match *_dlygate* $master]} {
                set logic 1
            }
        }
        if {!$logic} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            # Antenna diodes stay on the port's net, beside the new buffer.
            set load_pins {}
            foreach iterm [$net getITerms] {
                if {![string match *_antenna* [[[$iterm getInst] getMaster] getName]]} {
                    set pin [string map {\[ \\[ \] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                    lappend load_pins [get_pins $pin]
                }
            }
            insert_buffer -buffer_cell $cell -load_pins $load_pins -buffer_name port_buffer_$name
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            insert_buffer -buffer_cell $cell -load_pins [get_ports $name] -buffer_name port_buffer_$name
        } else {
            continue
        }
        puts "port buffers: $name met logic among $pins pins; one $cell put back before them"
        incr restored
    }
    return $restored
}
