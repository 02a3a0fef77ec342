# INPUTS
foreach variable {VIEW_DEF VIEW_LEFS VIEW_VERILOG} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "def_views: $variable is not set"
    }
}
foreach file [concat $::env(VIEW_LEFS) $::env(VIEW_DEF)] {
    if {![file exists $file]} {
        error "def_views: $file is missing"
    }
}

# LAYOUT
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)

# NETLIST AND ABSTRACT
# Fill and decap cells carry no signal, so they are left out of the netlist.
# Antenna diodes stay, since they load their nets.
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^sg13g2_(fill|decap)_} [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(VIEW_VERILOG)
if {[info exists ::env(VIEW_ABSTRACT)] && $::env(VIEW_ABSTRACT) ne ""} {
    write_abstract_lef $::env(VIEW_ABSTRACT)
}

# ESTIMATED PARASITICS
# Only a placed layout needs them: a routed level comes with its own SPEF.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    foreach lib $::env(VIEW_LIBS) {
        read_liberty $lib
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
}
