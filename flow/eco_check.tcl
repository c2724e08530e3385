# Worst setup and hold of one mode at one corner on an ECO stage's database and its own extraction
source flow/libraries.tcl
set mode $::env(NBIC_MODE)
set corner $::env(NBIC_CORNER)

read_routed $::env(NBIC_DB) $mode $::env(NBIC_SPEF) $corner

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set out [open $::env(NBIC_OUT) w]
puts $out [format "%s %s setup %.4f hold %.4f" $mode $corner $setup $hold]
close $out

foreach {side check} {max setup min hold} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
        puts [format "%s %s %s %.4f %s" $mode $corner $check [get_property $end slack] \
            [get_full_name [get_property $end endpoint]]]
    }
}
