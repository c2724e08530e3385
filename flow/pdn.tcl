# Power grid: Metal1 rails, Metal5 straps east-west, TopMetal1 straps north-south as the block's pins

# Supply connections, SRAMs included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# global_connect passes over dont_touch cells, so the clock mux cells have the flag lifted meanwhile.
set kept [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {expr {[$inst isDoNotTouch] ? $inst : ""}}] {}]
foreach inst $kept {
    $inst setDoNotTouch 0
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid; TopMetal2 is left to the SoC
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 13.6
# Metal5 straps sit midway between rails: a rail under a strap can't stack up to TopMetal1, and joining
# the parallel rail and strap would put a via row across Metal2 to Metal4 for the block's whole width.
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -spacing 2.58 -pitch 60.48 -offset 8.85
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids: Metal5 stripes across the supply pins, which run upright on Metal4 over the whole macro
# (VDD! toward the pin edge, VDDARRAY! toward the far edge, VSS! full height). A 10 um pitch puts
# stripes of both nets over every pin band in either orientation.
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    define_pdn_grid -macro -name $master -cells $master -voltage_domains CORE -halo 2.0 -grid_over_boundary
    add_pdn_stripe -grid $master -layer Metal5 -width 2.0 -spacing 2.0 -pitch 10.0 -offset 2.0
    add_pdn_connect -grid $master -layers {Metal4 Metal5}
    add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}
