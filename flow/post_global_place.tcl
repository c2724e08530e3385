# SRAM capture flops beside their pins, scan chains by place, then the supplies of every cell added so far
source [file join [file dirname [info script]] capture_flops.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] connect_supplies.tcl]
