# Timing of one mode at one corner on a placed database, with placement parasitics
source flow/libraries.tcl
set mode $::env(NBIC_MODE)
set corner $::env(NBIC_CORNER)
set reports $::env(NBIC_REPORTS)
file mkdir $reports

read_corners $corner
read_db $::env(NBIC_DB)
read_sdc constraints/$mode.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
puts [format "TIMING %-6s %-4s %-5s WNS %8.3f ns  TNS %10.3f ns" $mode $corner $check $worst $total]

report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end > $reports/$mode.$corner.$check.endpoints.rpt
report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
    > $reports/$mode.$corner.$check.paths.rpt

# The worst paths, start and end, for the RTL owners
foreach path [find_timing_paths -path_delay $side -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack >= 0} {
        break
    }
    puts [format "PATH %-6s %-5s %7.3f %s -> %s" $mode $check $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
