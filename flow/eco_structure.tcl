# First ECO on the routed database: what the flow's repairs cannot see.
# - A buffer at each port that switches and has none: buffer_ports skips inputs under case analysis (clk_scan), and
#   the scan outputs were rewired to their gates after it ran.
# - scan_mode, held by case analysis in the flow, drives about 40 pins across the core straight from its port, with
#   over 300 antenna diodes that its length called for: a buffer at the port and one for each cluster of eight loads.
# - Nets that drive more than eight pins from one buffer, clock nets included: the buffer is cloned onto its own input
#   net, one copy for each cluster of at most eight loads, so the tree keeps its depth.
# - repair_design with a capacitance margin first, for the SRAM read outputs that extraction puts over their limit.
# Then SHIFT hold and clock-pin slew from the findings, setup and hold repair; only the new and resized cells are legalized, the touched nets are rerouted, and the result is extracted.
source [file join [file dirname [info script]] eco_lib.tcl]
eco::load
eco::report start

set block [ord::get_db_block]
set max_fanout 8

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

# Loads of a net, antenna diodes aside
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [master_of $iterm] ne "sg13g2_antennanp"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc location_of {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [location_of $iterm] px py
        incr x $px
        incr y $py
    }
    set n [llength $iterms]
    return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# Halve a set of pins along its longer extent until each part has at most max_fanout
proc clusters {iterms limit} {
    if {[llength $iterms] <= $limit} {
        return [list $iterms]
    }
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [location_of $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set keyed {}
    foreach iterm $iterms {
        lappend keyed [list [lindex [location_of $iterm] $axis] $iterm]
    }
    set sorted {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $pair 1]
    }
    # Parts of equal size in whole clusters: the first half takes ceil(n / limit / 2) clusters' worth
    set parts [expr {int(ceil([llength $sorted] / double($limit)))}]
    set first [expr {int(ceil([llength $sorted] * ($parts / 2) / double($parts)))}]
    return [concat [clusters [lrange $sorted 0 [expr {$first - 1}]] $limit] \
        [clusters [lrange $sorted $first end] $limit]]
}

# Connections through odb, since the clock mux's cells are dont_touch for the resizer: their flag is lifted for the
# change and set again
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $keep
}

proc new_buffer {cell name input output location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    lassign $location x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {like name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType [$like getSigType]
    return $net
}

# Clone a buffer onto its own input net, one copy for each cluster of loads. The original stays where it is (the
# clock mux's buffers are fixed there) and keeps the cluster nearest to it.
# A clone on a clock port's net is placed beside the original. At its loads, a millimetre away, it hung that wire on
# the port net, which also feeds the clock mux, and every clk_core edge came 0.1 ns later.
proc clone_driver {net limit} {
    set driver [driver_of $net]
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    set input_net [[$inst findITerm A] getNet]
    set on_port [expr {[llength [$input_net getBTerms]] > 0}]
    set groups [clusters [loads_of $net] $limit]
    lassign [location_of $driver] dx dy
    set nearest 0
    set best Inf
    set index 0
    foreach group $groups {
        lassign [centroid $group] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance < $best} {
            set best $distance
            set nearest $index
        }
        incr index
    }
    set base [$inst getName]
    set index 0
    foreach group $groups {
        if {$index != $nearest} {
            set clone_net [new_net $net "[$net getName]_clone_$index"]
            set location [expr {$on_port ? [location_of $driver] : [centroid $group]}]
            set clone [new_buffer $cell "${base}_clone_$index" $input_net $clone_net $location]
            $clone setDoNotTouch [$inst isDoNotTouch]
            foreach iterm $group {
                reconnect $iterm $clone_net
            }
        }
        incr index
    }
    utl::info FLW 962 "ECO: $base cloned into [llength $groups] drivers of [$net getName]"
}

# One buffer for each cluster of loads, between the driver and the cluster
proc split_net {net limit cell} {
    set groups [clusters [loads_of $net] $limit]
    set index 0
    foreach group $groups {
        set name "[$net getName]_split_$index"
        set split_net [new_net $net $name]
        new_buffer $cell "${name}_buf" $net $split_net [centroid $group]
        foreach iterm $group {
            reconnect $iterm $split_net
        }
        incr index
    }
    utl::info FLW 963 "ECO: [$net getName] split into [llength $groups] buffered clusters"
}

proc buffer_like {iterm} {
    return [regexp {^sg13g2_(buf|dlygate)} [master_of $iterm]]
}

set start [eco::snapshot]
remove_fillers
global_route -start_incremental

# Capacitance with a margin for the extraction's spread, slew and fanout, on the extracted parasitics before any edit
repair_design -cap_margin $::env(NBIC_ECO_CAP_MARGIN) -verbose

# scan_mode: no diodes on a net that is about to be cut into short pieces
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set diodes 0
foreach iterm [$scan_mode_net getITerms] {
    if {[master_of $iterm] eq "sg13g2_antennanp"} {
        odb::dbInst_destroy [$iterm getInst]
        incr diodes
    }
}
utl::info FLW 964 "ECO: $diodes antenna diodes taken off scan_mode"

# A buffer at each port without one: inputs that reach several cells and no buffer, outputs not driven by a buffer
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set cell [expr {[string match clk_* $name] ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set buffer_name "[regsub -all {[][]} $name _]_port_buffer"
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [loads_of $net]
        if {[llength $loads] < 2 || [llength [lmap iterm $loads {if {[buffer_like $iterm]} {set iterm} continue}]]} {
            continue
        }
        set inner [new_net $net "${buffer_name}_net"]
        new_buffer $cell $buffer_name $net $inner $location
        foreach iterm $loads {
            reconnect $iterm $inner
        }
        utl::info FLW 965 "ECO: input buffer on $name"
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [buffer_like $driver] || [string match sg13g2_tie* [master_of $driver]]} {
            continue
        }
        set inner [new_net $net "${buffer_name}_net"]
        reconnect $driver $inner
        new_buffer $cell $buffer_name $inner $net $location
        utl::info FLW 965 "ECO: output buffer on $name"
    }
}

# scan_mode's loads in clusters behind the port buffer
set scan_mode_net [[[[lindex [loads_of [[$block findBTerm scan_mode] getNet]] 0] getInst] findITerm X] getNet]
if {[llength [loads_of $scan_mode_net]] > $max_fanout} {
    split_net $scan_mode_net $max_fanout sg13g2_buf_4
}

# Buffers that drive more than eight pins, clocks included
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [master_of $driver]]} {
        continue
    }
    if {[llength [loads_of $net]] > $max_fanout} {
        set input_net [[[$driver getInst] findITerm A] getNet]
        set groups [expr {int(ceil([llength [loads_of $net]] / double($max_fanout)))}]
        if {[llength [loads_of $input_net]] - 1 + $groups <= $max_fanout} {
            clone_driver $net $max_fanout
        } else {
            split_net $net $max_fanout [[[$driver getInst] getMaster] getName]
        }
    }
}

eco::apply_findings

# The new buffers and delay cells change delays on the paths through them
eco::repair_timing

eco::legalize $start
eco::report edited
eco::route $start
eco::finish $::env(NBIC_ECO_OUT) $::env(NBIC_ECO_OUT_SPEF)
