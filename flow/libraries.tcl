# Liberty views of the cells and SRAMs at the slow, typical and fast corners, for the flow's own timing sessions
set liberty_files {
    slow {
        $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
    }
    typ {
        $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
    }
    fast {
        $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
    }
}

proc read_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [dict get $::liberty_files $corner] {
            read_liberty -corner $corner [subst $file]
        }
    }
}

# An extraction at a corner's RC: the flow extracts nominal wires, and the slow and fast corners take 1.12 and 0.88
# times their capacitance, as sign-off does
set extraction_scales {slow 1.12 typ 1 fast 0.88}

proc write_scaled_extraction {spef corner path} {
    set scaled [open $path w]
    set source [open $spef]
    set units 0
    while {[gets $source line] >= 0} {
        if {$line eq "*C_UNIT 1 PF"} {
            set line "*C_UNIT [dict get $::extraction_scales $corner] PF"
            incr units
        }
        puts $scaled $line
    }
    close $source
    close $scaled
    if {$units != 1} {
        file delete $path
        error "$spef: expected one nominal C_UNIT line, found $units"
    }
}

proc read_extraction {spef corner} {
    close [file tempfile path .spef]
    write_scaled_extraction $spef $corner $path
    read_spef -corner $corner $path
    file delete $path
}

# A routed database timed in one mode at one corner, on its own extraction, with the tree built
proc read_routed {database mode spef corner} {
    read_corners $corner
    read_db $database
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_propagated_clock [all_clocks]
    read_extraction $spef $corner
}
