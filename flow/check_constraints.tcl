# Constraints of every mode on a placed database: each object found, no unconstrained endpoint
source flow/libraries.tcl
read_corners slow
read_db $::env(NBIC_DB)
puts "NBIC-CHECK begin $::env(NBIC_MODE)"
read_sdc constraints/$::env(NBIC_MODE).sdc
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
puts "NBIC-CHECK end $::env(NBIC_MODE)"
