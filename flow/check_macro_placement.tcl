# Legality of the macros and fixed cells of a floorplan, before anything else is placed
read_db $::env(NBIC_DB)
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "check_placement on the macros and fixed cells, $removed movable cells left out"
check_placement -verbose
puts "macro placement legal"
