# Layout picture of a database, for the run records
read_db $::env(NBIC_DB)
if {[catch {save_image -width 1600 $::env(NBIC_IMAGE)} message]} {
    puts "layout_image: $message"
    exit 1
}
exit
