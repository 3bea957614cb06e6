# Before global routing of release 3.0

source [file join [file dirname [info script]] .. flow global_route_setup.tcl]

# Set the hold checks of the scan links within one leaf net aside for the
# router's repair, which works to the common margin
source [file join [file dirname [info script]] .. flow leaf_links.tcl]
set ::leaf_flops [one_leaf_link_flops]
leaf_link_checks aside $::leaf_flops
