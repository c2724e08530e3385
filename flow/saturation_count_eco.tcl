# Saturation count ECO on release 1.2's final database, from the patched copy's synthesis
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] saturation_count_lib.tcl]
eco::load
eco::report start

set block [ord::get_db_block]
set max_fanout 8
set registers [sc::registers $block]

set patched_db [odb::dbDatabase_create]
odb::read_db $patched_db $::env(NBIC_SC_SYNTH)
set patched [[$patched_db getChip] getBlock]
set patched_registers [sc::registers $patched]

set start [eco::snapshot]
remove_fillers
global_route -start_incremental

# Cells and nets of the ECO, each cell counted on its side of the crossing
set added {cfg {} core {}}
set serial 0

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        utl::error FLW 910 "net $name exists already"
    }
    return $net
}

proc location_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A cell on the given nets, placed on top of the cell that it joins (or at a point) until legalization finds it a
# free site. A net given as "new" is created for the cell.
proc new_cell {master side purpose pins near} {
    set name "saturation_count_${purpose}_[incr ::serial]"
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $pins {
        if {$net eq "new"} {
            set net [new_net ${name}_net]
        }
        [$inst findITerm $pin] connect $net
    }
    lassign [expr {[llength $near] == 2 ? $near : [location_of $near]}] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend ::added $side $inst
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

# A gate takes over a net from its driver: the driver feeds the gate, and the gate drives the net's loads
proc insert_after_driver {net master side purpose input_pin output_pin pins} {
    set driver [$net getFirstOutput]
    set source [new_net "[string map {\\ {}} [$net getName]]_start"]
    $driver disconnect
    $driver connect $source
    set inst [new_cell $master $side $purpose [concat $pins [list $input_pin $source]] [$driver getInst]]
    [$inst findITerm $output_pin] connect $net
    return $inst
}

# A gate ahead of one input pin, fed by the net that the pin had
proc insert_before_pin {iterm master side purpose input_pin pins output_pin} {
    set net [$iterm getNet]
    $iterm disconnect
    set inst [new_cell $master $side $purpose [concat $pins [list $input_pin $net $output_pin new]] [$iterm getInst]]
    $iterm connect [[$inst findITerm $output_pin] getNet]
    return $inst
}

proc buffer_like {inst} {
    regexp {^sg13g2_(buf|dlygate4sd\d)_} [[$inst getMaster] getName]
}

# Loads of a net, antenna diodes aside
proc loads_of {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            continue
        }
        set iterm
    }
}

# What a load serves: "scan" for a scan input, or buffers and delay cells that lead to scan inputs alone,
# "functional" for the rest, "both" for a buffer that leads to either kind
proc load_kind {iterm} {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        return scan
    }
    if {![buffer_like $inst]} {
        return functional
    }
    set kinds [lsort -unique [lmap load [loads_of [output_net $inst]] {load_kind $load}]]
    expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "both"}
}

proc functional_loads {net} {
    lmap iterm [loads_of $net] {
        set kind [load_kind $iterm]
        if {$kind eq "both"} {
            utl::error FLW 911 "[[$iterm getInst] getName] drives both scan and functional pins"
        }
        expr {$kind eq "functional" ? $iterm : [continue]}
    }
}

# Select decode of the patched synthesis and of the start database
set patched_table [sc::read_table $::env(NBIC_SC_DECODE)]
set start_table [sc::decode_table $block]
set at_118 [lsearch -exact $sc::addresses 0x118]

# A select register's code is the set of addresses that load it, 0x118 aside. The code that no start register has
# is SATURATION_COUNT's. Synthesis numbered the one-hot bits afresh, so a code may sit in another register than in
# the start database: that register takes over the code's decode and loads, and every start cell keeps its place.
proc code_of {values} {
    lreplace $values $::at_118 $::at_118
}
set holders [dict create]
dict for {name values} $start_table {
    dict set holders [code_of $values] $name
}
set new_code ""
set roles [dict create]
dict for {name values} $patched_table {
    set code [code_of $values]
    if {[dict exists $holders $code]} {
        dict set roles $name [dict get $holders $code]
    } elseif {[lsearch -exact $code 1] < 0 && [lindex $values $at_118] == 1} {
        set new_code $name
    } else {
        utl::error FLW 912 "$name of the patched synthesis has a code that no start register has: $values"
    }
}
if {$new_code eq "" || [dict size $roles] != [dict size $start_table]} {
    utl::error FLW 913 "the patched select registers do not take the start codes and one new code"
}

# Registers of the patched synthesis that the start database lacks, as scan flops of the same size. Synthesis merges
# equal registers under either name, so a register whose array also has a register only in the start database
# (two of u_fll.partial_low) is that register renamed, not a new one.
proc array_of {name} {
    regsub {\[[0-9]+\]$} $name {}
}
set start_only [lmap name [dict keys $registers] {
    expr {[dict exists $patched_registers $name] ? [continue] : [array_of $name]}
}]
dict for {name inst} $patched_registers {
    if {[dict exists $registers $name]} {
        continue
    }
    if {[array_of $name] in $start_only} {
        utl::info FLW 933 "ECO: $name of the patched synthesis is a merged register of the start database"
        continue
    }
    set master [regsub {^sg13g2_df} [[$inst getMaster] getName] sg13g2_sdf]
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $master] [$inst getName]]
    [$flop findITerm Q] connect [new_net [[[$inst findITerm Q] getNet] getName]]
    dict set registers $name $flop
    set side [expr {[string match u_cdc.bundle_select* $name] ? "cfg" : "core"}]
    dict lappend added $side $flop
    utl::info FLW 914 "ECO: new register $name ($master)"
}

# Places of the new flops: a select bit beside the start register whose code it takes, a count bit beside the
# read_data register that it feeds
proc register {name} {
    dict get $::registers $name
}
proc place_beside {inst near} {
    lassign [location_of $near] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
dict for {name holder} $roles {
    if {[[register $name] getPlacementStatus] eq "NONE"} {
        place_beside [register $name] [register $holder]
    }
}
for {set bit 0} {$bit < 16} {incr bit} {
    place_beside [register "u_cdc.saturation_count\[$bit\]"] [register "u_cdc.read_data\[$bit\]"]
}

# The read mux's default arm: the net that is high when no case item of the read mux ahead of SATURATION_COUNT
# (DELAY to CORE_STATUS) is selected. It is found by simulation of each start code alone and of no code, before
# any change, among the nets that the select registers reach.
set selected [dict create]
dict for {name values} $start_table {
    set ones [lsearch -all -exact $values 1]
    if {[llength $ones] == 1} {
        dict set selected $name [list 1 [lindex $sc::addresses [lindex $ones 0]]]
    } else {
        set zeros [lsearch -all -exact $values 0]
        dict set selected $name [list 0 [lindex $sc::addresses [lindex [lsearch -all -inline -not -exact $zeros $at_118] 0]]]
    }
}
set reached {}
set frontier [lmap name [dict keys $start_table] {[[register $name] findITerm Q] getNet}]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                continue
            }
            set output [output_net $inst]
            if {$output ne "" && $output ni $reached} {
                lappend reached $output
                lappend next $output
            }
        }
    }
    set frontier $next
}
set signatures [dict create]
set expected {}
foreach case [concat [dict keys $start_table] none] {
    set held {}
    dict for {name code} $selected {
        lassign $code level address
        set value [expr {$name eq $case ? $level : !$level}]
        lappend held [sc::hold_driver [[[register $name] findITerm Q] getNet] $value]
    }
    lappend expected [expr {$case eq "none" || [lindex [dict get $selected $case] 1] > 0x118}]
    foreach net $reached {
        dict lappend signatures $net [sta::pin_sim_logic_value [sc::sta_pin [$net getFirstOutput]]]
    }
    foreach pin $held {
        unset_case_analysis $pin
    }
}
set default_arm [lmap net $reached {
    expr {[dict get $signatures $net] eq $expected && ![buffer_like [[$net getFirstOutput] getInst]] ? $net : [continue]}
}]
if {[llength $default_arm] != 1} {
    utl::error FLW 915 "[llength $default_arm] nets select the read mux's default arm"
}
set default_arm [lindex $default_arm 0]
utl::info FLW 916 "ECO: the read mux's default arm is selected by [$default_arm getName]"

# Decode nets and loads of each code, before the moves
set decode [dict create]
set code_loads [dict create]
dict for {name holder} $roles {
    set flop [register $holder]
    dict set decode $holder [[$flop findITerm D] getNet]
    dict set code_loads $holder [functional_loads [[$flop findITerm Q] getNet]]
}
foreach name [dict keys $roles] {
    set d [[register $name] findITerm D]
    if {[$d getNet] ne "NULL"} {
        $d disconnect
    }
}
dict for {name holder} $roles {
    if {$name eq $holder} {
        continue
    }
    set q [[[register $name] findITerm Q] getNet]
    foreach iterm [dict get $code_loads $holder] {
        $iterm disconnect
        $iterm connect $q
    }
    utl::info FLW 917 "ECO: $name takes the code of $holder"
}
set new_select [[[register $new_code] findITerm Q] getNet]
foreach iterm [functional_loads $new_select] {
    utl::error FLW 918 "$new_code keeps a load of its start code: [[$iterm getInst] getName]"
}

# clk_cfg decode of 0x118, a read-only register: accepted when requested as a read, not recovering, with the core
# released
set request [sc::find_net $block core_request]
set write [sc::find_net $block core_request_write]
set released [sc::find_net $block core_released]
set recovering [[[register u_cdc.recovering] findITerm Q] getNet]
set decode_cell [register u_cdc.recovering]

# One gate for each group of up to four inputs, its master by the group's size
proc gates_of {inputs masters side purpose near} {
    set outputs {}
    for {set index 0} {$index < [llength $inputs]} {incr index 4} {
        set group [lrange $inputs $index [expr {$index + 3}]]
        set pins {}
        foreach pin {A B C D} net $group {
            if {$net ne ""} {
                lappend pins $pin $net
            }
        }
        set master [lindex $masters [expr {[llength $group] - 2}]]
        set output [expr {[string match *nor* $master] || [string match *nand* $master] ? "Y" : "X"}]
        set inst [new_cell $master $side $purpose [concat $pins [list $output new]] $near]
        lappend outputs [[$inst findITerm $output] getNet]
    }
    return $outputs
}

set ones [list $released]
set zeros [list $write $recovering]
for {set bit 0} {$bit < 12} {incr bit} {
    set net [sc::find_net $block "core_request_address\[$bit\]"]
    if {(0x118 >> $bit) & 1} {
        lappend ones $net
    } else {
        lappend zeros $net
    }
}
set and_cells {sg13g2_and2_1 sg13g2_and3_1 sg13g2_and4_1}
set nor_cells {sg13g2_nor2_1 sg13g2_nor3_1 sg13g2_nor4_1}
set lows [gates_of $zeros $nor_cells cfg decode $decode_cell]
set highs [gates_of $ones $and_cells cfg decode $decode_cell]
set accepted_118 [gates_of [concat $lows $highs] $and_cells cfg decode $decode_cell]
if {[llength $accepted_118] != 1} {
    utl::error FLW 919 "the 0x118 decode needs a second level"
}
set accepted_118 [lindex $accepted_118 0]
set read_118 [[[new_cell sg13g2_and2_1 cfg decode [list A $accepted_118 B $request X new] $decode_cell] findITerm X] getNet]

# refuse gains the 0x118 arm. Its last gate is the one that both core_released and the recovering flag reach.
proc reached_through {net masters} {
    set insts {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[regexp $masters [[$inst getMaster] getName]]} {
            lappend insts {*}[reached_through [output_net $inst] $masters]
        } else {
            lappend insts $inst
        }
    }
    return $insts
}
set refuse_gate [lmap inst [reached_through $released {^sg13g2_buf_}] {
    expr {$inst in [reached_through $recovering {^sg13g2_(buf|inv)_}] ? $inst : [continue]}
}]
if {[llength [lsort -unique $refuse_gate]] != 1} {
    utl::error FLW 920 "core_released and recovering meet in [llength $refuse_gate] gates"
}
set refuse [output_net [lindex $refuse_gate 0]]
insert_after_driver $refuse sg13g2_nor2b_1 cfg refuse B_N Y [list A $accepted_118]
utl::info FLW 921 "ECO: refuse is [$refuse getName], driven by [[lindex $refuse_gate 0] getName]"

# Select registers: every code loads 0 on an accepted read of 0x118 (1 for an inverted bit), and the new code loads
# 1 then, 0 on any other accepted request, and holds otherwise
dict for {name holder} $roles {
    set d [[register $name] findITerm D]
    set net [dict get $decode $holder]
    if {[lindex [dict get $patched_table $name] $at_118]} {
        set inst [new_cell sg13g2_or2_1 cfg select [list A $read_118 B $net X new] [register $name]]
        $d connect [[$inst findITerm X] getNet]
    } else {
        set inst [new_cell sg13g2_nor2b_1 cfg select [list A $read_118 B_N $net Y new] [register $name]]
        $d connect [[$inst findITerm Y] getNet]
    }
}
set held_or_refused [[[new_cell sg13g2_nand2b_1 cfg select [list A_N $refuse B $request Y new] \
    [register $new_code]] findITerm Y] getNet]
set inst [new_cell sg13g2_a21o_1 cfg select [list A1 $new_select A2 $held_or_refused B1 $read_118 X new] \
    [register $new_code]]
[[register $new_code] findITerm D] connect [[$inst findITerm X] getNet]

# The decode must now load every select register as the patched synthesis does
set table [sc::decode_table $block]
dict for {name values} $patched_table {
    if {[dict get $table $name] ne $values} {
        utl::error FLW 922 "$name decodes [dict get $table $name], the patched synthesis $values"
    }
}
utl::info FLW 923 "ECO: the clk_cfg decode loads all [dict size $table] select registers as the patched synthesis"

# Count registers: their fan-in cones from the patched synthesis, up to registers and ports of the start database.
# Buffers of the synthesis are left out.
set cone_nets [dict create]
proc cone_net {net} {
    if {[dict exists $::cone_nets [$net getName]]} {
        return [dict get $::cone_nets [$net getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set bterm [lindex [$net getBTerms] 0]
        if {$bterm eq ""} {
            utl::error FLW 924 "patched net [$net getName] has no driver"
        }
        set copy [[$::block findBTerm [$bterm getName]] getNet]
    } elseif {[[[$driver getInst] getMaster] isSequential]} {
        set copy [[[register [sc::register_name [$driver getInst]]] findITerm [[$driver getMTerm] getName]] getNet]
    } elseif {[buffer_like [$driver getInst]]} {
        set copy [cone_net [[[$driver getInst] findITerm A] getNet]]
    } else {
        set source [$driver getInst]
        set pins [list [[$driver getMTerm] getName] new]
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins [[$iterm getMTerm] getName] [cone_net [$iterm getNet]]
            }
        }
        set inst [new_cell [[$source getMaster] getName] core count $pins $::count_centre]
        set copy [[$inst findITerm [[$driver getMTerm] getName]] getNet]
    }
    if {$copy eq "NULL"} {
        utl::error FLW 925 "patched net [$net getName] has no counterpart"
    }
    dict set ::cone_nets [$net getName] $copy
    return $copy
}
set sum_x 0
set sum_y 0
for {set bit 0} {$bit < 16} {incr bit} {
    lassign [location_of [register "u_cdc.saturation_count\[$bit\]"]] x y
    incr sum_x $x
    incr sum_y $y
}
set count_centre [list [expr {$sum_x / 16}] [expr {$sum_y / 16}]]
set count [llength [dict get $added core]]
for {set bit 0} {$bit < 16} {incr bit} {
    set name "u_cdc.saturation_count\[$bit\]"
    set patched_d [[[dict get $patched_registers $name] findITerm D] getNet]
    [[register $name] findITerm D] connect [cone_net $patched_d]
}
set cone_cells [lrange [dict get $added core] $count end]
utl::info FLW 926 "ECO: [llength $cone_cells] cells in the count registers' cones"

# The cone's gates, first stacked at the count registers' centre, move in a few rounds to the mean place of the
# drivers of their inputs and the loads of their outputs, so that legalization finds each a site among the cells
# that it joins rather than around one point
for {set round 0} {$round < 8} {incr round} {
    foreach inst $cone_cells {
        set places {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set others [loads_of $net]
            } else {
                set others [list [$net getFirstOutput]]
            }
            foreach other $others {
                if {$other ne "NULL" && [[$other getInst] getPlacementStatus] ne "NONE"} {
                    lappend places [location_of [$other getInst]]
                }
            }
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]))}]
        $inst setLocation $x $y
    }
}

# Read mux. The patched read mux selects SATURATION_COUNT after DELAY to CORE_STATUS and before its default arm, so
# the default arm is taken off while the new code is selected, and the count joins bits 15 to 0 of read_data in
# the cycle that applies the read. nbic_sync's q[0] is the request seen in clk_core and q[1] the cancel.
set read_cell [register "u_cdc.read_data\[0\]"]
insert_after_driver $default_arm sg13g2_nor2b_1 core read_mux B_N Y [list A $new_select]
set request_seen [[[register u_cdc.u_sync_request.q\[0\]] findITerm Q] getNet]
set cancel_seen [[[register u_cdc.u_sync_request.q\[1\]] findITerm Q] getNet]
set acknowledge [[[register u_cdc.acknowledge] findITerm Q] getNet]
set requested [[[new_cell sg13g2_nand2_1 core read_mux [list A $request_seen B $new_select Y new] $read_cell] \
    findITerm Y] getNet]
set count_read [[[new_cell sg13g2_nor3_1 core read_mux [list A $requested B $cancel_seen C $acknowledge Y new] \
    $read_cell] findITerm Y] getNet]
for {set bit 0} {$bit < 16} {incr bit} {
    set count_bit [[[register "u_cdc.saturation_count\[$bit\]"] findITerm Q] getNet]
    insert_before_pin [[register "u_cdc.read_data\[$bit\]"] findITerm D] sg13g2_a21o_1 core read_mux B1 \
        [list A1 $count_read A2 $count_bit] X
}

# Clock, reset and scan enable of each new flop: the nearest driver with room under the fanout limit among the
# nets that the start registers sharing the pin's net in the patched synthesis have. Scan enable follows the
# registers of the same clock.
proc shared_nets {patched_flop pin} {
    set nets {}
    foreach iterm [[[$patched_flop findITerm $pin] getNet] getITerms] {
        set inst [$iterm getInst]
        set name [sc::register_name $inst]
        if {![[$inst getMaster] isSequential] || ![dict exists $::start_registers $name]} {
            continue
        }
        set net [[[dict get $::registers $name] findITerm [[$iterm getMTerm] getName]] getNet]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    lsort -unique $nets
}

proc nearest_with_room {nets inst} {
    lassign [location_of $inst] x y
    set best ""
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [loads_of $net]] >= $::max_fanout} {
            continue
        }
        lassign [location_of [$driver getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        utl::error FLW 927 "no net with room for [$inst getName]"
    }
    lindex $best 1
}

set start_registers [dict create]
foreach name [dict keys $registers] {
    if {[dict exists [lindex $start 0] [[register $name] getName]]} {
        dict set start_registers $name 1
    }
}
set new_flops [lmap name [dict keys $registers] {
    expr {[dict exists $start_registers $name] ? [continue] : [register $name]}
}]
set leaves [dict create]
foreach flop $new_flops {
    set patched_flop [dict get $patched_registers [sc::register_name $flop]]
    set clock_nets [shared_nets $patched_flop CLK]
    set leaf [nearest_with_room $clock_nets $flop]
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm RESET_B] connect [nearest_with_room [shared_nets $patched_flop RESET_B] $flop]
    set enables {}
    foreach net $clock_nets {
        foreach iterm [$net getITerms] {
            set enable [[$iterm getInst] findITerm SCE]
            if {[[$iterm getMTerm] getName] eq "CLK" && $enable ne "NULL" && [$enable getNet] ne "NULL"} {
                lappend enables [$enable getNet]
            }
        }
    }
    [$flop findITerm SCE] connect [nearest_with_room [lsort -unique $enables] $flop]
    dict set leaves $flop [[[$leaf getFirstOutput] getInst] getName]
    dict set clock_of $flop $clock_nets
}

# A free site on each side of every new cell leaves the router room to reach the pins among the read mux's cells:
# without it the first route kept ten shorts and spacing errors there through three passes. The padding is set on
# the database's cells directly, since set_placement_padding takes timing names.
foreach inst [concat [dict get $added cfg] [dict get $added core]] {
    dpl::set_padding_inst $inst 1 1
}
eco::legalize $start

# Scan: the new flops of each clock join the chain link between two start flops of that clock that lies nearest
# to them, in the order of a walk from the link's first flop. A link through a buffer that also drives functional
# pins is passed over.
proc scan_path_end {iterm} {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
    }
    foreach load [loads_of [output_net $inst]] {
        if {[load_kind $load] eq "scan"} {
            return [scan_path_end $load]
        }
    }
    return ""
}

proc scan_link {flop} {
    foreach iterm [loads_of [[$flop findITerm Q] getNet]] {
        switch [load_kind $iterm] {
            scan { return [list $iterm [scan_path_end $iterm]] }
            both { return "" }
        }
    }
    return ""
}

# The chain's scan_in port and the flop's place along it, walking back through buffers and delay cells
proc chain_position {flop} {
    set position 1
    set inst $flop
    while {$position < 10000} {
        set driver [[[$inst findITerm SCD] getNet] getFirstOutput]
        while {[buffer_like [$driver getInst]]} {
            set input [[[$driver getInst] findITerm A] getNet]
            if {[llength [$input getBTerms]]} {
                return [list [[lindex [$input getBTerms] 0] getName] $position]
            }
            set driver [$input getFirstOutput]
        }
        set inst [$driver getInst]
        incr position
    }
    utl::error FLW 932 "[$flop getName] is on no scan chain"
}

# The next flop along the chain, through buffers and delay cells whatever else they drive
proc chain_next {net} {
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return $inst
        }
        if {[buffer_like $inst] && [set next [chain_next [output_net $inst]]] ne ""} {
            return $next
        }
    }
    return ""
}

proc chain_length {flop} {
    lassign [chain_position $flop] port length
    while {[set flop [chain_next [[$flop findITerm Q] getNet]]] ne ""} {
        incr length
    }
    return [list $port $length]
}

set chains [dict create]
foreach flop $new_flops {
    dict lappend chains [dict get $clock_of $flop] $flop
}
set stitched [dict create]
dict for {clock_nets flops} $chains {
    set tree {}
    foreach net $clock_nets {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
                lappend tree [$iterm getInst]
            }
        }
    }
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        lassign [location_of $flop] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
    set best ""
    foreach inst $tree {
        lassign [location_of $inst] x y
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best ne "" && $distance >= [lindex $best 0]} {
            continue
        }
        set link [scan_link $inst]
        if {$link ne "" && [lindex $link 1] in $tree} {
            set best [list $distance $inst {*}$link]
        }
    }
    if {$best eq ""} {
        utl::error FLW 928 "no scan link between flops of one clock near the new flops"
    }
    lassign $best - first load last

    # A walk to the nearest remaining flop each time
    set order {}
    set here $first
    set left $flops
    while {[llength $left]} {
        lassign [location_of $here] hx hy
        set next [lindex [lsort -integer -index 0 [lmap flop $left {
            lassign [location_of $flop] x y
            list [expr {abs($x - $hx) + abs($y - $hy)}] $flop
        }]] 0 1]
        lappend order $next
        set left [lsearch -all -inline -not -exact $left $next]
        set here $next
    }

    set previous [[$first findITerm Q] getNet]
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set previous [[$flop findITerm Q] getNet]
    }
    $load disconnect
    $load connect $previous
    lassign [chain_position $first] port position
    foreach flop $order {
        dict set stitched $flop [list $port [incr position] [$first getName] [$last getName]]
    }
    utl::info FLW 929 "ECO: [llength $order] flops join the chain of $port between [$first getName] and [$last getName]"
}

# Repairs. Start cells keep their sizes, so that none moves: they are held for the slew, capacitance and setup
# repairs. Hold repair only adds delay cells, and it fails on a held load (RSZ-3009), so it runs without the hold.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists [lindex $start 0] [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
repair_design -verbose
eco::report design
::repair_timing -setup -setup_margin $::env(NBIC_ECO_SETUP_MARGIN) -sequence "sizeup,swap" -verbose
eco::report setup
foreach inst $held {
    $inst setDoNotTouch 0
}
::repair_timing -hold -hold_margin $::env(NBIC_ECO_HOLD_MARGIN) -verbose
eco::report hold

eco::legalize $start
eco::report edited

# Metal fill comes off before routing and is drawn again once routing is done, in the supplies stage that follows
set fills [$block getFills]
foreach fill $fills {
    odb::dbFill_destroy $fill
}
utl::info FLW 930 "ECO: [llength $fills] metal fill shapes removed"

set rerouted [eco::touched_nets $start]
set trunk [lmap net [$block getNets] {expr {[$net getNonDefaultRule] ne "NULL" && $net ni $rerouted ? $net : [continue]}}]
eco::route $start

# Hold once more on the routed extraction, where the new nets have their wires
eco::extract [file join $::env(RESULTS_DIR) saturation_count_routed.spef]
eco::read_extraction [file join $::env(RESULTS_DIR) saturation_count_routed.spef]
eco::report routed
set hold [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
if {$hold < $::env(NBIC_ECO_HOLD_MARGIN)} {
    set routed [eco::snapshot]
    global_route -start_incremental
    ::repair_timing -hold -hold_margin $::env(NBIC_ECO_HOLD_MARGIN) -verbose
    eco::report rehold
    eco::legalize $routed
    lappend rerouted {*}[eco::touched_nets $routed]
    eco::route $routed
} else {
    utl::info FLW 931 [format "ECO: hold %.3f ns on the routed extraction, no second pass" $hold]
}
eco::finish $::env(NBIC_ECO_OUT) $::env(NBIC_ECO_OUT_SPEF)

# Report of the physical change
set final_insts [dict create]
foreach inst [$block getInsts] {
    dict set final_insts [$inst getName] $inst
}
set start_insts [lindex $start 0]
set removed [lmap name [dict keys $start_insts] {
    expr {[dict exists $final_insts $name] || [string match sg13g2_fill_* [lindex [dict get $start_insts $name] 0]] ?
        [continue] : $name}
}]
set added_cells [lmap inst [$block getInsts] {
    expr {[dict exists $start_insts [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER" ? [continue] : $inst}
}]
set tagged [concat [dict get $added cfg] [dict get $added core]]
set rerouted [lsort -unique [concat [lmap net $rerouted {$net getName}] [lmap net $trunk {$net getName}]]]

set out [open $::env(NBIC_SC_REPORT) w]
puts $out "Saturation count ECO on [file tail $::env(NBIC_ECO_IN)]"
puts $out ""
puts $out [format "cells added: %d (clk_cfg side %d, clk_core side %d, repair %d)" [llength $added_cells] \
    [llength [dict get $added cfg]] [llength [dict get $added core]] [expr {[llength $added_cells] - [llength $tagged]}]]
foreach side {cfg core} {
    set kinds [dict create]
    foreach inst [dict get $added $side] {
        dict incr kinds [[$inst getMaster] getName]
    }
    puts $out "  $side: [join [lmap {master number} [lsort -stride 2 $kinds] {list $number $master}] {, }]"
}
puts $out "start cells removed: [llength $removed][expr {[llength $removed] ? " ([join $removed {, }])" : ""}]"
puts $out "select registers: [join [lmap {name holder} $roles {expr {$name eq $holder ? [continue] : "$name takes $holder's code"}}] {, }]; $new_code holds SATURATION_COUNT"
puts $out "nets rerouted: [llength $rerouted], of which [llength $trunk] clock trunk and H-tree nets with the non-default rule"
puts $out "metal fill shapes removed before routing: [llength $fills]"
puts $out ""
puts $out [format "%-40s %-28s %-12s %s" flop "clock leaf driver" chain "between"]
foreach flop $new_flops {
    lassign [dict get $stitched $flop] port position first last
    puts $out [format "%-40s %-28s %-12s %s" [sc::register_name $flop] [dict get $leaves $flop] "$port #$position" \
        "[string map {\\ {}} $first] and [string map {\\ {}} $last]"]
}
foreach port [lsort -unique [lmap flop $new_flops {lindex [dict get $stitched $flop] 0}]] {
    set flop [lindex [lmap flop $new_flops {expr {[lindex [dict get $stitched $flop] 0] eq $port ? $flop : [continue]}}] 0]
    puts $out "chain of $port: [lindex [chain_length $flop] 1] flops"
}
close $out
