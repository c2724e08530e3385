# Balance clk_core's subtrees after the tree builder: it balances each listed net on its own, so a tap with fewer
# levels below it, or a gate with a small net, is early. Each early subtree gets buffers ahead of its root until its
# mean arrival reaches the latest subtree's; the SRAM clock pins are brought to one leaf level before the registers.
set ::pad_cell sg13g2_buf_8

# Latest rising clk_core edge at a pin, in ns
proc clock_arrival {iterm} {
    set pin [get_pins [$iterm getName]]
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ clk_core \^ \(clock prop\)} [$path tag]] &&
            ($latest eq "" || [$path arrival] > $latest)} {
            set latest [$path arrival]
        }
    }
    $paths finish
    if {$latest eq ""} {
        utl::error FLW 950 "[$iterm getName] has no clk_core arrival"
    }
    return [sta::time_sta_ui $latest]
}

# Register and SRAM clock pins below a net, through the tree's buffers
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            # The tree builder's dummy loads drive nothing
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend sinks {*}[tree_sinks $output]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc mean_arrival {sinks} {
    set total 0.0
    foreach iterm $sinks {
        set total [expr {$total + [clock_arrival $iterm]}]
    }
    expr {$total / [llength $sinks]}
}

# Buffers ahead of the root of a subtree
proc pad_subtree {net count} {
    set root [[[$::block findNet $net] getFirstOutput] getInst]
    for {set index 0} {$index < $count} {incr index} {
        lassign [$root getLocation] x y
        set name "${net}_pad_[incr ::pad_count($net)]"
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::pad_cell \
            -net [[[$root findITerm A] getNet] getName] -load_pins [list "[$root getName]/A"] \
            -location [list [expr {$x / double($::dbu) - 4}] [expr {$y / double($::dbu)}]] -buffer_name $name \
            -net_name $name]]
        $buffer rename $name
        $buffer setSourceType NETLIST
        [[$buffer findITerm X] getNet] setSigType CLOCK
        set root $buffer
    }
}

proc group_means {nets} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set means {}
    foreach net $nets {
        dict set means $net [mean_arrival [tree_sinks [$::block findNet $net]]]
    }
    return $means
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# The latest register subtree sets the target
set groups [concat $::clock_tree_taps $::clock_tree_srams]
set means [group_means $groups]
set target 0.0
foreach net $::clock_tree_taps {
    utl::info FLW 954 [format "%s: mean arrival %.3f ns" $net [dict get $means $net]]
    set target [expr {max($target, [dict get $means $net])}]
}

# One leaf level: the mean delay from a leaf buffer's input to its registers
set leaf_total 0.0
set leaf_count 0
foreach net [lrange $::clock_tree_taps 0 7] {
    foreach iterm [lrange [tree_sinks [$::block findNet $net]] 0 15] {
        set leaf [[[$iterm getNet] getFirstOutput] getInst]
        set leaf_total [expr {$leaf_total + [clock_arrival $iterm] - [clock_arrival [$leaf findITerm A]]}]
        incr leaf_count
    }
}
set leaf_delay [expr {$leaf_total / $leaf_count}]
set targets {}
foreach net $groups {
    dict set targets $net [expr {$net in $::clock_tree_srams ? $target - $leaf_delay : $target}]
}
utl::info FLW 952 [format "clk_core: latest subtree mean %.3f ns, leaf level %.3f ns" $target $leaf_delay]

# A few rounds over every early subtree. A pad adds about one buffer delay, but the first one behind a clock gate
# also unloads the gate, so each subtree's own step is taken from its last round. Counts are rounded down until the
# last round, because a pad can't be taken back.
set steps [dict create]
foreach net $groups {
    dict set steps $net 0.09
}
set pads 0
for {set round 1} {$round <= 4} {incr round} {
    set added {}
    foreach net $groups {
        set deficit [expr {[dict get $targets $net] - [dict get $means $net]}]
        set count [expr {$deficit / [dict get $steps $net]}]
        set count [expr {$round < 4 ? int(floor($count)) : int(round($count))}]
        if {$count > 0 && $deficit > 0.03} {
            pad_subtree $net $count
            dict set added $net $count
            incr pads $count
        }
    }
    if {![dict size $added]} {
        break
    }
    set before $means
    set means [group_means $groups]
    dict for {net count} $added {
        set gain [expr {([dict get $means $net] - [dict get $before $net]) / $count}]
        dict set steps $net [expr {min(0.15, max(0.06, $gain))}]
    }
}

foreach net $groups {
    utl::info FLW 951 [format "%s: mean arrival %.3f ns against %.3f ns" $net [dict get $means $net] \
        [dict get $targets $net]]
}
utl::info FLW 953 "clk_core: $pads pad buffers"
