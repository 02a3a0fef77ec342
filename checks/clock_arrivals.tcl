# CLOCK ARRIVALS
# Sourced by flat_timing.tcl once the design is timed. For each clock, the
# arrival at the top's registers, at each partition instance's registers and
# at the SRAMs' clock pins, and the same at the port registers: the
# registers that a partition pin reaches or is reached from, without a
# register between (the worst path to each endpoint), SRAMs and clock gates
# left out. Late arrivals at the slow corner, early at the fast one,
# as setup and hold read them. A figure, not a verdict: it fails only where
# it cannot be taken.

proc arrival_of {pin side} {
    set text [captured_quietly [list report_arrival -digits 6 $pin]]
    set values {}
    foreach {- clock early late} [regexp -all -inline -line {^\((\S+) \^\) r (\S+):(\S+) f} $text] {
        set value [expr {$side eq "max" ? $late : $early}]
        if {[string is double -strict $value]} {
            dict set values $clock $value
        }
    }
    return $values
}

proc captured_quietly {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} result options]
    set text [sta::redirect_string_end]
    if {$status} {
        return -options $options $result
    }
    return $text
}

proc clock_pin_of {cell} {
    lindex [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] 0
}

# The clock pins of the registers at both ends of the paths through some
# pins, the worst path to each endpoint: {starts ends}
proc path_registers {pins} {
    set starts {}
    set ends {}
    foreach path [find_timing_paths -through $pins -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1] {
        foreach {key point} [list starts [get_property $path startpoint] ends [get_property $path endpoint]] {
            if {[get_property $point is_port]} {
                continue
            }
            set clock_pin [clock_pin_of [get_cells -of_objects $point]]
            if {$clock_pin ne ""} {
                dict set $key [get_full_name $clock_pin] 1
            }
        }
    }
    return [list [dict keys $starts] [dict keys $ends]]
}

proc arrival_figures {names side} {
    set figures {}
    foreach name $names {
        dict for {clock value} [arrival_of [get_pins $name] $side] {
            dict lappend figures $clock $value
        }
    }
    return $figures
}

proc report_clock_arrivals {instances side} {
    set macros {}
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
        dict set macros [get_full_name $cell] 1
    }
    set groups {}
    set registers {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set owner [lindex [split $name /] 0]
        set group [expr {$owner in $instances ? $owner : "top"}]
        if {[dict exists $macros [file dirname $name]]} {
            set group "$group SRAMs"
        }
        dict lappend groups $group $name
        if {![dict exists $macros [file dirname $name]]} {
            dict set registers $name 1
        }
    }
    if {![dict exists $groups top]} {
        error "clock_arrivals: the top has no register"
    }

    # Port registers, from the leaf pins inside each partition that its pins
    # join: the driver of an output, the loads of an input.
    set inputs {}
    set outputs {}
    foreach instance $instances {
        foreach pin [get_pins $instance/*] {
            set port [string range [get_full_name $pin] [string length $instance/] end]
            set direction [get_property $pin direction]
            if {$port in {clk ring_clk} || $direction ni {input output}} {
                continue
            }
            set inner [get_nets -quiet $instance/$port]
            foreach leaf [expr {[llength $inner] ? [get_pins -quiet -of_objects $inner] : {}}] {
                if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq $direction} {
                    lappend ${direction}s $leaf
                }
            }
        }
    }
    if {![llength $inputs] || ![llength $outputs]} {
        error "clock_arrivals: no leaf pin behind the partitions' pins"
    }
    lassign [path_registers $outputs] inside_starts top_ends
    lassign [path_registers $inputs] top_starts inside_ends
    set top_ports {}
    set inside_ports {}
    foreach name [concat $top_ends $top_starts $inside_starts $inside_ends] {
        if {![dict exists $registers $name]} {
            continue
        }
        if {[lindex [split $name /] 0] in $instances} {
            lappend inside_ports $name
        } else {
            lappend top_ports $name
        }
    }
    if {![llength $top_ports] || ![llength $inside_ports]} {
        error "clock_arrivals: no register on a path through the partitions' pins"
    }
    dict set groups "top, at ports" [lsort -unique $top_ports]
    dict set groups "partitions, at ports" [lsort -unique $inside_ports]

    set label [expr {$side eq "max" ? "late" : "early"}]
    puts "Clock arrivals ($label), in ns"
    set format "%-24s %-9s %6s %8s %8s %8s %8s"
    puts [format $format Sinks Clock Count Min Mean Max Spread]
    set means {}
    foreach group [lsort [dict keys $groups]] {
        set figures [arrival_figures [dict get $groups $group] $side]
        foreach clock [lsort [dict keys $figures]] {
            set values [dict get $figures $clock]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict set means $group,$clock $mean
            puts [format $format $group $clock [llength $values] [format %.3f $low] \
                [format %.3f $mean] [format %.3f $high] [format %.3f [expr {$high - $low}]]]
        }
    }
    foreach clock {clk ring_clk} {
        if {[dict exists $means "top, at ports,$clock"] && [dict exists $means "partitions, at ports,$clock"]} {
            set skew [expr {[dict get $means "top, at ports,$clock"] - [dict get $means "partitions, at ports,$clock"]}]
            puts [format "clock_arrivals %s %s: top's port registers %+.3f ns against the partitions'" \
                $clock $label $skew]
        }
    }
    puts ""
}
