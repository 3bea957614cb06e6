# Clock tree repair of the grade

# Repair as in 1.x
source [file join [file dirname [info script]] .. flow cts_repair.tcl]

# Place the spare islands once the chains are ordered, since the spare flops
# belong to no chain, and legalize them among the placed cells
source [file join [file dirname [info script]] spares.tcl]
detailed_placement
utl::info FLW 982 "Placement violations after the spares: [check_placement -verbose]"
