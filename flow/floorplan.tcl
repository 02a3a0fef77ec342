# BLOCK PLACEMENT
proc find_block {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp -nocase -- $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match /$pattern/"
    }
    return [lindex $found 0]
}

# place_macro checks a quarter turn against the unturned outline, so the
# placement is written into the database directly.
proc place_block {inst orient x y} {
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus LOCKED
}

source $::env(FLOORPLAN_DIR)/placement.tcl

# HALOS
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {max([$box xMin] - [ord::microns_to_dbu $halo_x], [$core xMin])}]
    set y1 [expr {max([$box yMin] - [ord::microns_to_dbu $halo_y], [$core yMin])}]
    set x2 [expr {min([$box xMax] + [ord::microns_to_dbu $halo_x], [$core xMax])}]
    set y2 [expr {min([$box yMax] + [ord::microns_to_dbu $halo_y], [$core yMax])}]
    create_blockage -region [list [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
        [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
}
