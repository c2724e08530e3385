# The block's timing model as one instance in a wrapper, with the mode's port budgets at its boundary
source flow/libraries.tcl
source scripts/port_slacks.tcl
set corner $::env(NBIC_CORNER)

read_corners [list $corner]
read_liberty -corner $corner $::env(NBIC_LIBERTY)
read_verilog $::env(NBIC_WRAPPER)
link_design callao_nbic_wrapper
read_sdc $::env(NBIC_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(NBIC_OUT) w]
write_port_slacks $out
puts $out END
close $out
