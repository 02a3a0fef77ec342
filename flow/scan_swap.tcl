# SCAN ENABLE
set block [ord::get_db_block]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no scan_en port"
}
if {[$scan_enable getNet] eq "NULL"} {
    $scan_enable connect [odb::dbNet_create $block scan_en]
}
set scan_enable [$scan_enable getNet]

# SCAN FLOPS
# The scan twins have two more pins, which swapMaster refuses, so each flop is
# rebuilt under its own name with its connections.
set swapped 0
foreach inst [$block getInsts] {
    if {![regsub {^sg13g2_df} [[$inst getMaster] getName] sg13g2_sdf twin]} {
        continue
    }
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} {
        error "scan: no scan twin $twin"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}

# CLOCK GATE TEST ENABLES
# Gates that synthesis inferred come with the test enable tied low.
set joined 0
set tie_nets {}
foreach inst [$block getInsts] {
    set test_enable [$inst findITerm SCE]
    if {$test_enable eq "NULL"} {
        continue
    }
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    set tied [expr {$net eq "NULL"}]
    if {!$tied} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
                lappend tie_nets $net
            }
        }
    }
    if {!$tied} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
}

# Tie cells left without a load go.
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
    }
}
puts "scan: $swapped flops swapped, $joined clock gate test enables joined to scan_en"
