# STANDARD-CELL AREA AT THE START OF GLOBAL PLACEMENT
# The database that global placement starts from: the floorplan step's
# result, with its scan flops and tie cells. Prints one line for the
# floorplan check; no cell or a block-only database fails.
read_db $::env(CHECK_DB)
set area 0
set cells 0
set ties 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} {
        continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    incr cells
    if {[string match sg13g2_tie* [$master getName]]} {
        incr ties
    }
}
if {!$cells} {
    error "start area: no standard cell in $::env(CHECK_DB)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "start_area_um2 %.4f cells %d tie_cells %d" [expr {$area / $dbu / $dbu}] $cells $ties]
