# Checks and reports after placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)
file mkdir $reports
set failures {}

# Constraints: every name found; the flow drops SDC_FILE after synthesis, so FUNC_SDC names it
log_begin $reports/sdc_reread.log
read_sdc $::env(FUNC_SDC)
log_end
set log [open $reports/sdc_reread.log r]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing)} [read $log]]
close $log
if {$unmatched > 0} {
    lappend failures "$unmatched constraints match nothing ($reports/sdc_reread.log)"
}

# Constraints: every endpoint timed and clocked, no loop. check_setup lists the
# asynchronous reset inputs' first flops too, which only set_max_delay bounds; an
# endpoint with a finite slack is bounded, so only the others count.
log_begin $reports/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
log_end
set log [open $reports/check_setup.rpt r]
set problems 0
set listing ""
foreach line [split [read $log] \n] {
    if {[regexp {^Warning: .*unconstrained endpoint} $line]} {
        set listing endpoints
    } elseif {[regexp {^Warning:} $line]} {
        set listing other
        incr problems
        puts $line
    } elseif {$listing eq "endpoints" && [regexp {^\s+(\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin slack_max] >= 1e29} {
            puts "Unconstrained endpoint: $name"
            incr problems
        }
    }
}
close $log
if {$problems > 0} {
    lappend failures "check_setup reports $problems problems ($reports/check_setup.rpt)"
}

# Placement, macros included
if {[catch {check_placement -verbose -report_file_name $reports/check_placement.rpt} message]} {
    lappend failures "check_placement: $message"
}
set die [$block getDieArea]
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
        lappend failures "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name is in [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    foreach blocked $blockages {
        if {[$box xMin] < [$blocked xMax] && [$blocked xMin] < [$box xMax]
            && [$box yMin] < [$blocked yMax] && [$blocked yMin] < [$box yMax]} {
            lappend failures "macro $name reaches into a placement blockage"
        }
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# Supply nets
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/power_grid_$net.rpt} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_wns > $reports/place_wns.rpt
report_tns >> $reports/place_wns.rpt
report_worst_slack -max >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end > $reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap input_pins fanout} > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area > $reports/place_area.rpt
puts "Slow corner, ideal clocks: WNS [format %.1f [sta::worst_slack -max]] TNS [format %.1f [sta::total_negative_slack -max]]"

source [file join [file dirname [info script]] stage_figures.tcl]
write_stage_figures place

# Views for the checks that follow
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    utl::error FLW 961 "[llength $failures] placement checks failed"
}
puts "Placement checks passed"
