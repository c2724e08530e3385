# Scan chains once the flops have places, then the supplies of every cell added so far
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] connect_supplies.tcl]
