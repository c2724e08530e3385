# Floorplan plan: the architecture's coordinates, scaled to the measured core

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set core_box [$::block getCoreArea]
set ::core_x0 [expr {[$core_box xMin] / double($::dbu)}]
set ::core_y0 [expr {[$core_box yMin] / double($::dbu)}]
set ::core_width [expr {[$core_box dx] / double($::dbu)}]
set ::core_height [expr {[$core_box dy] / double($::dbu)}]

# Instances of a master whose name matches a pattern; Verilog escapes in the name are ignored.
proc instances_of {master_name pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

# The plan is drawn for two trackers on 1,830 x 1,220 um and for three on 2,006 x 1,337 um.
set ::tracker_count [llength [instances_of RM_IHPSG13_1P_64x64_c2_bm_bist {}]]
if {$::tracker_count == 3} {
    set ::plan_width 2006.0
    set ::plan_height 1337.0
} else {
    set ::plan_width 1830.0
    set ::plan_height 1220.0
}
set ::scale_x [expr {$::core_width / $::plan_width}]
set ::scale_y [expr {$::core_height / $::plan_height}]

# Plan coordinates, from the core's south-west corner, to die microns on a 0.01 um grid
proc plan_x {x} {
    expr {round(($::core_x0 + $x * $::scale_x) * 100) / 100.0}
}

proc plan_y {y} {
    expr {round(($::core_y0 + $y * $::scale_y) * 100) / 100.0}
}

proc microns {value} {
    expr {round($value * $::dbu)}
}
