# MACROS AND SUPPLIES OF A PLACED DESIGN
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set failures {}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    lappend failures "no macro found"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# SUPPLY PINS
# Every supply pin of every instance must be on a supply net of its kind.
set open_pins 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 20} {
                lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_pins > 20} {
    lappend failures "[expr {$open_pins - 20}] more supply pins are not on a supply net"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [$net isSpecial]} {
        if {[catch {check_power_grid -net [$net getName]} message]} {
            lappend failures "grid of [$net getName]: $message"
        }
    }
}

# VERDICT
foreach failure $failures {
    puts "CHECK placed: $failure"
}
if {[llength $failures]} {
    puts "CHECK placed: FAIL, [llength $failures] findings"
    exit 1
}
puts "CHECK placed: PASS, [llength $macros] macros"
exit 0
