proc names_after {text} {
    set names {}
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S.*)$} $line -> name]} {
            lappend names [string trim $name]
        }
    }
    return $names
}

proc check_names {option} {
    utl::teeStringBegin
    check_setup -verbose $option
    return [names_after [utl::teeStringEnd]]
}

# Endpoints that only a set_max_delay times, such as the scan enable pins in
# the flow mode, are listed as unconstrained but have a bound.
proc unbounded_endpoints {names} {
    if {![llength $names]} {
        return {}
    }
    set objects [concat [get_pins -quiet $names] [get_ports -quiet $names]]
    set bounded {}
    foreach end [find_timing_paths -to $objects -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $end slack] < 1e20} {
            dict set bounded [get_full_name [get_property $end endpoint]] 1
        }
    }
    return [lmap name $names { expr {[dict exists $bounded $name] ? [continue] : $name} }]
}

proc bounded {port} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay max -unconstrained]
    if {![llength $ends]} {
        return 1
    }
    foreach end $ends {
        if {[get_property $end slack] < 1e20} {
            return 1
        }
    }
    return 0
}

# DESIGN
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)

# CONSTRAINTS
set mode $::env(CHECK_MODE)
if {$mode eq "flow"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
} else {
    set ::env(SIGNOFF_MODE) $mode
}
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# FINDINGS
set failures {}
foreach line [split $messages \n] {
    if {[regexp {not found|matches nothing|no objects} $line]} {
        lappend failures "matches nothing: [string trim $line]"
    }
}
foreach name [unbounded_endpoints [check_names -unconstrained_endpoints]] {
    lappend failures "unconstrained endpoint: $name"
}
foreach name [check_names -no_clock] {
    lappend failures "unclocked register: $name"
}
foreach name [check_names -no_output_delay] {
    lappend failures "output without a delay: $name"
}

# An asynchronous input is bounded by set_max_delay in place of a delay. One
# that reaches no endpoint needs neither.
foreach name [check_names -no_input_delay] {
    if {![bounded $name]} {
        lappend failures "input without a delay or a bound: $name"
    }
}

# VERDICT
set level [file rootname [file tail $::env(CHECK_SDC)]]
foreach failure $failures {
    puts "CHECK $level $mode: $failure"
}
if {[llength $failures]} {
    puts "CHECK $level $mode: FAIL, [llength $failures] findings"
    exit 1
}
puts "CHECK $level $mode: PASS"
exit 0
