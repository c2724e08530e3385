# The worst setup paths of one mode at one corner on a routed database, each split into cell, wire and clock shares
source flow/libraries.tcl
set mode $::env(NBIC_MODE)
set corner $::env(NBIC_CORNER)
set count $::env(NBIC_PATHS)

read_routed $::env(NBIC_DB) $mode $::env(NBIC_SPEF) $corner

proc ns {value} {
    return [sta::time_sta_ui $value]
}

# Pin location in microns, from its instance's origin
proc location {pin} {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} {
        return {}
    }
    set box [[$db_pin getInst] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set out [open $::env(NBIC_OUT) w]
puts $out "# $mode $corner setup, $::env(NBIC_DB), $::env(NBIC_SPEF)"
puts $out [format "%-5s %7s %7s %7s %7s %7s %7s %7s %5s %7s %7s  %s" \
    path slack cells wires launch capture skew setup stages span_um wire_um "startpoint -> endpoint"]

set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
    error "no setup paths in $mode at $corner"
}
set index 0
set totals [dict create cells 0 wires 0 clock 0]
foreach end $ends {
    incr index
    set points [get_property $end points]
    set cells 0.0
    set wires 0.0
    set stages 0
    set wire_length 0.0
    set previous {}
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne {}} {
            lassign $previous previous_pin previous_arrival
            set step [expr {$arrival - $previous_arrival}]
            if {[get_property $pin direction] eq "output"} {
                set cells [expr {$cells + $step}]
                incr stages
            } else {
                set wires [expr {$wires + $step}]
                set from [location $previous_pin]
                set to [location $pin]
                if {$from ne {} && $to ne {}} {
                    set wire_length [expr {$wire_length + abs([lindex $from 0] - [lindex $to 0]) \
                        + abs([lindex $from 1] - [lindex $to 1])}]
                }
            }
        }
        set previous [list $pin $arrival]
    }
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set launch [ns [$end source_clk_latency]]
    set capture [ns [$end target_clk_delay]]
    set skew [ns [$end clk_skew]]
    set span 0.0
    set from [location $start]
    set to [location $finish]
    if {$from ne {} && $to ne {}} {
        set span [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
    }
    puts $out [format "%-5d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %5d %7.0f %7.0f  %s -> %s" \
        $index [get_property $end slack] $cells $wires $launch $capture $skew [ns [$end margin]] $stages $span $wire_length \
        [get_full_name $start] [get_full_name $finish]]
    dict set totals cells [expr {[dict get $totals cells] + $cells}]
    dict set totals wires [expr {[dict get $totals wires] + $wires}]
    dict set totals clock [expr {[dict get $totals clock] + $skew}]
}
puts $out [format "# mean of %d paths: cells %.3f ns, wires %.3f ns, clock skew %.3f ns" $index \
    [expr {[dict get $totals cells] / $index}] [expr {[dict get $totals wires] / $index}] \
    [expr {[dict get $totals clock] / $index}]]
close $out
puts "path_shares: $index paths in $::env(NBIC_OUT)"
