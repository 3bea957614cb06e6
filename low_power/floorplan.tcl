# After the floorplan of release 2.1

source [file join [file dirname [info script]] ties.tcl]
source [file join [file dirname [info script]] gate_test.tcl]
source [file join [file dirname [info script]] .. flow scan_swap.tcl]
