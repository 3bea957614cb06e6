# Hold slack by endpoint class, from global routing to sign-off

fconfigure stdout -buffering line
proc stop {message} {
    puts stderr "hold_fall: ERROR $message"
    exit 1
}
proc progress {message} {
    puts "hold_fall: [expr {[clock seconds] - $::started}] s, $message"
}
set started [clock seconds]

# Return a setting, stopping when it is not given
proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "$name is not set"
    }
    return [string trim $::env($name)]
}
proc readable {files} {
    foreach file $files {
        if {![file readable $file]} {
            stop "cannot read $file"
        }
    }
    return $files
}

set stage [setting STAGE]
if {$stage ni {grt final signoff table}} {
    stop "STAGE is $stage, not grt, final, signoff or table"
}
set report_file [setting REPORT]
file mkdir [file dirname $report_file]
file delete $report_file

set classes {
    "scan link, QN to SI, one leaf net"
    "scan link, QN to SI, across leaf nets"
    "scan input port to SI"
    "register file write data"
    "register file address"
    "register file enable"
    "flop to flop, D"
    "input port to flop, D"
    "output port"
}

if {$stage ne "table"} {
    # Check the inputs of a timing stage
    set layout [lindex [readable [setting LAYOUT]] 0]
    set libraries [readable [setting LIB_FILES]]
    set slow_libraries {}
    if {[info exists ::env(SLOW_LIB_FILES)]} {
        set slow_libraries [readable [string trim $::env(SLOW_LIB_FILES)]]
    }
    set sdc [lindex [readable [setting SDC]] 0]
    if {$stage eq "grt"} {
        set rc_script [lindex [readable [setting RC_TCL]] 0]
    } else {
        set spef [lindex [readable [setting SPEF]] 0]
    }

    # Read the libraries, both corners where the flow timed both
    if {[llength $slow_libraries] > 0} {
        define_corners slow fast
        foreach library $slow_libraries {
            read_liberty -corner slow $library
        }
        foreach library $libraries {
            read_liberty -corner fast $library
        }
    } else {
        foreach library $libraries {
            read_liberty $library
        }
    }

    # Read the layout
    progress "$stage: reading $layout"
    if {[string match *.odb $layout]} {
        if {[catch {read_db $layout} message]} {
            stop "cannot read $layout: $message"
        }
    } else {
        foreach lef [readable [setting LEFS]] {
            read_lef $lef
        }
        if {[catch {read_def $layout} message]} {
            stop "cannot read $layout: $message"
        }
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
        stop "$layout holds no design"
    }

    # Set up the stage's parasitics and constraints. Global routing takes the
    # constraints that the flow wrote at that stage, with the port delays that
    # repair saw. The flow's final timing and sign-off read the mode's own file,
    # whose port delays count from the mean clock arrival of the timed layout.
    switch -- $stage {
        grt {
            read_sdc $sdc
            source $rc_script
            set_propagated_clock [all_clocks]
            if {![grt::have_routes]} {
                stop "$layout holds no global routes"
            }
            estimate_parasitics -global_routing
        }
        final {
            read_spef $spef
            set ::clock_tree_built 1
            read_sdc $sdc
            # Read the parasitics again, as the flow does, so that the port loads of the constraints count
            read_spef $spef
        }
        signoff {
            read_spef $spef
            set ::clock_tree_built 1
            read_sdc $sdc
            foreach clock [all_clocks] {
                if {![get_property $clock is_virtual]} {
                    set_propagated_clock $clock
                }
            }
            set_operating_conditions -analysis_type on_chip_variation
        }
    }

    # Time hold at the fast corner: the worst path to every endpoint
    set corner_options {}
    if {[llength $slow_libraries] > 0} {
        set corner_options [list -corner [sta::find_corner fast]]
    }
    progress "$stage: timing hold"
    set worst [sta::worst_slack -min {*}$corner_options]
    set slacks {}
    set starts {}
    set pins {}
    foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 {*}$corner_options] {
        set pin [$path_end pin]
        set name [sta::get_full_name $pin]
        set slack [get_property $path_end slack]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
            dict set starts $name [sta::get_full_name [get_property $path_end startpoint]]
            dict set pins $name $pin
        }
    }
    if {[dict size $slacks] == 0} {
        stop "$stage: no hold endpoint is timed"
    }
    progress "$stage: [dict size $slacks] endpoints, worst hold [format %.2f $worst] ps"

    # Class each endpoint by the start points behind it, with the procedures of
    # the hold buffer count. Those call give_up, which here raises an error that
    # names the endpoint.
    source [file join [file dirname [info script]] hold_classes.tcl]
    proc give_up {message} {
        return -code error $message
    }

    # Mark each net with the kinds of start point behind it: 1 an input port,
    # 2 a scan input port, 4 a flop or register file
    progress "$stage: tracing start points"
    set pending {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
            lappend pending [list [$bterm getNet] [expr {[string match scan_in* [$bterm getName]] ? 2 : 1}]]
        }
    }
    foreach inst [$block getInsts] {
        if {[is_macro $inst] || [is_flop $inst]} {
            foreach output [signal_outputs $inst] {
                if {[$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] 4]
                }
            }
        }
    }
    array set behind {}
    for {set index 0} {$index < [llength $pending]} {incr index} {
        lassign [lindex $pending $index] net kind
        set id [$net getId]
        set marks [expr {[info exists behind($id)] ? $behind($id) : 0}]
        if {$marks & $kind} {
            continue
        }
        set behind($id) [expr {$marks | $kind}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [is_macro $inst] || [is_flop $inst]} {
                continue
            }
            foreach output [signal_outputs $inst] {
                if {[$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $kind]
                }
            }
        }
    }

    # Follow a scan input back through buffers and delay cells to its flop or port
    proc scan_source {iterm} {
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list port [$bterm getName]]
                }
            }
            set driver NULL
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver $candidate
                }
            }
            if {$driver eq "NULL"} {
                give_up "net [$net getName] has no driver"
            }
            set inst [$driver getInst]
            if {[is_flop $inst]} {
                return [list flop $inst]
            }
            set inputs [signal_inputs $inst]
            if {[llength $inputs] != 1} {
                give_up "the scan path passes [$inst getName], a [[$inst getMaster] getName] with [llength $inputs] inputs"
            }
            set net [[lindex $inputs 0] getNet]
        }
        give_up "the scan path ends at an unconnected pin"
    }
    proc clock_net {inst} {
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            give_up "[$inst getName] has no clock net"
        }
        return [[$iterm getNet] getName]
    }

    proc endpoint_class {pin} {
        if {[$pin is_top_level_port]} {
            if {[sta::pin_direction $pin] ne "output"} {
                give_up "it is an [sta::pin_direction $pin] port"
            }
            return "output port"
        }
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {![is_macro $inst] && ![is_flop $inst]} {
            give_up "[$inst getName] is a [[$inst getMaster] getName], neither a flop nor a register file"
        }
        set kind [endpoint_kind $iterm]
        switch -- $kind {
            SI {
                lassign [scan_source $iterm] source_kind source
                if {$source_kind eq "port"} {
                    if {![string match scan_in* $source]} {
                        give_up "its scan input comes from port $source"
                    }
                    return "scan input port to SI"
                }
                if {[clock_net $source] eq [clock_net $inst]} {
                    return "scan link, QN to SI, one leaf net"
                }
                return "scan link, QN to SI, across leaf nets"
            }
            D {
                set net [$iterm getNet]
                set marks [expr {[info exists ::behind([$net getId])] ? $::behind([$net getId]) : 0}]
                if {$marks & 4} {
                    return "flop to flop, D"
                }
                if {$marks & 3} {
                    return "input port to flop, D"
                }
                give_up "it is driven from no port or register"
            }
            default {
                return "register file $kind"
            }
        }
    }

    # Write the endpoints, worst first
    progress "$stage: classing endpoints"
    set rows {}
    dict for {name slack} $slacks {
        if {[catch {endpoint_class [dict get $pins $name]} class]} {
            stop "$stage: cannot class endpoint $name: $class"
        }
        if {$class ni $classes} {
            stop "$stage: endpoint $name falls in no class ($class)"
        }
        lappend rows [list $name $class $slack [dict get $starts $name]]
    }
    set channel [open $report_file w]
    puts $channel "# stage $stage, layout $layout, worst hold $worst ps"
    foreach row [lsort -real -index 2 $rows] {
        lassign $row name class slack start
        puts $channel [join [list $name $class [format %.4f $slack] $start] \t]
    }
    close $channel
    progress "$stage: endpoints by class in $report_file"
    exit 0
}

# Read one stage's endpoints: a dict of endpoint to {class slack}
proc read_stage {file} {
    set channel [open $file r]
    set endpoints {}
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[string match "#*" $line]} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 4 || $fields eq "" || ![string is double -strict [lindex $fields 2]] || [lindex $fields 1] ni $::classes} {
            stop "$file line $number is no endpoint line: $line"
        }
        dict set endpoints [lindex $fields 0] [lrange $fields 1 2]
    }
    close $channel
    if {[dict size $endpoints] == 0} {
        stop "$file lists no endpoint"
    }
    return $endpoints
}

# Nearest-rank percentile of a list of numbers
proc percentile {values fraction} {
    set sorted [lsort -real $values]
    set rank [expr {max(1, int(ceil($fraction * [llength $sorted])))}]
    return [lindex $sorted [expr {$rank - 1}]]
}
proc figure {value} {
    return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# Compare the stages
set margin [setting MARGIN]
if {![string is double -strict $margin]} {
    stop "MARGIN is $margin, not a slack in ps"
}
set files {}
foreach name {GRT FINAL SIGNOFF} {
    lappend files [lindex [readable [setting $name]] 0]
}
lassign [lmap file $files {read_stage $file}] routed extracted signed
progress "table: [dict size $routed], [dict size $extracted] and [dict size $signed] endpoints at global routing, final and sign-off"

# Every endpoint must keep its class from stage to stage
foreach later [list $extracted $signed] {
    dict for {name entry} $later {
        if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] ne [lindex $entry 0]} {
            stop "endpoint $name is [lindex [dict get $routed $name] 0] at global routing and [lindex $entry 0] later"
        }
    }
}

# Figures of each class and of all endpoints
set near_limit [expr {$margin + 5.0}]
set rows {}
foreach class [concat $classes [list all]] {
    set counts {0 0 0}
    set worst {{} {} {}}
    set falls {}
    set near_falls {}
    foreach stage_index {0 1 2} endpoints [list $routed $extracted $signed] {
        dict for {name entry} $endpoints {
            lassign $entry endpoint_class slack
            if {$class ne "all" && $endpoint_class ne $class} {
                continue
            }
            lset counts $stage_index [expr {[lindex $counts $stage_index] + 1}]
            if {[lindex $worst $stage_index] eq "" || $slack < [lindex $worst $stage_index]} {
                lset worst $stage_index $slack
            }
        }
    }
    dict for {name entry} $routed {
        lassign $entry endpoint_class slack
        if {($class ne "all" && $endpoint_class ne $class) || ![dict exists $signed $name]} {
            continue
        }
        set fall [expr {$slack - [lindex [dict get $signed $name] 1]}]
        lappend falls $fall
        if {$slack <= $near_limit} {
            lappend near_falls $fall
        }
    }
    set largest [expr {[llength $falls] ? [tcl::mathfunc::max {*}$falls] : ""}]
    set p99 [expr {[llength $falls] ? [percentile $falls 0.99] : ""}]
    set near_largest [expr {[llength $near_falls] ? [tcl::mathfunc::max {*}$near_falls] : ""}]
    set needed [expr {$largest eq "" ? "" : 10.0 + $largest}]
    lappend rows [list $class {*}$counts {*}$worst [llength $falls] $largest $p99 [llength $near_falls] $near_largest $needed]
}

# Write the table
set channel [open $report_file w]
set lines [list "hold at FF, func: a global routing, b the flow's extraction, c sign-off; fall a - c at each endpoint timed at both" \
    "near: slack at a within 5 ps of the margin of $margin ps" "a [lindex $files 0]" "b [lindex $files 1]" "c [lindex $files 2]" "" \
    [format "%-38s %17s %7s %7s %7s %8s %8s %5s %8s %7s" class "endpoints a/b/c" "worst a" "worst b" "worst c" \
        "fall max" "fall p99" near "near max" "10+max"]]
foreach row $rows {
    lassign $row class count_a count_b count_c worst_a worst_b worst_c compared largest p99 near near_largest needed
    lappend lines [format "%-38s %17s %7s %7s %7s %8s %8s %5d %8s %7s" $class "$count_a/$count_b/$count_c" \
        [figure $worst_a] [figure $worst_b] [figure $worst_c] [figure $largest] [figure $p99] $near \
        [figure $near_largest] [figure $needed]]
}
foreach line $lines {
    puts $channel $line
    puts $line
}
close $channel

# Hold sign-off's own endpoint figures against stage c, where they are given
if {[info exists ::env(SIGNOFF_FACTS)] && [string trim $::env(SIGNOFF_FACTS)] ne ""} {
    set facts_file [lindex [readable [string trim $::env(SIGNOFF_FACTS)]] 0]
    set channel [open $facts_file r]
    set facts {}
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "min"} {
            if {![string is double -strict [lindex $fields 4]]} {
                stop "$facts_file: no slack in $line"
            }
            dict set facts [lindex $fields 5] [expr {[lindex $fields 4] * 1000.0}]
        }
    }
    close $channel
    if {[dict size $facts] == 0} {
        stop "$facts_file holds no hold slack"
    }
    set largest 0.0
    set largest_name ""
    set missing 0
    dict for {name slack} $facts {
        if {![dict exists $signed $name]} {
            incr missing
            continue
        }
        set difference [expr {abs([lindex [dict get $signed $name] 1] - $slack)}]
        if {$difference > $largest} {
            set largest $difference
            set largest_name $name
        }
    }
    set extra [expr {[dict size $signed] - ([dict size $facts] - $missing)}]
    set line [format "against sign-off's report: %d endpoints, %d of them not at c, %d at c only, largest difference %.4f ps (%s)" \
        [dict size $facts] $missing $extra $largest $largest_name]
    set channel [open $report_file a]
    puts $channel $line
    close $channel
    puts $line
}
progress "table in $report_file"
