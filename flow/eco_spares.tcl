# METAL-ONLY ECO ON SPARE CELLS
set stage 5_4_eco
set change_log $::env(REPORTS_DIR)/${stage}_changes.rpt
set drc_report $::env(REPORTS_DIR)/${stage}_drc.rpt
set fanout_limit 8

proc setting {name {default 0}} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# DESIGN
read_db $::env(ECO_DB)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(ECO_LOGIC)

proc cell_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

set cells_before [cell_state $block]
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# REGISTERS
# Synthesis names a register's flop after the RTL register with a suffix
# that starts at '$', and the database escapes its brackets.
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set registers [string map {\\ {}} [lindex [split [$inst getName] \$] 0]] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name in the base"
    }
    dict get $::registers $name
}

# NETS OF THE BASE
# Every reference is resolved before anything changes, so a pin that the
# ECO rewires still gives its base net.
proc base_net {spec} {
    switch -- [lindex $spec 0] {
        net {
            set net [$::block findNet [lindex $spec 1]]
            if {$net eq "NULL"} {
                error "eco: no net [lindex $spec 1] in the base"
            }
            return $net
        }
        pin {
            set iterm [[register [lindex $spec 1]] findITerm [lindex $spec 2]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco: no net on [lindex $spec 1]/[lindex $spec 2]"
            }
            return [$iterm getNet]
        }
    }
    error "eco: unknown net reference $spec"
}

proc net_source {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "eco: net [$net getName] has no driver"
}

# The ECO's cells by name: kind, pins and the net of each
set cells {}
foreach gate $eco_gates {
    lassign $gate kind name pins near
    dict set cells $name [dict create kind $kind pins $pins near $near]
}
foreach flop $eco_flops {
    lassign $flop name pins reference near
    dict set cells $name [dict create kind flop pins $pins reference $reference near $near]
}

set resolved {}
set anchors {}
dict for {name cell} $cells {
    dict for {pin spec} [dict get $cell pins] {
        if {[llength $spec] > 1} {
            set net [base_net $spec]
            dict set resolved $spec $net
            dict lappend anchors $name [net_source $net]
        } elseif {[$block findNet $spec] ne "NULL"} {
            error "eco: new net $spec is already in the base"
        }
    }
}
foreach rewire $eco_rewires {
    lassign $rewire target pin net
    dict set resolved $target/$pin [[register $target] findITerm $pin]
    dict for {name cell} $cells {
        if {[lsearch -exact [dict values [dict get $cell pins]] $net] >= 0} {
            dict lappend anchors $name [center [register $target]]
        }
    }
}
foreach flop $eco_flops {
    lassign $flop name pins reference
    dict lappend anchors $name [center [register $reference]]
}

# FREE SPARES
# A spare is free while none of its outputs is connected.
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        dict lappend free $kind $inst
    }
}

# CHOICE OF SPARES
# Each cell's place is the mean of its base anchors and of the cells that it
# shares a new net with, found by relaxation; each cell then takes the
# nearest free spare of its kind. A second round starts from the spares
# taken in the first.
proc neighbours {cells name} {
    set found {}
    set own [lmap spec [dict values [dict get $cells $name pins]] {expr {[llength $spec] == 1 ? $spec : [continue]}}]
    dict for {other cell} $cells {
        if {$other eq $name} {
            continue
        }
        foreach spec [dict values [dict get $cell pins]] {
            if {[llength $spec] == 1 && $spec in $own} {
                lappend found $other
                break
            }
        }
    }
    return $found
}

set links {}
set places {}
dict for {name cell} $cells {
    dict set links $name [neighbours $cells $name]
    set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    if {[llength $points]} {
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

proc relax {cells links anchors places rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        set next {}
        dict for {name cell} $cells {
            set near [dict get $cell near]
            if {$near ne ""} {
                if {[dict exists $places $near]} {
                    dict set next $name [dict get $places $near]
                } elseif {[dict exists $::registers $near]} {
                    dict set next $name [center [register $near]]
                }
                continue
            }
            set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
            foreach other [dict get $links $name] {
                if {[dict exists $places $other]} {
                    lappend points [dict get $places $other]
                }
            }
            if {![llength $points]} {
                continue
            }
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
        set places $next
    }
    return $places
}

proc assign {cells places free} {
    set chosen {}
    # Scarce kinds first, so that a common kind does not take a place that a
    # scarce one needs.
    set order [lsort -command [list apply {{free cells a b} {
        set ka [dict get $cells $a kind]
        set kb [dict get $cells $b kind]
        expr {[llength [dict get $free $ka]] - [llength [dict get $free $kb]]}
    }} $free $cells] [dict keys $cells]]
    set placed_near {}
    foreach name $order {
        set near [dict get $cells $name near]
        if {$near ne "" && [dict exists $cells $near]} {
            lappend placed_near $name
        }
    }
    set order [concat [lmap name $order {expr {$name in $placed_near ? [continue] : $name}}] $placed_near]
    foreach name $order {
        set kind [dict get $cells $name kind]
        set near [dict get $cells $name near]
        if {$near ne "" && [dict exists $chosen $near]} {
            dict set places $name [center [dict get $chosen $near]]
        } elseif {$near ne ""} {
            dict set places $name [center [register $near]]
        }
        if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} {
            error "eco: no free spare $kind for $name"
        }
        set best ""
        set best_distance inf
        foreach inst [dict get $free $kind] {
            set d [distance [center $inst] [dict get $places $name]]
            if {$d < $best_distance} {
                set best $inst
                set best_distance $d
            }
        }
        dict set chosen $name $best
        dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    }
    return $chosen
}

foreach kind [lsort -unique [lmap cell [dict values $cells] {dict get $cell kind}]] {
    if {![dict exists $free $kind]} {
        error "eco: the base has no free spare $kind"
    }
}
set places [relax $cells $links $anchors $places 20]
set chosen [assign $cells $places $free]
set taken_places {}
dict for {name inst} $chosen {
    dict set taken_places $name [center $inst]
}
set places [relax $cells $links $anchors $taken_places 1]
set chosen [assign $cells $places $free]

# CONNECTIONS
# A spare's pin leaves its tie for its net. New nets are created once.
proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# Spares, ties and tie nets are kept from the flow's repairs. They are let go
# while the ECO rewires them and kept again afterwards.
set released {}

proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::released $object
    }
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [[$inst getMaster] getName] has no pin $pin"
    }
    release $inst
    release $net
    if {[$iterm getNet] ne "NULL"} {
        release [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
}

dict for {name cell} $cells {
    set inst [dict get $chosen $name]
    dict for {pin spec} [dict get $cell pins] {
        set net [expr {[llength $spec] > 1 ? [dict get $resolved $spec] : [new_net $spec]}]
        join_pin $inst $pin $net
    }
}
foreach rewire $eco_rewires {
    lassign $rewire target pin net
    set iterm [dict get $resolved $target/$pin]
    $iterm disconnect
    $iterm connect [new_net $net]
}

# BUFFER TREES
# A net of a buffered tree (clock, reset, scan enable) with room for one
# more load, nearest to a point. Trees are built of buffers and inverters,
# so a net is taken only at the reference net's polarity.
proc repeater_polarity {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
        return 0
    } elseif {[regexp {^sg13g2_(inv|clkinv)_} $master]} {
        return 1
    }
    return ""
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "eco: [$inst getName] has no input net"
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# The tree's root net and the net's polarity against it
proc tree_root {net} {
    set polarity 0
    while {[set driver [driver_inst $net]] ne "" && [set step [repeater_polarity $driver]] ne ""} {
        set polarity [expr {$polarity ^ $step}]
        set net [input_net $driver]
    }
    list $net $polarity
}

proc tree_net {reference point pin} {
    lassign [tree_root $reference] root polarity
    set queue [list [list $root 0]]
    set best ""
    set best_distance inf
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net parity
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set step [repeater_polarity $inst]
            if {$step ne ""} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$parity ^ $step}]]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq $pin} {
                set leaf 1
            }
        }
        set driver [driver_inst $net]
        if {$leaf && $parity == $polarity && $driver ne "" && [load_count $net] < $::fanout_limit} {
            set d [distance [center $driver] $point]
            if {$d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
    }
    if {$best eq ""} {
        error "eco: no net of the tree of [$reference getName] with room for a $pin load"
    }
    return $best
}

# NEW FLOPS
# A spare flop is on a free-running leaf of the clock already. Its reset
# comes from the reference register's reset tree, and it takes a place in
# the scan chain ahead of the nearest chained flop of the same clock.
set scan_links {}
set hold_pins {}
foreach flop $eco_flops {
    lassign $flop name pins reference
    set inst [dict get $chosen $name]
    set point [center $inst]
    set reference_inst [register $reference]
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [string match spare_* [$clock getName]]} {
        set clock [tree_net [[$reference_inst findITerm CLK] getNet] $point CLK]
        join_pin $inst CLK $clock
    }
    if {[tree_root $clock] ne [tree_root [[$reference_inst findITerm CLK] getNet]]} {
        error "eco: [$inst getName] is not on the clock of $reference"
    }
    set reset [tree_net [[$reference_inst findITerm RESET_B] getNet] $point RESET_B]
    join_pin $inst RESET_B $reset

    set clock_root [tree_root $clock]
    set next ""
    set next_distance inf
    foreach candidate [$block getInsts] {
        if {![[$candidate getMaster] isSequential] || $candidate eq $inst
                || [regexp {sync|^spare_} [$candidate getName]]} {
            continue
        }
        set scan_in [$candidate findITerm SCD]
        set candidate_clock [$candidate findITerm CLK]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL" || $candidate_clock eq "NULL"
                || [$candidate_clock getNet] eq "NULL"} {
            continue
        }
        set previous [driver_inst [$scan_in getNet]]
        if {$previous eq "" || ![[$previous getMaster] isSequential] || [regexp {sync} [$previous getName]]} {
            continue
        }
        if {[tree_root [$candidate_clock getNet]] ne $clock_root} {
            continue
        }
        set d [distance [center $candidate] $point]
        if {$d < $next_distance} {
            set next $candidate
            set next_distance $d
        }
    }
    if {$next eq ""} {
        error "eco: no chained flop on the clock of $name"
    }
    set scan_in [$next findITerm SCD]
    set chain_net [$scan_in getNet]
    join_pin $inst SCD $chain_net
    join_pin $inst SCE [tree_net [[$next findITerm SCE] getNet] $point SCE]
    $scan_in disconnect
    $scan_in connect [[$inst findITerm Q] getNet]
    lappend scan_links "$name ([$inst getName]) between [[driver_inst $chain_net] getName] and [$next getName]"
    lappend hold_pins [$inst getName]/SCD [$next getName]/SCD
}

# FANOUT
# A base net that the ECO's gates load past the cells' limit hands the new
# loads, and its farthest old ones as far as needed, to the free spare
# buffer nearest its driver.
set fanout_splits {}
foreach spec [lsort -unique [lmap {spec net} $resolved {expr {[llength $spec] > 1 ? $spec : [continue]}}]] {
    set net [dict get $resolved $spec]
    if {[load_count $net] <= $fanout_limit} {
        continue
    }
    set driver [driver_inst $net]
    if {$driver eq ""} {
        error "eco: [$net getName] has [load_count $net] loads and no driving cell"
    }
    set best ""
    set best_distance inf
    foreach spare [expr {[dict exists $free buf] ? [dict get $free buf] : {}}] {
        if {[[$spare findITerm X] getNet] ne "NULL"} {
            continue
        }
        set d [distance [center $spare] [center $driver]]
        if {$d < $best_distance} {
            set best $spare
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "eco: [$net getName] has [load_count $net] loads and no spare buffer is left"
    }
    dict set free buf [lsearch -all -inline -not -exact [dict get $free buf] $best]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set new [expr {[lsearch -exact [dict values $chosen] [$iterm getInst]] >= 0}]
            lappend loads [list $iterm [expr {$new ? inf : [distance [center [$iterm getInst]] [center $driver]]}]]
        }
    }
    set split [new_net eco1_fanout_[llength $fanout_splits]]
    set moved 0
    foreach load [lsort -real -decreasing -index 1 $loads] {
        lassign $load iterm d
        if {$d != inf && [load_count $net] + 1 <= $fanout_limit} {
            continue
        }
        release [$iterm getInst]
        $iterm disconnect
        $iterm connect $split
        incr moved
    }
    join_pin $best A $net
    join_pin $best X $split
    if {[load_count $net] > $fanout_limit || [load_count $split] > $fanout_limit} {
        error "eco: [$net getName] cannot be split within $fanout_limit loads"
    }
    lappend fanout_splits "[$net getName]: $moved loads behind [$best getName]"
}

proc keep_released {} {
    foreach object [lsort -unique $::released] {
        $object setDoNotTouch 1
    }
    set ::released {}
}
keep_released

# METAL ONLY
set cells_after [cell_state $block]
if {$cells_after ne $cells_before} {
    error "eco: a cell was added, removed, moved or resized"
}

# INCREMENTAL ROUTING
# Nets whose pins changed lose their wires and are routed again.
proc changed_nets {pins_before} {
    set touched {}
    foreach net [$::block getNets] {
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            lappend touched $name
        }
    }
    return $touched
}

proc route_changes {names drc_report} {
    global_route -start_incremental
    foreach name $names {
        set net [$::block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $violations
}

proc pin_object {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "eco: no pin $name in the timing graph"
    }
    return $pin
}

proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_4_eco.spef
    read_spef $::env(RESULTS_DIR)/5_4_eco.spef
}

set touched [changed_nets $pins_before]
set violations [route_changes $touched $drc_report]
source [file join [file dirname [info script]] via_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract

# HOLD
# Every data and scan pin that the ECO feeds anew is checked at every corner.
# A pin short of ECO_HOLD_MARGIN gets a spare delay cell in front of it, the
# one nearest to it, and the changed nets are routed again.
foreach flop $eco_flops {
    lappend hold_pins [[dict get $chosen [lindex $flop 0]] getName]/D
}
foreach rewire $eco_rewires {
    lappend hold_pins [[register [lindex $rewire 0]] getName]/[lindex $rewire 1]
}
set hold_margin [setting ECO_HOLD_MARGIN 0.05]
set delays {}
foreach pin_name $hold_pins {
    set slack [get_property [pin_object $pin_name] slack_min]
    if {$slack eq "" || $slack >= $hold_margin} {
        continue
    }
    lassign [split $pin_name /] inst_name pin
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {![dict exists $free delay] || ![llength [dict get $free delay]]} {
        error "eco: $pin_name misses hold by [expr {$hold_margin - $slack}] ns and no spare delay cell is left"
    }
    set best ""
    set best_distance inf
    foreach spare [dict get $free delay] {
        if {[[$spare findITerm X] getNet] ne "NULL"} {
            continue
        }
        set d [distance [center $spare] [center $inst]]
        if {$d < $best_distance} {
            set best $spare
            set best_distance $d
        }
    }
    dict set free delay [lsearch -all -inline -not -exact [dict get $free delay] $best]
    set delayed [new_net eco1_hold_[llength $delays]]
    join_pin $best A $net
    $iterm disconnect
    $iterm connect $delayed
    join_pin $best X $delayed
    lappend delays "$pin_name ([format %.3f $slack] ns) behind [$best getName]"
}
keep_released
if {[llength $delays]} {
    set touched [lsort -unique [concat $touched [changed_nets $pins_before]]]
    set violations [route_changes [changed_nets $pins_before] $drc_report]
    extract
}

set antennas [check_antennas]
if {$violations || $antennas} {
    write_db $::env(RESULTS_DIR)/${stage}-failed.odb
    error "eco: $violations routing violations and $antennas antenna violations are left"
}
if {[cell_state $block] ne $cells_before} {
    error "eco: routing changed a cell"
}
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
set endpoints [lmap pin_name $hold_pins {pin_object $pin_name}]

# CHANGE LOG
set file [open $change_log w]
puts $file "ECO on spares of [$block getName] from $::env(ECO_DB), logic $::env(ECO_LOGIC)"
puts $file ""
puts $file "Cells added 0, removed 0, moved 0, resized 0"
puts $file "Nets rerouted [llength $touched]"
puts $file "Routing violations $violations, antenna violations $antennas"
puts $file ""
puts $file "SPARES"
dict for {name inst} $chosen {
    lassign [center $inst] x y
    puts $file [format "  %-28s %-6s %-18s (%.1f, %.1f) um" $name [dict get $cells $name kind] [$inst getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $file ""
puts $file "FANOUT"
foreach line $fanout_splits {
    puts $file "  $line"
}
puts $file ""
puts $file "SCAN"
foreach line $scan_links {
    puts $file "  $line"
}
puts $file ""
puts $file "HOLD REPAIR"
foreach line $delays {
    puts $file "  $line"
}
puts $file ""
puts $file "WORST PATHS INTO THE CHANGED REGISTERS"
close $file
foreach corner $::env(CORNERS) {
    foreach {check kind} {setup max hold min} {
        report_checks -corner $corner -path_delay $kind -to $endpoints -format end >> $change_log
        puts "eco: $check at $corner, worst [format %.3f [worst_slack -$kind]] ns over the design"
    }
}
puts "eco: wrote $change_log"
