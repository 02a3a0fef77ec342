# PARTITION ANTENNA DIODES
# The partition's abstract has no antenna values, so the top's wires into
# it are checked against no gate area, and the check passes wires that
# break the rule in the GDS. A diode is put beside each partition input pin
# and beside each gate that a partition output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_count 0

proc add_diode {block master net x y} {
    set inst [odb::dbInst_create $block $master "partition_diode_$::diode_count"]
    incr ::diode_count
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    return $inst
}

set diodes {}
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "lpc_path"} {
        continue
    }
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            lappend diodes [add_diode $block $diode $net [$box xMin] [$box yMin]]
            continue
        }
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {$inst eq $partition || ![$load isInputSignal] || [[$inst getMaster] isBlock]} {
                continue
            }
            lassign [$inst getLocation] x y
            lappend diodes [add_diode $block $diode $net $x $y]
        }
    }
}
global_connect
set_dont_touch [get_cells [lmap inst $diodes {$inst getName}]]
detailed_placement
check_placement -verbose
puts "partition antennas: $::diode_count diodes"
