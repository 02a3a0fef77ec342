# SRAM CLOCK SCHEDULE
# Each SRAM's clock gate takes its clock from higher up the tree, so that
# the macro's clock pins arrive about SRAM_CLOCK_EARLY ns ahead of the registers'
# mean at the slow corner. The macro's clock-to-output of 5.1 to 5.3 ns
# leaves its read registers no room at 6.2 ns otherwise, and an early macro
# clock also takes hold cells off the macro's inputs. Only a tap of the same
# polarity is taken, and no net goes over the cells' fanout limit of 8.
set block [ord::get_db_block]
set early $::env(SRAM_CLOCK_EARLY)
estimate_parasitics -placement

proc clock_arrival {pin {needed 1}} {
    sta::redirect_string_begin
    report_arrival -scene slow -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp -line {^\(clk \^\) r \S+:(\S+) f} $text -> late]} {
        if {$needed} {
            error "SRAM clock: no clk arrival at [get_full_name $pin]"
        }
        return ""
    }
    return $late
}

proc iterm_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# REGISTERS
set total 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master getName] eq "sg13g2_slgcp_1"} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set arrival [clock_arrival [iterm_pin $clock] 0]
    if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr count
    }
}
set target [expr {$total / $count - $early}]
puts "SRAM clock: $count registers at a mean of [format %.3f [expr {$total / $count}]] ns, macros due at [format %.3f $target] ns"

# GATES OF THE MACROS
# A gate whose output reaches an SRAM's clock pin through tree cells alone
proc macro_pins_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend pins $iterm
        } elseif {[string match clkbuf_* [$inst getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins {*}[macro_pins_below [$output getNet]]
                }
            }
        }
    }
    return $pins
}

foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set macro_pins [macro_pins_below [[$gate findITerm GCLK] getNet]]
    if {![llength $macro_pins]} {
        continue
    }
    set latest 0.0
    foreach iterm $macro_pins {
        set latest [expr {max($latest, [clock_arrival [iterm_pin $iterm]])}]
    }
    set clock_pin [$gate findITerm CLK]
    set shift [expr {$latest - $target}]
    if {$shift <= 0} {
        puts "SRAM clock: [$gate getName] at [format %.3f $latest] ns, already due"
        continue
    }

    # Walk up the tree to the nearest tap of the same polarity that is early
    # enough, counting the inverters passed.
    set here [clock_arrival [iterm_pin $clock_pin]]
    set net [$clock_pin getNet]
    set inverted 0
    set tap ""
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
            break
        }
        set inst [$driver getInst]
        if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set input [$inst findITerm A]
        set net [$input getNet]
        set source [$net getFirstOutput]
        if {$source eq "NULL"} {
            break
        }
        set arrival [clock_arrival [iterm_pin $source]]
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        if {!$inverted && $loads < 8 && $here - $arrival >= $shift} {
            set tap $net
            break
        }
    }
    if {$tap eq ""} {
        puts "SRAM clock: [$gate getName] at [format %.3f $latest] ns, no tap early enough"
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $tap
    puts "SRAM clock: [$gate getName] moved from [format %.3f $here] ns to [$tap getName] at [format %.3f $arrival] ns"
}

# The tree cells left without loads come out.
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || ![llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
        puts "SRAM clock: [$inst getName] has no loads left and is removed"
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked] || [string match *CLK [[$iterm getMTerm] getName]]} {
                if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
                    puts "SRAM clock: [$inst getName]/[[$iterm getMTerm] getName] at [format %.3f [clock_arrival [iterm_pin $iterm]]] ns"
                }
            }
        }
    }
}
