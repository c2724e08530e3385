# SRAM placement by the floorplan plan (R0 has the pins on the south edge, MX on the north edge)
source [file join [file dirname [info script]] floorplan_plan.tcl]

set sram_2p RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_1p RM_IHPSG13_1P_64x64_c2_bm_bist

# x on the site grid, y on the 5 nm manufacturing grid, which the router requires of every pin shape
proc place_sram {inst x y orient} {
    set site 0.48
    set x [expr {$::core_x0 + round(($x - $::core_x0) / $site) * $site}]
    set y [expr {round($y / 0.005) * 0.005}]
    $inst setOrient $orient
    $inst setLocation [microns $x] [microns $y]
    $inst setPlacementStatus FIRM
    utl::info FLW 910 [format "%-45s %-3s at (%.2f, %.2f)" [$inst getName] $orient $x $y]
}

proc master_size {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# Delay line: two rows of two banks along the south edge, pins facing the 100 um channel between them
set banks [instances_of $sram_2p {^u_delay_line\.g_bank\[\d\]\.u_bank\.u_macro$}]
if {[llength $banks] != 4} {
    utl::error FLW 911 "expected four delay-line banks, found [llength $banks]"
}
lassign [master_size [lindex $banks 0]] bank_width bank_height
set gap 40.0
set east_end [plan_x 1796]
set row_a_y $::core_y0
set row_b_y [expr {$row_a_y + $bank_height + 100.0 * $::scale_y}]
foreach inst $banks {
    regexp {g_bank\[(\d)\]} [plain_name $inst] -> bank
    set column [expr {$bank % 2}]
    set x [expr {$east_end - (2 - $column) * $bank_width - (1 - $column) * $gap}]
    if {$bank < 2} {
        place_sram $inst $x $row_a_y MX
    } else {
        place_sram $inst $x $row_b_y R0
    }
}

# Tracker history memories along the north edge, pins south; a third one joins the coefficient row
set histories [instances_of $sram_1p {^g_tracker\[\d\]\.u_tracker\.u_history_ram\.u_macro$}]
lassign [master_size [lindex $histories 0]] history_width history_height
set north_y [expr {$::core_y0 + $::core_height - $history_height}]
set coefficient_top [plan_y [expr {$::plan_height - 255.0}]]
foreach inst $histories {
    regexp {g_tracker\[(\d)\]} [plain_name $inst] -> tracker
    switch $tracker {
        0 { place_sram $inst [plan_x 0] $north_y R0 }
        1 { place_sram $inst [plan_x 824] $north_y R0 }
        2 { place_sram $inst [plan_x 943] [expr {$coefficient_top - $history_height}] MX }
    }
}

# Coefficient memory below the tracker memories, pins north toward the estimator band
set coefficients [instances_of $sram_2p {^u_estimator\.u_coef_ram\.u_macro$}]
if {[llength $coefficients] != 1} {
    utl::error FLW 912 "expected one coefficient memory, found [llength $coefficients]"
}
set coefficient_x [expr {$::tracker_count == 3 ? 200.0 : 453.0}]
place_sram [lindex $coefficients 0] [plan_x $coefficient_x] [expr {$coefficient_top - $bank_height}] MX

# Every macro is placed here: the stock macro placer then has nothing left to do.
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isPlaced]} {
            utl::error FLW 913 "macro [$inst getName] has no place in the floorplan plan"
        }
        $inst setPlacementStatus FIRM
    }
}
