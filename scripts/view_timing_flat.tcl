# Flat timing of the final database in one mode at one corner, under the mode's constraints as signed off
source flow/libraries.tcl
source scripts/port_slacks.tcl
set corner $::env(NBIC_CORNER)

read_corners [list $corner]
read_db $::env(NBIC_DB)
read_extraction $::env(NBIC_SPEF) $corner
set ::clock_tree_built 1
read_sdc constraints/$::env(NBIC_MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(NBIC_SDC_OUT)

# write_timing_model leaves the derates out of the model, so both sides are compared without them
unset_timing_derate

# Clock arrival at each budget's reference pin
set out [open $::env(NBIC_OUT) w]
set file [open $::env(NBIC_SDC_OUT)]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $file]]]
close $file
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    set pin [get_pins $name]
    puts $out "REFERENCE $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}
write_port_slacks $out
puts $out END
close $out
