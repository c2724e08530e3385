# Keep-outs around every macro; the kit needs no tap cells
set keepout $::env(NBIC_MACRO_KEEPOUT)

# Rows left shorter than 30 um (the 40 um gaps between SRAMs) are dropped: the grid can't reach them and they are routing channels.
cut_rows -halo_width_x $keepout -halo_width_y $keepout -row_min_width 30

# Global placement ignores missing rows, so the keep-out is also a placement blockage.
set block [ord::get_db_block]
set margin [expr {round($keepout * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
}
