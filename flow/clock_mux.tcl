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

# The flops that a converter clock's buffer drives, in name order. Left to the placer, they followed their data
# nets to the die's centre, 1.3 mm from the buffer, and the unbuffered clock net broke the clock-pin slew limit.
proc converter_flops {buffer} {
    set flops {}
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_*df* [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"} {
            lappend flops $inst
        }
    }
    return [lsort -command compare_names $flops]
}

# One row per converter clock: its buffer, its gate, the gate's enable flop and then every other flop of that clock
foreach {row_index source} {0 wide 1 narrow} {
    set row [row_at [expr {$base_y + $row_index * $row_height}]]
    set buffer [clock_mux_cell u_${source}_buf]
    set gate [clock_mux_cell u_${source}_gate]
    set x [place_in_row $buffer $row $start_x]
    set x [place_in_row $gate $row $x]
    foreach flop [enable_flop $gate] {
        set x [place_in_row $flop $row $x]
    }
    set flops [converter_flops $buffer]
    if {[llength $flops] < 10} {
        utl::error FLW 933 "u_clock_mux.u_${source}_buf drives [llength $flops] flops; the converter domain has at least ten"
    }
    foreach flop $flops {
        set x [place_in_row $flop $row $x]
    }
    utl::info FLW 934 "[llength $flops] $source converter flops placed beside u_clock_mux.u_${source}_buf, row ends at [expr {$x / double($::dbu)}] um"
}

# Then the source OR and both scan muxes
set row [row_at [expr {$base_y + 2 * $row_height}]]
set x $start_x
foreach name {u_source_or u_core_scan_mux u_cfg_scan_mux} {
    set x [place_in_row [clock_mux_cell $name] $row $x]
}
