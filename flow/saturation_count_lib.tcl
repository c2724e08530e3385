# Procedures of the saturation count ECO and of its decode table

namespace eval sc {
    variable addresses {0x100 0x104 0x108 0x10C 0x110 0x114 0x118 0x200 0x204}
}

# A register's name as synthesis gave it, without escapes and the cell suffix
proc sc::register_name {inst} {
    regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {}
}

proc sc::registers {block} {
    set registers [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential]} {
            dict set registers [sc::register_name $inst] $inst
        }
    }
    return $registers
}

proc sc::find_net {block name} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        utl::error FLW 901 "net $name is missing"
    }
    return $net
}

proc sc::sta_pin {iterm} {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sc::hold_driver {net value} {
    set pin [sc::sta_pin [$net getFirstOutput]]
    set_case_analysis $value $pin
    return $pin
}

# The value that each bundle_select register takes when the clk_cfg decode accepts a read of each address, with
# every select bit low before it. Case analysis goes on the drivers of the request nets, so that buffers on them
# pass it on, and is taken off again afterwards.
proc sc::decode_table {block} {
    variable addresses
    set registers [sc::registers $block]
    set selects [lsort -dictionary [lsearch -all -inline -glob [dict keys $registers] {u_cdc.bundle_select\[*\]}]]
    if {![llength $selects]} {
        utl::error FLW 900 "no u_cdc.bundle_select registers"
    }

    set held {}
    lappend held [sc::hold_driver [sc::find_net $block core_request] 1]
    lappend held [sc::hold_driver [sc::find_net $block core_request_write] 0]
    lappend held [sc::hold_driver [sc::find_net $block core_released] 1]
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend held [sc::hold_driver [sc::find_net $block "core_request_data\[$bit\]"] 1]
    }
    foreach name [concat $selects u_cdc.recovering] {
        lappend held [sc::hold_driver [[[dict get $registers $name] findITerm Q] getNet] 0]
    }

    set table [dict create]
    foreach address $addresses {
        for {set bit 0} {$bit < 12} {incr bit} {
            set net [sc::find_net $block "core_request_address\[$bit\]"]
            lappend held [sc::hold_driver $net [expr {($address >> $bit) & 1}]]
        }
        foreach name $selects {
            dict lappend table $name [sta::pin_sim_logic_value [sc::sta_pin [[dict get $registers $name] findITerm D]]]
        }
    }
    foreach pin [lsort -unique $held] {
        unset_case_analysis $pin
    }
    return $table
}

proc sc::write_table {table path} {
    variable addresses
    set out [open $path w]
    puts $out "# register $addresses"
    dict for {name values} $table {
        puts $out "$name $values"
    }
    close $out
}

proc sc::read_table {path} {
    set table [dict create]
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {![string match "#*" $line]} {
            dict set table [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $stream
    return $table
}
