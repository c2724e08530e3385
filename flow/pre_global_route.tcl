# Narrow corridors beside the macros carry the delay-line channel's wiring north: between a macro and the core edge
# or the next macro, less than 60 um wide, Metal2 and Metal4 give up less of their capacity.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}

set corridors {}
foreach box $macros {
    set y0 [expr {max([$core yMin], [$box yMin] - 20 * $dbu)}]
    set y1 [expr {min([$core yMax], [$box yMax] + 20 * $dbu)}]
    set east [$core xMax]
    set west [$core xMin]
    foreach other $macros {
        if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} {
            continue
        }
        if {[$other xMin] >= [$box xMax]} {
            set east [expr {min($east, [$other xMin])}]
        }
        if {[$other xMax] <= [$box xMin]} {
            set west [expr {max($west, [$other xMax])}]
        }
    }
    foreach {x0 x1} [list [$box xMax] $east $west [$box xMin]] {
        set region [lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($dbu)} }]
        if {$x1 > $x0 && $x1 - $x0 < 60 * $dbu && $region ni $corridors} {
            lappend corridors $region
            set_global_routing_region_adjustment $region -layer Metal2 -adjustment 0.3
            set_global_routing_region_adjustment $region -layer Metal4 -adjustment 0.0
            utl::info FLW 960 "routing corridor [format {(%.1f, %.1f) - (%.1f, %.1f)} {*}$region]"
        }
    }
}
