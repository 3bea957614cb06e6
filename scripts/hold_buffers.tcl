# Hold buffers by class

if {![info exists ::env(LAYOUT)] || ![info exists ::env(REPORT)]} {
    puts stderr "usage: LAYOUT=final.odb|final.def \[LEFS='TECH.lef CELLS.lef..'\] REPORT=hold_buffers.txt openroad -exit hold_buffers.tcl"
    exit 2
}
set layout $::env(LAYOUT)
proc give_up {message} {
    puts stderr "hold_buffers: ERROR $message"
    exit 1
}

# Read the layout
if {![file readable $layout]} {
    give_up "cannot read $layout"
}
if {[string match *.odb $layout]} {
    if {[catch {read_db $layout} message]} {
        give_up "cannot read $layout: $message"
    }
} else {
    if {![info exists ::env(LEFS)]} {
        give_up "a DEF needs LEFS"
    }
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    if {[catch {read_def $layout} message]} {
        give_up "cannot read $layout: $message"
    }
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    give_up "$layout holds no design"
}
set dbu [$block getDbUnitsPerMicron]
puts "hold_buffers: read $layout"

source [file join [file dirname [info script]] hold_classes.tcl]

# Classify each hold buffer by the endpoints behind it
set classes $hold_classes
foreach class $classes {
    dict set buffers $class 0
    dict set area $class 0.0
    dict set sinks $class {}
}
set hold_count 0
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        incr cell_count
        set cell_area [expr {$cell_area + $master_area}]
    }
    if {![is_hold_buffer $inst]} {
        continue
    }
    incr hold_count
    lassign [hold_class $inst] class reached
    dict incr buffers $class
    dict set area $class [expr {[dict get $area $class] + $master_area}]
    dict set sinks $class [concat [dict get $sinks $class] [dict keys $reached]]
}

# Write the table
set report [open $::env(REPORT) w]
set line [format "%-28s %8s %8s %10s" class buffers sinks "area (um2)"]
puts $report $line
puts $line
set classified 0
set classified_area 0.0
foreach class $classes {
    set count [dict get $buffers $class]
    set line [format "%-28s %8d %8d %10.2f" $class $count [llength [lsort -unique [dict get $sinks $class]]] [dict get $area $class]]
    puts $report $line
    puts $line
    incr classified $count
    set classified_area [expr {$classified_area + [dict get $area $class]}]
}
set line [format "%-28s %8d %8s %10.2f" "all hold buffers" $classified "" $classified_area]
puts $report $line
puts $line
set line [format "cells %d, %.0f um2 without fillers and taps; hold buffers %.1f%% of the cells" \
    $cell_count $cell_area [expr {100.0 * $classified / max($cell_count, 1)}]]
puts $report $line
puts $line
close $report
if {$classified != $hold_count} {
    give_up "$hold_count hold buffers, $classified classified"
}
puts "hold_buffers: $hold_count hold buffers in [llength $classes] classes, table in $::env(REPORT)"
