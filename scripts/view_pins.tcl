# Pins, supplies and obstructions of a LEF abstract, read beside the kit's technology LEF, in microns
read_lef $::env(NBIC_TECH_LEF)
read_lef $::env(NBIC_LEF)

set master [[ord::get_db] findMaster $::env(NBIC_MACRO)]
if {$master eq "NULL"} {
    error "$::env(NBIC_LEF) has no macro $::env(NBIC_MACRO)"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc microns {box} {
    global dbu
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {double($value) / $dbu}] }
}

set out [open $::env(NBIC_OUT) w]
puts $out "SIZE [format %.3f [expr {double([$master getWidth]) / $dbu}]] [format %.3f [expr {double([$master getHeight]) / $dbu}]]"
foreach term [$master getMTerms] {
    set name [$term getName]
    puts $out "PIN $name [$term getIoType] [$term getSigType]"
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            puts $out "RECT $name [[$box getTechLayer] getName] [microns $box]"
        }
    }
}
foreach box [$master getObstructions] {
    puts $out "OBS [[$box getTechLayer] getName] [microns $box]"
}
close $out
