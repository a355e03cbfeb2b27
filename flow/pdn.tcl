# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# TopMetal1 straps are the block's supply pins, and TopMetal2 is left to the chip. The straps
# stay narrower than the 30 um at which TopMetal1 needs slits, and 1.64 um apart or more.
# The Metal5 straps run in the middle of a row, never over a rail. A Metal5 strap over a rail of
# the other net cuts that rail's via stack to TopMetal1, and pdngen then cannot repair the
# channel (PDN-0179). In mid-row they leave every stack in place and join the TopMetal1 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.8 -pitch 75.6 -spacing 1.98 -offset 39.69
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -spacing 6.0 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids
# The SRAM supplies come up on Metal4 only (VDD! near the pin edge, VDDARRAY! beyond it, VSS!
# over the full height), so Metal5 straps at a 12 um pitch cross each of them several times.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set grid sram_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]
    define_pdn_grid -name $grid -macro -instances [$inst getName] -voltage_domains CORE -grid_over_boundary
    add_pdn_stripe -grid $grid -layer Metal5 -width 2.0 -pitch 12.0 -spacing 4.0 -offset 3.0
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
