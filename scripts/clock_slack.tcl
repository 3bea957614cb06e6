# Worst setup and hold slack of each clock at one corner in one mode

set corner [string toupper $::env(CORNER)]
set mode $::env(MODE)
set report $::env(REPORT)

proc fail {message} {
    puts stderr "clock_slack: FAIL $message"
    exit 1
}

# Check the inputs
foreach path [concat $::env(LEF_FILES) $::env(LIB_FILES) [list $::env(DEF) $::env(SPEF) $::env(SDC)]] {
    if {![file readable $path]} {
        fail "missing input $path"
    }
}
file delete $report

# Read the layout, the corner's libraries, its parasitics and the mode's constraints
puts "clock_slack: $mode mode, $corner corner, reading $::env(DEF)"
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Take the slack and endpoint of each clock's worst path from the end-point report
proc group_slack {delay group} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -path_group $group -format end -group_path_count 1 -digits 4
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
        set words [regsub -all {\((MET|VIOLATED)\)} $line ""]
        if {[llength $words] >= 4 && [string is double -strict [lindex $words end]] && ![string is double -strict [lindex $words 0]]} {
            return [list [lindex $words end] [lindex $words 0]]
        }
    }
    fail "no $delay slack for $group in: $text"
}

set channel [open $report w]
foreach clock [lsort [lmap object [all_clocks] {get_full_name $object}]] {
    lassign [group_slack max $clock] setup setup_end
    lassign [group_slack min $clock] hold hold_end
    set line [format "%s %s %s setup %.1f hold %.1f setup_end %s hold_end %s" $mode $corner $clock $setup $hold $setup_end $hold_end]
    puts $channel $line
    puts "clock_slack: $line"
}
close $channel
