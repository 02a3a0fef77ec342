# CLOCK GATES AT THEIR REGISTERS
# The placer draws a clock gate towards its enable logic as much as towards
# its registers, and left one gate 1.15 mm from its registers. The tree
# builder then ran several levels of long wires below the gate, whose delay
# after routing came out up to 0.3 ns off the estimate that the tree was
# balanced on. Each gate is moved to the centre of its registers before the
# tree is built, so that the branch below it stays local.
set block [ord::get_db_block]
set gate_cell sg13g2_slgcp_1
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
lassign [$row getOrigin] row_x row_y

# Register clock pins behind a net, through buffers and inverters
proc gated_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            lappend sinks $iterm
            continue
        }
        set inputs [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
        set outputs [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
        if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
            lappend sinks {*}[gated_sinks [[lindex $outputs 0] getNet]]
        }
    }
    return $sinks
}

set moved 0
set distance 0.0
set farthest 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_cell} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks [gated_sinks $net]
    if {![llength $sinks]} {
        error "gate placement: [$inst getName] clocks no register"
    }

    set x1 Inf; set y1 Inf; set x2 -Inf; set y2 -Inf
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "gate placement: no place for [[$iterm getInst] getName]"
        }
        set x1 [expr {min($x1, $x)}]
        set y1 [expr {min($y1, $y)}]
        set x2 [expr {max($x2, $x)}]
        set y2 [expr {max($y2, $y)}]
    }
    set master [$inst getMaster]
    set x [expr {($x1 + $x2) / 2 - [$master getWidth] / 2}]
    set y [expr {($y1 + $y2) / 2 - [$master getHeight] / 2}]
    set x [expr {$row_x + int(round(($x - $row_x) / double($site_width))) * $site_width}]
    set y [expr {$row_y + int(round(($y - $row_y) / double($row_height))) * $row_height}]

    lassign [$inst getLocation] old_x old_y
    set step [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]
    set distance [expr {$distance + $step}]
    set farthest [expr {max($farthest, $step)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
if {$moved == 0} {
    error "gate placement: no $gate_cell in the design"
}
puts [format "gate placement: %d clock gates moved to their registers, %.0f um on average, %.0f at most" \
    $moved [expr {$distance / $moved}] $farthest]

detailed_placement
check_placement -verbose

# CLOCK TRUNK
if {[info exists ::env(CLOCK_TRUNK_TCL)] && $::env(CLOCK_TRUNK_TCL) ne ""} {
    source $::env(CLOCK_TRUNK_TCL)
}
