# Power recovery after global routing's repair

source [file join [file dirname [info script]] .. flow stage_figures.tcl]
set block [ord::get_db_block]
set guard $::env(RECOVER_SETUP_GUARD)
set hold_margin $::env(HOLD_SLACK_MARGIN)

# Give the power at the slow corner, in all and in the clock network, with the
# clocks' own activity and the default activity elsewhere
proc power_figures {} {
    set power [sta::design_power [sta::find_corner slow]]
    return [dict create power_slow_mw [format %.3f [expr {[lindex $power 3] * 1e3}]] \
        clock_power_slow_mw [format %.3f [expr {[lindex $power 15] * 1e3}]]]
}
write_stage_figures grt_repaired [power_figures]

# Keep the hold buffers, which all sit on paths with setup slack to spare
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend hold_buffers [$inst getName]
    }
}
set_dont_touch [get_cells $hold_buffers]
puts "Recovery: [llength $hold_buffers] hold buffers kept"

# Downsize and remove buffers down to the setup guard
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $guard -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recover.rpt
estimate_parasitics -global_routing
write_stage_figures grt_recovered [power_figures]

# Mend slew, capacitance and fanout, then repair hold again at the flow's margin
global_route -start_incremental
repair_design -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
unset_dont_touch [get_cells $hold_buffers]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recover_hold.rpt
estimate_parasitics -global_routing
check_placement -verbose

# Checks and figures of global routing, unless the caller has more to do first
if {![info exists ::recover_then_return]} {
    source [file join [file dirname [info script]] .. flow global_route_checks.tcl]
}
