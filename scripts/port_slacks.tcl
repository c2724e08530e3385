# Worst setup and hold slack at each port of the session's top, in ns, with the capture clock's latency where the
# worst path ends on a path delay bound
proc worst_slack {pin side} {
    set direction [expr {[sta::pin_direction $pin] eq "input" ? "-from" : "-to"}]
    set worst INF
    set latency -
    foreach end [find_timing_paths $direction $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [format %.6f [sta::time_sta_ui [$end slack]]]
        if {$worst eq "INF" || $slack < $worst} {
            set worst $slack
            set latency [expr {[$end is_path_delay] ? [format %.6f [sta::time_sta_ui [$end target_clk_delay]]] : "-"}]
        }
    }
    return [list $worst $latency]
}

proc write_port_slacks {file} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set iterator [[sta::top_instance] pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        set name [get_full_name $pin]
        set direction [sta::pin_direction $pin]
        if {$name in $sources} {
            puts $file "PORT $name $direction clock clock - -"
        } else {
            lassign [worst_slack $pin max] setup setup_latency
            lassign [worst_slack $pin min] hold hold_latency
            puts $file "PORT $name $direction $setup $hold $setup_latency $hold_latency"
        }
    }
    $iterator finish
}
