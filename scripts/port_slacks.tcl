# Worst setup and hold slack at each port of the session's top, in ns, with the capture clock's latency where the
# worst path ends on a path delay bound
proc worst_slack {pin side} {
    set direction [expr {[sta::pin_direction $pin] eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $direction $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    lassign [worst_end $ends 0] worst latency
    if {$latency eq "-"} {
        return [list $worst $latency]
    }

    # A bound that ignores clock latency ends in the view on a model arc that counts its endpoint's latency inside
    # the block, so the view's worst arc is the endpoint with the least slack plus latency, which need not be the
    # flat worst. Compare at that endpoint.
    set ends [find_timing_paths $direction $pin -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    return [worst_end $ends 1]
}

# Slack and bound latency of the worst of the path ends, counting the latency into the slack if asked
proc worst_end {ends counted} {
    set worst INF
    set latency -
    set key INF
    foreach end $ends {
        set slack [format %.6f [sta::time_sta_ui [$end slack]]]
        set delay [expr {[$end is_path_delay] ? [format %.6f [sta::time_sta_ui [$end target_clk_delay]]] : "-"}]
        set rank [expr {$counted && $delay ne "-" ? $slack + $delay : $slack}]
        if {$key eq "INF" || $rank < $key} {
            set key $rank
            set worst $slack
            set latency $delay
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
