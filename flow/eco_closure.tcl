# Third ECO on the routed database, on the second ECO's extraction: what the first two left open.
#  - SHIFT hold: a delay cell ahead of each endpoint that flow/eco_findings.tcl found short of the hold margin in
#    shift. Those paths are crossings between clk_cfg and clk_core in the functional modes, which the flow's
#    constraints declare asynchronous, so no earlier repair saw them.
#  - Clock-pin slew at the typical corner: the leaf driver of each pin that eco_findings.tcl found near the limit is
#    sized up one step.
#  - Slew and capacitance of signal nets after the antenna diodes and reroutes of the earlier ECOs: repair_design.
#  - Setup and hold of the functional modes once more, after those edits.
# Only new and resized cells are legalized, the touched nets are rerouted, and the result is extracted again.
source [file join [file dirname [info script]] eco_lib.tcl]
eco::load
eco::report start

set start [eco::snapshot]
remove_fillers
global_route -start_incremental

# The findings, one per line: hold PIN CORNER SLACK, clock_slew PIN DRIVER SLEW
set hold [dict create]
set slew_drivers [dict create]
foreach file $::env(NBIC_ECO_FINDINGS) {
    set stream [open $file]
    set findings 0
    while {[gets $stream line] >= 0} {
        if {[string match "#*" $line]} {
            if {[regexp {^# ([0-9]+) findings$} $line -> findings]} {
                set complete 1
            }
            continue
        }
        switch -- [lindex $line 0] {
            hold {
                lassign $line - pin corner slack
                if {![dict exists $hold $pin] || $slack < [dict get $hold $pin]} {
                    dict set hold $pin $slack
                }
            }
            clock_slew {
                lassign $line - pin driver slew
                if {![dict exists $slew_drivers $driver] || $slew > [dict get $slew_drivers $driver]} {
                    dict set slew_drivers $driver $slew
                }
            }
            default {
                utl::error FLW 980 "ECO: unread line in $file: $line"
            }
        }
    }
    close $stream
    if {![info exists complete]} {
        utl::error FLW 981 "ECO: $file has no closing count; its findings are incomplete"
    }
    unset complete
}

# Delay cells by their rising delay at the fast corner into a light load (0.1 ns input slew, 1 fF), read from the
# fast Liberty: the smallest that covers the shortfall, else a chain of the longest
set delay_cells {sg13g2_dlygate4sd1_1 0.10 sg13g2_dlygate4sd2_1 0.14 sg13g2_dlygate4sd3_1 0.26}
set block [ord::get_db_block]
set inserted 0
dict for {pin slack} $hold {
    set need [expr {$::env(NBIC_ECO_HOLD_MARGIN) - $slack}]
    set chain {}
    while {$need > 0} {
        set chosen ""
        foreach {cell delay} $delay_cells {
            if {$delay >= $need} {
                set chosen $cell
                break
            }
        }
        if {$chosen eq ""} {
            lassign [lrange $delay_cells end-1 end] chosen delay
        }
        lappend chain $chosen
        set need [expr {$need - $delay}]
    }
    if {[catch {sta::find_pin $pin} load] || $load eq "NULL" || $load eq ""} {
        utl::error FLW 982 "ECO: hold endpoint $pin is not in the database"
    }
    set iterm [sta::sta_to_db_pin $load]
    set base [string map {/ _ . _ [ _ ] _} $pin]
    # insert_buffer takes its location in microns
    set location [lmap coordinate [[$iterm getInst] getLocation] {ord::dbu_to_microns $coordinate}]
    set index 0
    foreach cell $chain {
        incr index
        insert_buffer -buffer_cell $cell -load_pins $load -location $location \
            -buffer_name ${base}_shift_hold_$index -net_name ${base}_shift_hold_$index
        incr inserted
    }
    utl::info FLW 983 [format "ECO: %s at %.3f ns in shift, %s" $pin $slack [join $chain {, }]]
}
utl::info FLW 984 "ECO: $inserted delay cells on [dict size $hold] shift hold endpoints"
eco::report shift_hold

# Clock leaf drivers one size up
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
dict for {driver slew} $slew_drivers {
    set inst [$block findInst $driver]
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || $index == [llength $sizes] - 1} {
        utl::warn FLW 985 "ECO: clock driver $driver ($master) has no larger size; its pins stay at $slew ns"
        continue
    }
    set larger [lindex $sizes [expr {$index + 1}]]
    # The converter clock buffers' copies are dont_touch like the clock mux's own cells, which keeps repair away
    # from them; sizing one up here is deliberate, so the flag is lifted for the swap
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $driver $larger
    $inst setDoNotTouch $keep
    utl::info FLW 986 "ECO: clock driver $driver $master to $larger (typical slew $slew ns)"
}
eco::report clock_slew

repair_design -slew_margin $::env(NBIC_ECO_SLEW_MARGIN) -cap_margin $::env(NBIC_ECO_CAP_MARGIN) -verbose
eco::report design

# The delay cells lengthen some functional paths into the same endpoints
eco::repair_timing

eco::legalize $start
eco::report edited
eco::route $start
eco::finish $::env(NBIC_ECO_OUT) $::env(NBIC_ECO_OUT_SPEF)
