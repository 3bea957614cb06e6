# After detailed routing of release 3.0

# Count the violations in the router's report
proc violations_left {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report r]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# Route the nets of the violations again while any are left. The router stops a
# call that no longer converges, and a new call keeps every sound wire, so the
# wires of the nets named in the report are taken out first. On the trial layouts
# the last faults lay where routes over the register files drop into the pin
# channels.
proc violating_nets {report} {
    set nets {}
    set channel [open $report r]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
        if {$name ni {VDD VSS} && $name ni $nets} {
            lappend nets $name
        }
    }
    close $channel
    return $nets
}
set block [ord::get_db_block]
set report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]

# Take out hold buffers that the routed wires no longer need on paths below the
# setup margin. Global routing's estimate put the fast clock at the credit input
# registers about 30 ps later than the routed tree does, so its hold repair
# delayed those input paths past the setup goal. A buffer goes only when every
# path through it keeps the hold margin at the fast corner without its delay.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 5_route_repair.spef]
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set setup_margin $::env(ROUTE_SETUP_MARGIN)
set hold_margin $::env(ROUTE_HOLD_MARGIN)
set candidates {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -slack_max $setup_margin] {
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {[regexp {^(hold[0-9]+)/A$} $pin -> name] && $name ni $candidates} {
            lappend candidates $name
        }
    }
}
set removed {}
set nets {}
foreach name $candidates {
    set hold_path [find_timing_paths -path_delay min -corner fast -through [get_pins $name/A]]
    set arrival [dict create]
    foreach point [get_property $hold_path points] {
        dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set delay [expr {[dict get $arrival $name/Y] - [dict get $arrival $name/A]}]
    set slack [get_property $hold_path slack]
    set keep [expr {$slack - $delay < $hold_margin}]
    puts [format "Route: %s on a path below the setup margin, hold %.1f ps at FF, %.1f ps without it, %s" \
        $name $slack [expr {$slack - $delay}] [expr {$keep ? "kept" : "removed"}]]
    if {!$keep} {
        set inst [$block findInst $name]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend nets [$net getName]
            }
        }
        lappend removed $name
    }
}
if {[llength $removed] > 0} {
    global_route -start_incremental
    remove_buffers {*}$removed
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
}
puts "Route: [llength $removed] of [llength $candidates] hold buffers below the setup margin removed"

set left [violations_left $report]
for {set pass 1} {$pass <= 3 && $left > 0} {incr pass} {
    set nets [violating_nets $report]
    puts "Route: $left violations left, [llength $nets] nets routed again (pass $pass)"
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route {*}$::all_args
    set left [violations_left $report]
}
puts "Route: $left violations left"

source [file join [file dirname [info script]] .. flow detail_route_checks.tcl]
