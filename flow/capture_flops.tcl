# Read-data capture flops beside their SRAM pins
# Global placement left the delay line's capture flops up to 280 um from their macro pins, between the pin and the
# bank select that reads them, and the macro outputs then drove up to 69 fF against their 64 fF limit. Each SRAM
# output drives exactly one flop, which goes to the first free row outside the macro's keep-out, under its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($::env(NBIC_MACRO_KEEPOUT) * $dbu)}]
set core [$block getCoreArea]
set moved 0

# Timing-driven global placement can leave a buffer between a macro pin and its flop; beside the pin it serves nothing
set buffers {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
        if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            lappend buffers [[[lindex $loads 0] getInst] getName]
        }
    }
}
if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
    utl::info FLW 982 "[llength $buffers] buffers removed between SRAM outputs and their flops"
}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} {
            continue
        }
        set flop [lindex $loads 0]
        if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0 || [$flop getMTerm] eq "NULL" ||
                ![regexp {^sg13g2_s?df} [[[$flop getInst] getMaster] getName]]} {
            utl::error FLW 980 "[$macro getName]/[[$iterm getMTerm] getName] must drive exactly one flop"
        }
        set inst [$flop getInst]
        set master [$inst getMaster]

        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
        set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
        if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
            set y [expr {[$box yMin] - $keepout - [$master getHeight]}]
        } else {
            set y [expr {[$box yMax] + $keepout}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
}
utl::info FLW 981 "$moved SRAM read-data capture flops placed beside their pins"
