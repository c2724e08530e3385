# Scan flops, before the power grid
# scan_replace crashes on this kit once the grid is built. The clock mux's own flops stay plain, so they are held dont_touch meanwhile.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_clock_mux.* [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]
        && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}

scan_replace

foreach inst $held {
    $inst setDoNotTouch 0
}
utl::info FLW 940 "scan_replace left [llength $held] clock mux flops plain"
