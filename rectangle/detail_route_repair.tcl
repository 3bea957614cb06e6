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
