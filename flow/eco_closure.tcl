# Third ECO on the routed database, on the second ECO's extraction: what the first two left open.
#  - Each clk_core leaf at the end of a long branch moved beside the branch's driver.
#  - Chains of rebuffer cells from the global-route repair cut to their first buffer.
#  - SHIFT hold and clock-pin slew at the typical corner, from the findings on the second ECO's database.
#  - Slew and capacitance of signal nets after the antenna diodes and reroutes of the earlier ECOs: repair_design.
#  - Setup and hold of the functional modes once more, after those edits.
#  - Hold once more on the extraction of the rerouted database, where a moved leaf's clock net is routed.
#  - A buffer at every memory input still over its slew limit on the final extraction.
# Only new and resized cells are legalized, the touched nets are rerouted, and the result is extracted again.
source [file join [file dirname [info script]] eco_lib.tcl]
eco::load
eco::report start

set start [eco::snapshot]
remove_fillers
global_route -start_incremental

# Clock leaves at the end of a long branch move beside the branch's driver, one size up, and drive the branch
# themselves. The tree builder left one clk_core leaf 700 um from its driver, and the slew at its input (0.35 ns at
# slow) made its five registers the latest clock pins of the block, past the insertion limit, which no pad removal
# reaches. A repeater midway made them 32 ps later still.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_leaf_* $name]} {
        continue
    }
    set pin [get_pins $name/A]
    set slew [get_property $pin slew_max]
    if {$slew <= $::env(NBIC_ECO_LEAF_SLEW) || "clk_core" ni [get_full_name [get_property $pin clocks]]} {
        continue
    }
    set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    $inst setLocation {*}[$driver getLocation]
    replace_cell $name sg13g2_buf_16
    utl::info FLW 989 [format "ECO: clock leaf %s, input slew %.3f ns, moves beside %s as sg13g2_buf_16" $name $slew \
        [$driver getName]]
    incr moved
}
utl::info FLW 990 "ECO: $moved clock leaves moved"
eco::report leaves

# Chains of rebuffer cells. The global-route repair rebuffered the side branch of a net again and again, and left
# chains of single-load buffers in series: 38 of them, within 30 um, made 4.5 ns of release 1.4's worst WIDE path
# (u_estimator.filter_sum[42], -0.010 ns). The loads of each chain move to the output of its first buffer and the
# rest of the chain goes. remove_buffers stops here with GRT-0703 inside the incremental global route, which
# takes reconnected pins.
proc chained {inst} {
    if {![string match rebuffer* [$inst getName]]} {
        return 0
    }
    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || [llength [$input getITerms]] != 2 || [llength [$input getBTerms]] != 0} {
        return 0
    }
    return [string match rebuffer* [[$driver getInst] getName]]
}

set chains 0
set removed 0
foreach inst [$block getInsts] {
    if {![chained $inst]} {
        continue
    }
    set output [[$inst findITerm X] getNet]
    set tail 1
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [chained [$iterm getInst]]} {
            set tail 0
        }
    }
    if {!$tail || [llength [$output getBTerms]] != 0} {
        continue
    }

    # Walk back from the tail to the chain's first buffer
    set members [list $inst]
    set head [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    while {[chained $head]} {
        lappend members $head
        set head [[[[$head findITerm A] getNet] getFirstOutput] getInst]
    }
    set target [[$head findITerm X] getNet]

    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $target
        }
    }
    foreach member $members {
        set nets {}
        foreach iterm [$member getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && $net ne $target} {
                lappend nets $net
            }
            if {$net ne "NULL" && ![$net isSpecial]} {
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $member
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        incr removed
    }
    incr chains
}
utl::info FLW 992 "ECO: $chains chains of rebuffer cells cut, $removed buffers removed"
eco::report chains

eco::apply_findings

repair_design -slew_margin $::env(NBIC_ECO_SLEW_MARGIN) -cap_margin $::env(NBIC_ECO_CAP_MARGIN) -verbose
eco::report design

# The delay cells lengthen some functional paths into the same endpoints
eco::repair_timing

eco::legalize $start
eco::report edited
eco::route $start

# A moved leaf's registers clock about 0.1 ns earlier, and the hold repair above saw its long clock net only as an
# estimate: on the preview database the address of the history memory read +0.042 ns there and -0.040 ns at fast
# after routing. So the routed result is extracted and hold is repaired once more on that extraction, where it is
# short of the margin; the second edits are legalized and rerouted in the same way.
eco::extract [file join $::env(RESULTS_DIR) eco_closure_routed.spef]
eco::read_extraction [file join $::env(RESULTS_DIR) eco_closure_routed.spef]
eco::report routed
set hold [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
if {$hold < $::env(NBIC_ECO_HOLD_MARGIN)} {
    set routed [eco::snapshot]
    global_route -start_incremental
    ::repair_timing -hold -hold_margin $::env(NBIC_ECO_HOLD_MARGIN) -verbose
    eco::report rehold
    eco::legalize $routed
    eco::route $routed
} else {
    utl::info FLW 991 [format "ECO: hold %.3f ns on the routed extraction, no second pass" $hold]
}
# Memory inputs over their slew limit get a buffer beside the pin. The hold repair drives some of them with a delay
# cell or a small buffer under antenna diodes, and repair_design leaves those nets: on release 1.5's first final
# database it found four slew violations and repaired none, and sign-off read 0.668 ns at a memory's A_DIN against
# its 0.595 ns limit.
eco::extract [file join $::env(RESULTS_DIR) eco_closure_final.spef]
eco::read_extraction [file join $::env(RESULTS_DIR) eco_closure_final.spef]
set block [ord::get_db_block]
set slew_limit [expr {$::env(NBIC_ECO_MACRO_SLEW) * (1.0 - $::env(NBIC_ECO_SLEW_MARGIN) / 100.0)}]
set slow_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew > $slew_limit} {
            lappend slow_pins $pin $slew
        }
    }
}
if {[llength $slow_pins]} {
    set edited [eco::snapshot]
    global_route -start_incremental
    foreach {pin slew} $slow_pins {
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {[$box yMin] - 4000}]]]
        set base [string map {/ _ . _ [ _ ] _ $ _} [get_full_name $pin]]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location \
            -buffer_name ${base}_slew -net_name ${base}_slew
        utl::info FLW 993 [format "ECO: %s at %.3f ns gets a buffer" [get_full_name $pin] $slew]
    }
    eco::report macro_slew
    eco::legalize $edited
    eco::route $edited
} else {
    utl::info FLW 994 [format "ECO: every memory input within %.3f ns" $slew_limit]
}

eco::finish $::env(NBIC_ECO_OUT) $::env(NBIC_ECO_OUT_SPEF)
