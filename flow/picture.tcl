# VIEWS
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# PICTURE
# Cells and macros only, unless PICTURE_LAYERS asks for the wires too
set show_layers [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : "false"}]
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend options -display_option [list "Layers/[$layer getName]" $show_layers]
    }
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 1.0}]
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
