# Clock mux cells keep their names and sizes
# The SDC names these kit cells' pins, and remove_buffers would otherwise take the converter clock buffers.
set block [ord::get_db_block]
foreach name {u_wide_buf u_narrow_buf u_wide_gate u_narrow_gate u_source_or u_core_scan_mux u_cfg_scan_mux} {
    set inst [$block findInst u_clock_mux.$name]
    if {$inst eq "NULL"} {
        utl::error FLW 901 "clock mux cell u_clock_mux.$name is missing"
    }
    $inst setDoNotTouch 1
}
