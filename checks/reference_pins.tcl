# PORT REFERENCE PINS
# The top's ports count from the register clock pin that the top's own
# sign-off run picked for each clock in this mode and corner. Its effective
# constraints name the pin on every port delay, so the pins are read from
# there, and a clock with no pin or more than one stops the check.
proc read_reference_pins {sdc_file} {
    if {![file exists $sdc_file]} {
        error "reference_pins: $sdc_file is missing"
    }
    set channel [open $sdc_file]
    set text [read $channel]
    close $channel
    set pins {}
    foreach line [split $text \n] {
        if {![string match "set_*put_delay *" $line] || [string first -reference_pin $line] < 0} {
            continue
        }
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
            || ![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
            error "reference_pins: unparsed line in $sdc_file: $line"
        }
        dict set pins $clock $pin 1
    }
    if {![dict size $pins]} {
        error "reference_pins: $sdc_file names no reference pin"
    }
    dict for {clock names} $pins {
        if {[dict size $names] != 1} {
            error "reference_pins: $sdc_file gives $clock [dict size $names] reference pins"
        }
        set ::port_reference_pin($clock) [lindex [dict keys $names] 0]
        puts "Reference pin of $clock: $::port_reference_pin($clock)"
    }
}

# Flat timing and the budget check take the pins from CHECK_REFERENCE_SDC.
# With CHECK_REFERENCE_SDC set to "flat" the constraints pick their own pin
# in the loaded netlist instead, which is only for showing the difference.
proc take_reference_pins {} {
    if {![info exists ::env(CHECK_REFERENCE_SDC)] || $::env(CHECK_REFERENCE_SDC) eq ""} {
        error "reference_pins: CHECK_REFERENCE_SDC is not set"
    }
    if {$::env(CHECK_REFERENCE_SDC) eq "flat"} {
        puts "Reference pins: the flat netlist's own, not sign-off's"
        return 0
    }
    read_reference_pins $::env(CHECK_REFERENCE_SDC)
    return 1
}
