proc required {variable} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
        error "port_budgets: $variable is not set"
    }
    return $::env($variable)
}

proc existing {files} {
    foreach file $files {
        if {![file exists $file]} {
            error "port_budgets: $file is missing"
        }
    }
    return $files
}

proc captured {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} result options]
    set text [sta::redirect_string_end]
    if {$status} {
        puts -nonewline $text
        return -options $options $result
    }
    return $text
}

# Drivers of loaded nets that the SPEF left bare, wholly or in part. A port
# that nothing reads drives an empty net, which needs no parasitics.
proc unannotated_drivers {} {
    set text [captured { report_parasitic_annotation -report_unannotated }]
    if {[regexp -all {Found \d+ (?:partially )?unannotated drivers} $text] != 2} {
        error "port_budgets: no annotation report"
    }
    set bare {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        if {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } elseif {[llength [get_pins -quiet $name]]} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } else {
            lappend bare $name
            continue
        }
        if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
                || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
            lappend bare $name
        }
    }
    return $bare
}

# The files of a sign-off configuration in the order in which sign-off adds
# up their tables: included files that hold limits first, then the others,
# then the configuration itself. A file is read once.
proc config_files {file {seen {}}} {
    set channel [open [existing $file]]
    set text [read $channel]
    close $channel
    set includes {}
    if {[regexp -line {^include\s*=\s*(.*)$} $text -> value]} {
        if {[string first "\$" $value] >= 0 || ([string match {\[*} $value] && ![string match {*\]} $value])} {
            error "port_budgets: $file: only an include of plain paths on one line is read"
        }
        set includes [lmap name [regexp -all -inline {"[^"]*"} $value] {string trim $name \"}]
    }
    set limits {}
    set others {}
    lappend seen [file normalize $file]
    foreach include $includes {
        if {[file normalize $include] in $seen} {
            continue
        }
        set part [config_files $include $seen]
        lappend seen {*}[lmap name $part {file normalize $name}]
        if {[lsearch -glob $part *.limits.toml] >= 0} {
            lappend limits {*}$part
        } else {
            lappend others {*}$part
        }
    }
    return [concat $limits $others [list $file]]
}

# The tables of one kind, such as timing.port, in the files' order. Only
# single-line keys are read, which is all that these tables hold.
proc read_tables {files kind} {
    set entries {}
    foreach file $files {
        set channel [open $file]
        set lines [split [read $channel] \n]
        close $channel
        set entry {}
        set inside 0
        foreach line $lines {
            set line [string trim [regsub {\s#.*$|^#.*$} $line ""]]
            if {[string match {\[*} $line]} {
                if {$inside} {
                    lappend entries $entry
                }
                set inside [expr {$line eq "\[\[$kind\]\]"}]
                set entry {}
            } elseif {$inside && [regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
                dict set entry $key [string map {[ "" ] "" , " " \" ""} $value]
            }
        }
        if {$inside} {
            lappend entries $entry
        }
    }
    return $entries
}

# The first entry that matches a port or clock in this mode binds it, as in
# sign-off.
proc entry_of {port {entries {}}} {
    if {![llength $entries]} {
        set entries $::entries
    }
    foreach entry $entries {
        if {[dict exists $entry modes] && $::mode ni [dict get $entry modes]} {
            continue
        }
        if {[string match [dict get $entry name] $port]} {
            return $entry
        }
    }
    return {}
}

# The largest delay that an entry allows outside the partition, in ns
proc budget_of {entry direction period} {
    if {[dict exists $entry ${direction}_ns]} {
        return [lindex [dict get $entry ${direction}_ns] 1]
    }
    return [expr {[lindex [dict get $entry ${direction}_pct] 1] * $period / 100.0}]
}

# {clock {rise fall}} from report_arrival or report_required, taking the
# late arrival or the setup requirement of each edge launched on a rising
# clock edge.
proc pin_times {report pin} {
    set text [captured [list $report -digits 6 $pin]]
    set times {}
    foreach {- clock rise fall} [regexp -all -inline -line {^\((\S+) \^\) r \S+?:(\S+) f \S+?:(\S+)} $text] {
        set values [lmap value [list $rise $fall] {expr {[string is double -strict $value] ? $value : [continue]}}]
        if {[llength $values]} {
            dict set times $clock $values
        }
    }
    return $times
}

# BUDGETS
set mode [required SIGNOFF_MODE]
if {$mode ni {func shift mbist}} {
    error "port_budgets: unknown mode $mode"
}
set budgets_config [existing [required CHECK_BUDGETS]]
set budgets_files [config_files $budgets_config]
set entries [read_tables $budgets_files timing.port]
if {![llength $entries]} {
    error "port_budgets: no port budget in $budgets_config or its included files"
}

# The constraints take the grade's clk period from CLK_PERIOD, and would
# fall back to the faster grade's without it.
set grade_period [required CLK_PERIOD]

# LIBRARIES
# clk and ring_clk have no common period, which every crossing path reports.
suppress_msg 1010
foreach lib [existing [required CHECK_LIBS]] {
    read_liberty $lib
}

# NETLISTS
read_verilog [existing [required CHECK_TOP_NETLIST]]
read_verilog [existing [required CHECK_PARTITION_NETLIST]]
set top [required CHECK_TOP]
set partition [required CHECK_PARTITION]
link_design $top

set instances [lsort [lmap cell [get_cells -filter "ref_name == $partition"] {get_full_name $cell}]]
if {![llength $instances]} {
    error "port_budgets: $top holds no instance of $partition"
}

# PARASITICS
set top_spef [existing [required CHECK_TOP_SPEF]]
set partition_spef [existing [required CHECK_PARTITION_SPEF]]
set text [captured {
    read_spef $top_spef
    foreach instance $instances {
        read_spef -path $instance $partition_spef
    }
}]
set strays [regexp -all -line {not found} $text]

# CONSTRAINTS
source [file join [file dirname [info script]] reference_pins.tcl]
take_reference_pins
set ::clock_tree_built 1
read_sdc [existing [required CHECK_SDC]]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

set bare [unannotated_drivers]
set unannotated [llength $bare]
set allowed [required CHECK_UNANNOTATED_LIMIT]
worst_slack -max

# CLOCKS
# The timer gives no query for a clock's uncertainty, so it is read back
# from the constraints as the timer holds them.
close [file tempfile sdc_file]
write_sdc -no_timestamp $sdc_file
set channel [open $sdc_file]
set text [read $channel]
close $channel
file delete $sdc_file
set periods {}
set uncertainties {}
foreach clock [all_clocks] {
    dict set periods [get_full_name $clock] [get_property $clock period]
    dict set uncertainties [get_full_name $clock] 0.0
}
foreach {- value name} [regexp -all -inline -line {^set_clock_uncertainty -setup (\S+) \{?([^\s{}]+)\}?$} $text] {
    dict set uncertainties $name $value
}

# The budgets hold only for the periods that their configuration gives, so
# a configuration of the other grade is refused.
set clock_entries [read_tables $budgets_files timing.clock]
set wrong_grade {}
dict for {clock period} $periods {
    set entry [entry_of $clock $clock_entries]
    if {![dict exists $entry period_ns]} {
        error "port_budgets: $budgets_config gives no period for $clock in $mode mode"
    }
    if {abs($period - [dict get $entry period_ns]) > 1e-4} {
        lappend wrong_grade "$clock is timed at $period ns, but $budgets_config gives [dict get $entry period_ns] ns"
    }
}

# MEAN CLOCK ARRIVAL
# Budgets count from the mean clock arrival at each instance's registers,
# midway between early and late. Macros are left out, as sign-off does.
set macros {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    dict set macros [get_full_name $cell] 1
}
set sums {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set instance [lindex [split $name /] 0]
    if {$instance ni $instances || [dict exists $macros [file dirname $name]]} {
        continue
    }
    set text [captured [list report_arrival -digits 6 $pin]]
    foreach {- clock early late} [regexp -all -inline -line {^\((\S+) \^\) r (\S+):(\S+) f} $text] {
        if {[string is double -strict $early] && [string is double -strict $late]} {
            dict lappend sums $instance,$clock [expr {($early + $late) / 2.0}]
        }
    }
}
set reference {}
dict for {key values} $sums {
    dict set reference $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# PORTS
# The net that crosses the boundary counts to the top's side, since the
# partition's port buffers stand at its pins: an input is split at its loads
# inside the partition, an output at its driver there. The partition's share
# is the period less the setup uncertainty and the budget, as in its own
# constraints.
set group_ports {}
set worst {}
set limits {}
foreach instance $instances {
    foreach pin [get_pins $instance/*] {
        set port [string range [get_full_name $pin] [string length $instance/] end]
        set direction [get_property $pin direction]
        set entry [entry_of $port]
        set group [expr {[llength $entry] ? [dict get $entry name] : "-"}]
        dict lappend group_ports [list $group $direction] $port
        if {![dict exists $entry ${direction}_ns] && ![dict exists $entry ${direction}_pct]} {
            continue
        }

        set ends {}
        set inner [get_nets -quiet $instance/$port]
        foreach leaf [expr {[llength $inner] ? [get_pins -quiet -of_objects $inner] : {}}] {
            if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq $direction} {
                lappend ends $leaf
            }
        }
        set arrivals {}
        set requireds {}
        foreach leaf $ends {
            dict for {clock values} [pin_times report_arrival $leaf] {
                dict lappend arrivals $clock {*}$values
            }
            dict for {clock values} [pin_times report_required $leaf] {
                dict lappend requireds $clock {*}$values
            }
        }

        foreach clock [dict keys $arrivals] {
            if {![dict exists $requireds $clock] || ![dict exists $reference $instance,$clock]} {
                continue
            }
            set mean [dict get $reference $instance,$clock]
            set period [dict get $periods $clock]
            set margin [dict get $uncertainties $clock]
            set arrival [tcl::mathfunc::max {*}[dict get $arrivals $clock]]
            set needed [tcl::mathfunc::min {*}[dict get $requireds $clock]]
            set before [expr {$arrival - $mean}]
            set after [expr {$period - $margin - $needed + $mean}]
            if {$direction eq "input"} {
                lassign [list $before $after] outside inside
            } else {
                lassign [list $before $after] inside outside
            }
            set key [list $group $direction $clock]
            foreach {side used} [list outside $outside inside $inside] {
                if {![dict exists $worst $key $side] || $used > [lindex [dict get $worst $key $side] 0]} {
                    dict set worst $key $side [list $used $instance/$port]
                }
            }
            dict set limits $key [list $period $margin [budget_of $entry $direction $period]]
        }
    }
}

# MARGIN
# The top's side of every group on the margin's clocks must stay this far
# inside its budget, so that neither level spends the other's share.
set margin_clocks [required CHECK_MARGIN_CLOCKS]
set top_margin [required CHECK_TOP_MARGIN]

# REPORT
puts "\nPort budgets of $partition in [join $instances {, }] in $mode mode at the slow corner"
puts "Budgets: [join $budgets_files {, }], at clk $grade_period ns"
puts "$unannotated drivers without parasitics (at most $allowed), $strays SPEF names that match nothing"
puts "Worst over the instances, in ns. The partition's share is the period less the setup uncertainty and the budget."
puts "On [join $margin_clocks {, }] the outside must keep [format %.3f $top_margin] ns of the budget."
set format "%-12s %-4s %-9s %7s %8s  %-30s %7s %8s  %-30s %s"
puts [format $format Group Dir Clock Budget Outside "Worst pin" Share Inside "Worst pin" ""]
set failures {}
set judged 0
set groups {}
foreach entry $entries {
    if {[dict get $entry name] ni $groups} {
        lappend groups [dict get $entry name]
    }
}
foreach group [concat $groups -] {
    foreach direction {input output} {
        if {![dict exists $group_ports [list $group $direction]]} {
            continue
        }
        set label [string range $direction 0 2]
        set keys {}
        foreach key [dict keys $worst] {
            if {[lrange $key 0 1] eq [list $group $direction]} {
                lappend keys $key
            }
        }
        if {![llength $keys]} {
            set ports [lsort -unique [lmap port [dict get $group_ports [list $group $direction]] {
                regsub {\[\d+\]$} $port ""
            }]]
            set entry [entry_of [lindex [dict get $group_ports [list $group $direction]] 0]]
            set reason [expr {[dict exists $entry ${direction}_ns] || [dict exists $entry ${direction}_pct] \
                ? "not timed" : "no budget"}]
            puts [format "%-12s %-4s %s: %s" $group $label $reason [join $ports {, }]]
            continue
        }

        foreach key $keys {
            set clock [lindex $key 2]
            lassign [dict get $worst $key outside] outside outside_at
            lassign [dict get $worst $key inside] inside inside_at
            lassign [dict get $limits $key] period margin outside_budget
            set share [expr {$period - $margin - $outside_budget}]
            set kept [expr {$clock in $margin_clocks ? $top_margin : 0.0}]
            set over {}
            if {$outside > $outside_budget - $kept} {
                lappend over outside
                lappend failures "$group $direction on $clock: outside uses [format %.3f $outside] ns of [format %.3f $outside_budget],\
                    [format %.3f $kept] ns to be kept, at $outside_at"
            }
            if {$inside > $share} {
                lappend over inside
                lappend failures "$group $direction on $clock: inside uses [format %.3f $inside] ns of [format %.3f $share] at $inside_at"
            }
            incr judged
            set verdict [expr {[llength $over] ? "[join $over { and }] over" : "ok"}]
            puts [format $format $group $label $clock [format %.3f $outside_budget] [format %.3f $outside] $outside_at \
                [format %.3f $share] [format %.3f $inside] $inside_at $verdict]
        }
    }
}
puts ""

# VERDICT
lappend failures {*}$wrong_grade
if {$unannotated > $allowed} {
    lappend failures "$unannotated drivers without parasitics, such as [lindex $bare 0]"
}
if {$strays > 0} {
    lappend failures "$strays SPEF names match nothing in the netlist"
}
if {!$judged} {
    lappend failures "no budgeted port is timed"
}
foreach failure $failures {
    puts "port_budgets $mode: $failure"
}
if {[llength $failures]} {
    puts "port_budgets $mode: FAIL, [llength $failures] findings"
    exit 1
}
puts "port_budgets $mode: PASS, every timed port group within its budget"
exit 0
