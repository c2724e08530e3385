# Scan chains by location: seven on the clk_core tree and one on the clk_cfg tree
set ::block [ord::get_db_block]
set block $::block
set core_chains 7
set ::band [expr {60 * [$block getDbUnitsPerMicron]}]

# Clock tree of a flop: follow its clock pin back through buffers, inverters and clock gates to a scan mux.
proc clock_tree {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        switch -glob -- [$inst getName] {
            u_clock_mux.u_core_scan_mux { return core }
            u_clock_mux.u_cfg_scan_mux { return cfg }
        }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Rows of 60 um, east-bound and west-bound in turn
proc snake_key {inst} {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $::band)}]
    set column [expr {$row % 2 ? -$x : $x}]
    return [list $row $column]
}

proc snake_order {insts} {
    set keyed [lmap inst $insts {list {*}[snake_key $inst] $inst}]
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# A chain must not end on a synchronizer's first stage, whose output would then reach a port.
proc first_stage {inst} {
    regexp {\.meta(\\?\[\d+\\?\])?\$|stages\\?\[0\\?\]} [$inst getName]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 950 "port $name is missing"
    }
    return $bterm
}

proc new_cell {master name pins near} {
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $pins {
        [$cell findITerm $pin] connect $net
    }
    $cell setLocation {*}[$near getLocation]
    $cell setPlacementStatus PLACED
    return $cell
}

# An input port's net, behind the input buffer where the flow put one
proc buffered_input {name} {
    set net [[port_net $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
}

# Scan flops of each tree
set flops {core {} cfg {}}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || $clock eq "NULL"} {
        continue
    }
    set tree [clock_tree $clock]
    if {$tree eq ""} {
        utl::error FLW 951 "scan flop [$inst getName] hangs on neither scan mux"
    }
    dict lappend flops $tree $inst
}

# Split the core flops into equal runs along the snake; the clk_cfg chain comes last
set chains {}
set core [snake_order [dict get $flops core]]
set length [expr {int(ceil([llength $core] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [lrange $core [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend chains [snake_order [dict get $flops cfg]]

set scan_en_net [buffered_input scan_en]
set scan_mode_net [buffered_input scan_mode]

set index -1
foreach members $chains {
    incr index
    if {![llength $members]} {
        utl::error FLW 952 "scan chain $index is empty"
    }
    if {[first_stage [lindex $members end]]} {
        set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    }

    # Input port through a buffer to the first flop
    set scan_in [port_net "scan_in\[$index\]"]
    set input_net [$scan_in getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $input_net
    }
    set chain_net [odb::dbNet_create $block "scan_chain_${index}_in"]
    new_cell sg13g2_buf_2 "scan_in_buffer_$index" [list A $input_net X $chain_net] [lindex $members 0]

    foreach flop $members {
        [$flop findITerm SCE] connect $scan_en_net
        [$flop findITerm SCD] connect $chain_net
        set chain_net [[$flop findITerm Q] getNet]
        if {$chain_net eq "NULL"} {
            set chain_net [odb::dbNet_create $block "scan_chain_${index}_[$flop getId]"]
            [$flop findITerm Q] connect $chain_net
        }
    }

    # The last flop drives the output port through a gate that scan_mode opens, in place of the tie cell that held
    # it low. The port then stays low outside shift, where the tester doesn't read it and nothing times it.
    set scan_out [port_net "scan_out\[$index\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_tie} [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
    } else {
        set old_net [odb::dbNet_create $block "scan_out\[$index\]"]
        $scan_out connect $old_net
    }
    new_cell sg13g2_and2_2 "scan_out_gate_$index" [list A $chain_net B $scan_mode_net X $old_net] [lindex $members end]
    utl::info FLW 953 "scan chain $index: [llength $members] flops"
}
