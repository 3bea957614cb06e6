# Clock tree repair of release 2.1

# Repair as in 1.x
source [file join [file dirname [info script]] .. flow cts_repair.tcl]

# Place the spare islands once the chains are ordered, since the spare flops
# belong to no chain, and legalize them among the placed cells
source [file join [file dirname [info script]] .. fast spares.tcl]
detailed_placement
utl::info FLW 983 "Placement violations after the spares: [check_placement -verbose]"
