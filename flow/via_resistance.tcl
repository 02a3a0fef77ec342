# CUT RESISTANCE
# The platform's RC settings, which every stage sources, set each via to a
# tenth of the technology LEF's resistance (2 ohms for 20 on Via1 to Via4),
# and extraction takes the cut layers' values from the database. Sign-off
# extracts with the LEF's values, so they are put back before extraction.
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        lappend restored $layer $ohms
    }
}
close $lef
if {![info exists restored]} {
    error "via_resistance: no cut layer resistance in $::env(TECH_LEF)"
}
puts "via resistance: $restored"
