# clk_core above the taps: a buf_16 trunk from the scan mux to the centre, an H-tree to eight regional taps, a
# driver for each clock gate and each region's SRAM clock pins. The tree builder then builds only the listed nets.
source [file join [file dirname [info script]] floorplan_plan.tcl]

set ::trunk_cell sg13g2_buf_16
set driver_cell sg13g2_buf_16
set trunk_step 700.0
set macro_keepout [expr {$::env(NBIC_MACRO_KEEPOUT) + 2.0}]

# Sinks of one net as {x y pin-name iterm}, x and y in microns
proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend sinks [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] \
            "[$inst getName]/[[$iterm getMTerm] getName]" $iterm]
    }
    return $sinks
}

proc centroid {sinks} {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        set sum_x [expr {$sum_x + [lindex $sink 0]}]
        set sum_y [expr {$sum_y + [lindex $sink 1]}]
    }
    set count [llength $sinks]
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc pin_names {sinks} {
    lmap sink $sinks { lindex $sink 2 }
}

proc split_sinks {sinks axis} {
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# Macro outlines with their keep-out, in microns
set ::macro_boxes {}
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list \
            [expr {[$box xMin] / double($::dbu) - $macro_keepout}] [expr {[$box yMin] / double($::dbu) - $macro_keepout}] \
            [expr {[$box xMax] / double($::dbu) + $macro_keepout}] [expr {[$box yMax] / double($::dbu) + $macro_keepout}]]
    }
}

proc free_spot {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    expr {$x > $::core_x0 + 5 && $x < $::core_x0 + $::core_width - 5 && $y > $::core_y0 + 5 &&
        $y < $::core_y0 + $::core_height - 5}
}

# The nearest point outside every macro's keep-out, searched on rings of 5 um
proc legal_spot {x y} {
    for {set ring 0} {$ring < 80} {incr ring} {
        set step [expr {5.0 * $ring}]
        for {set side 0} {$side <= 2 * $ring} {incr side} {
            set offset [expr {5.0 * ($side - $ring)}]
            foreach {dx dy} [list $offset -$step $offset $step -$step $offset $step $offset] {
                if {[free_spot [expr {$x + $dx}] [expr {$y + $dy}]]} {
                    return [list [expr {$x + $dx}] [expr {$y + $dy}]]
                }
            }
        }
    }
    utl::error FLW 940 "no free spot for a clock buffer near ($x, $y)"
}

# A buffer NAME_buf on net, taking over the given loads, at a free spot near (x, y); returns its new net NAME
proc tree_buffer {cell net pins x y name} {
    lassign [legal_spot $x $y] x y
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
        -location [list $x $y] -buffer_name ${name}_buf -net_name $name]]
    $buffer rename ${name}_buf
    $buffer setSourceType NETLIST
    set new_net [[$buffer findITerm X] getNet]
    $new_net rename $name
    $new_net setSigType CLOCK
    return $new_net
}

# Root and sinks
set core_net [[[$::block findInst u_clock_mux.u_core_scan_mux] findITerm X] getNet]
set root [[[$::block findInst u_clock_mux.u_core_scan_mux] findITerm X] getBBox]
set root_x [expr {[$root xMin] / double($::dbu)}]
set root_y [expr {[$root yMin] / double($::dbu)}]

set register_sinks {}
set gate_sinks {}
set sram_sinks {}
foreach sink [net_sinks $core_net] {
    set inst [[lindex $sink 3] getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_sinks $sink
    } elseif {[string match sg13g2_*lgcp* $master]} {
        lappend gate_sinks $sink
    } elseif {[string match sg13g2_*df* $master]} {
        lappend register_sinks $sink
    } else {
        utl::error FLW 941 "clk_core reaches [lindex $sink 2] of $master, which is neither a register, a clock gate nor an SRAM"
    }
}
utl::info FLW 942 "clk_core: [llength $register_sinks] registers, [llength $gate_sinks] clock gates, [llength $sram_sinks] SRAM clock pins"

# Halves of the sinks, alternately across the longer and the shorter side, each with a buffer at its centroid; returns
# the last level as {net sinks parent x y}
proc bisect_tree {parent sinks levels prefix} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set nodes [list [list $parent $sinks]]
    for {set level 1} {$level <= $levels} {incr level} {
        set next {}
        set index 0
        foreach node $nodes {
            lassign $node parent sinks
            foreach half [split_sinks $sinks $axis] {
                lassign [centroid $half] x y
                set name [expr {$level == $levels ? "${prefix}_tap_$index" : "${prefix}_htree_${level}_$index"}]
                set net [tree_buffer $::trunk_cell $parent [pin_names $half] $x $y $name]
                lappend ::htree_nets [$net getName]
                lappend next [list [$net getName] $half $parent $x $y]
                incr index
            }
        }
        set nodes $next
        set axis [expr {1 - $axis}]
    }
    return $nodes
}
set ::htree_nets {}

# Clock gates sit among their registers, each with a buf_16 after it and, over a large gated net, taps of its own
set gated_nets {}
set gate_levels {}
set tap_sinks 320
foreach sink $gate_sinks {
    set gate [[lindex $sink 3] getInst]
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads [net_sinks $gated_net]
    lassign [centroid $loads] x y
    lassign [legal_spot $x $y] x y
    $gate setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $gate setPlacementStatus PLACED
    set name "[string map {. _ \\ {} [ _ ] _} [$gate getName]]"
    set drive [tree_buffer $driver_cell [$gated_net getName] [pin_names $loads] [expr {$x + 6}] $y ${name}_drive]
    set levels [expr {max(0, int(ceil(log(double([llength $loads]) / $tap_sinks) / log(2))))}]
    lappend gate_levels $levels
    if {$levels > 0} {
        lappend gated_nets {*}[lmap node [bisect_tree [$drive getName] $loads $levels $name] { lindex $node 0 }]
    } else {
        lappend gated_nets [$drive getName]
    }
}

# Trunk from the scan mux to the registers' centroid, north first, then east
lassign [centroid $register_sinks] centre_x centre_y
set trunk_length [expr {abs($centre_y - $root_y) + abs($centre_x - $root_x)}]
set trunk_count [expr {max(1, int(ceil($trunk_length / $trunk_step)))}]
set net_name [$core_net getName]
set trunk_nets {}
for {set index 0} {$index <= $trunk_count} {incr index} {
    set along [expr {$trunk_length * $index / $trunk_count}]
    set rise [expr {abs($centre_y - $root_y)}]
    if {$along <= $rise} {
        set x $root_x
        set y [expr {$root_y + ($centre_y > $root_y ? $along : -$along)}]
    } else {
        set x [expr {$root_x + ($centre_x > $root_x ? 1 : -1) * ($along - $rise)}]
        set y $centre_y
    }
    set loads [net_sinks [$::block findNet $net_name]]
    set net_name [[tree_buffer $::trunk_cell $net_name [pin_names $loads] $x $y clk_core_trunk_$index] getName]
    lappend trunk_nets $net_name
}

# H-tree to eight regional taps
set centre_net $net_name
set nodes [bisect_tree $centre_net $register_sinks 3 clk_core]

# Each SRAM clock pin joins the net above its nearest tap, behind a driver of its own region
set sram_regions {}
foreach sink $sram_sinks {
    lassign $sink x y
    set best ""
    foreach node $nodes {
        lassign $node tap_net half parent tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $tap_net $parent $tap_x $tap_y]
        }
    }
    dict lappend sram_regions [lrange $best 1 end] $sink
}
set ::clock_tree_srams {}
dict for {region sinks} $sram_regions {
    lassign $region tap_net parent tap_x tap_y
    foreach sink $sinks {
        set iterm [lindex $sink 3]
        $iterm disconnect
        $iterm connect [$::block findNet $parent]
    }
    lassign [centroid $sinks] x y
    set net [tree_buffer $driver_cell $parent [pin_names $sinks] [expr {($tap_x + $x) / 2}] [expr {($tap_y + $y) / 2}] \
        [string map {tap sram} $tap_net]]
    lappend ::clock_tree_srams [$net getName]
}

# One driver for each clock gate on the trunk, two buffers ahead of the centre and one more for each level of taps
# below the gate, since a gate and its own buffer take the place of two H-tree levels
set index 0
foreach sink $gate_sinks levels $gate_levels {
    set gate_net [lindex $trunk_nets [expr {max(0, [llength $trunk_nets] - 3 - $levels)}]]
    set gate_trunk [[$::block findNet $gate_net] getFirstOutput]
    lassign [[$gate_trunk getInst] getLocation] gate_x gate_y
    set iterm [lindex $sink 3]
    $iterm disconnect
    $iterm connect [$::block findNet $gate_net]
    tree_buffer $driver_cell $gate_net [list [lindex $sink 2]] [expr {$gate_x / double($::dbu)}] \
        [expr {$gate_y / double($::dbu) + 10 * ($index + 1)}] clk_core_gate_$index
    incr index
}
foreach net $trunk_nets {
    if {[llength [[$::block findNet $net] getITerms]] > 9} {
        utl::error FLW 945 "$net drives more than eight clock gates and trunk buffers"
    }
}

# Trunk and H-tree on double width and spacing
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
foreach name [concat $trunk_nets $::htree_nets] {
    assign_ndr -ndr clock_trunk -net $name
}

# The tree builder takes the taps, the gated nets and clk_cfg. It skips a net whose driver is one of its own
# buffers, so it builds with buf_4 and buf_8 only.
set cfg_net [[[$::block findInst u_clock_mux.u_cfg_scan_mux] findITerm X] getNet]
set ::clock_tree_taps [concat [lmap node $nodes { lindex $node 0 }] $gated_nets]
set listed [concat $::clock_tree_taps [$cfg_net getName]]
set ::env(CTS_ARGS) [list -clk_nets $listed -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -distance_between_buffers 200 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 -apply_ndr none]
utl::info FLW 943 "clk_core: [llength $trunk_nets] trunk buffers, [llength $::htree_nets] H-tree buffers; the tree builder takes $listed"
