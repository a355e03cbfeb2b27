# Scan flop swap, run on the floorplan before the power grid
# On IHP, scan_replace crashes once the grid exists, and it needs test_cell groups that the
# kit's Liberty lacks, so each flop is rebuilt here as its scan twin under the same name.

set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set block [ord::get_db_block]
set db [ord::get_db]

# Flops without a twin
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(df|dl)} $master] && ![dict exists $scan_twins $master]} {
        utl::error FLW 901 "[$inst getName] ($master) has no scan twin"
    }
}

# Swap
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    incr swapped
}
utl::info FLW 902 "Swapped $swapped flops for scan flops."
