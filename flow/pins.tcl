# Pins by edge and order, following the data flow
source [file join [file dirname [info script]] floorplan_plan.tcl]

proc ports {args} {
    set names {}
    foreach pattern $args {
        set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
        if {![llength $matched]} {
            utl::error FLW 920 "no port matches $pattern"
        }
        lappend names {*}$matched
    }
    return $names
}

proc pin_group {edge from to names} {
    set_io_pin_constraint -region $edge:$from-$to -pin_names $names -group -order
}

# West edge, stream input beside nbic_input at mid-height
pin_group left [plan_y 560] [plan_y 660] [ports s_axis_tvalid s_axis_tdata*]

# East edge, stream output beside nbic_canceller just above the delay line
pin_group right [plan_y 300] [plan_y 400] [ports m_axis_tvalid m_axis_tdata*]

# North edge, AXI4-Lite beside nbic_regs in the north-east corner, east of the tracker memories
pin_group top [plan_x 1640] [plan_x [expr {$::plan_width - 10.0}]] \
    [ports rst_cfg_n irq s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*]

# South-west corner, the clocks and the core reset beside the clock mux
pin_group bottom [plan_x 4] [plan_x 40] [ports clk_wide clk_narrow clk_cfg clk_scan rst_core_n]

# South edge, scan ports west of the delay line
pin_group bottom [plan_x 60] [plan_x 300] [ports scan_mode scan_en scan_in* scan_out*]

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 0
