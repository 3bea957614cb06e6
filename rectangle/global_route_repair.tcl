# After global routing's repair of release 3.0

# Recover power as 2.1 does, with the one-leaf links still set aside, so that
# its hold repair keeps them at their own margin. On the 3.0 database the stage
# changes cells, so it stays in the flow.
set ::recover_then_return 1
source [file join [file dirname [info script]] .. low_power recover.tcl]

# Take the checks of the scan links within one leaf net back and repair them to
# their own margin
leaf_link_checks back $::leaf_flops
puts "Hold: [llength $::leaf_flops] scan links within one leaf net repaired to $::env(SCAN_LEAF_HOLD_MARGIN)"
global_route -start_incremental
repair_timing -hold -hold_margin $::env(SCAN_LEAF_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion_post_leaf_repair.rpt
estimate_parasitics -global_routing

# Checks and figures of global routing
source [file join [file dirname [info script]] .. flow global_route_checks.tcl]
