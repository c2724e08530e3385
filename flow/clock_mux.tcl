# Clock mux cells beside the clock pins in the south-west corner
source [file join [file dirname [info script]] floorplan_plan.tcl]

proc row_at {y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $y && $y < [$box yMax]} {
            return $row
        }
    }
    utl::error FLW 930 "no row at y = [expr {$y / double($::dbu)}] um"
}

# Cells go side by side from the row's west end; each call returns the next free x.
proc place_in_row {inst row x} {
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + int(ceil(($x - $origin) / double($site))) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    return [expr {$x + [[$inst getMaster] getWidth] + $site}]
}

proc clock_mux_cell {name} {
    set inst [$::block findInst u_clock_mux.$name]
    if {$inst eq "NULL"} {
        utl::error FLW 931 "clock mux cell u_clock_mux.$name is missing"
    }
    return $inst
}

# The falling-edge enable flop that drives a gate's B pin
proc enable_flop {gate} {
    set driver [[[$gate findITerm B] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_*df* [[[$driver getInst] getMaster] getName]]} {
        utl::warn FLW 932 "[$gate getName]/B is not driven by a flop; its enable stays with the placer"
        return {}
    }
    return [$driver getInst]
}

set start_x [microns [plan_x 2]]
set row_pitch [[lindex [$::block getRows] 0] getBBox]
set row_height [$row_pitch dy]
set base_y [expr {[microns $::core_y0] + $row_height / 2}]

# One row per converter clock: its buffer, its gate and the gate's enable flop
foreach {row_index source} {0 wide 1 narrow} {
    set row [row_at [expr {$base_y + $row_index * $row_height}]]
    set gate [clock_mux_cell u_${source}_gate]
    set x [place_in_row [clock_mux_cell u_${source}_buf] $row $start_x]
    set x [place_in_row $gate $row $x]
    foreach flop [enable_flop $gate] {
        set x [place_in_row $flop $row $x]
    }
}

# Then the source OR and both scan muxes
set row [row_at [expr {$base_y + 2 * $row_height}]]
set x $start_x
foreach name {u_source_or u_core_scan_mux u_cfg_scan_mux} {
    set x [place_in_row [clock_mux_cell $name] $row $x]
}
