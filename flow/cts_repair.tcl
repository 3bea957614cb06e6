# After the clock tree

set block [ord::get_db_block]
source [file join [file dirname [info script]] stage_figures.tcl]

# Collect the leaf nets of the clk tree: nets reached from the port through
# buffers and an even number of inverters, not through a clock gate, that drive
# flop clock pins
set pending [list [list [[$block findBTerm clk] getNet] 0]]
set leaves {}
while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master_name]} {
            lappend pending [list [[$inst findITerm Y] getNet] $inverted]
        } elseif {[regexp {^(INV|CKINV)} $master_name]} {
            lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        } elseif {[regexp {^(SDF|DFF)} $master_name]} {
            incr flops
        }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$flops > 0 && !$inverted && $driver ne "NULL"} {
        lappend leaves $driver
    }
}
if {[llength $leaves] == 0} {
    utl::error FLW 971 "No leaf of the clk tree drives flops"
}

# Hang the register files on the clk tree three buffers above the leaf buffer
# nearest each macro's clock pins. A feed, a copy of the buffer at that level
# beside it on its input net, drives one copy at the clock pins of each macro
# that taps there. The register file's hold time of 55 ps (derated) is far above
# a flop's, so its clock must arrive ahead of the flops that write it, and the
# write paths have the setup slack to spare. One feed a tap keeps the long wires
# to the macros off the tree, where they would slow every flop on the branch.
set macro_clock_levels 3
set macro_pins {}
foreach entry $::macro_clock_pins {
    lassign $entry iterm net_name
    if {$net_name ne "clk"} {
        utl::error FLW 972 "Register file clock pin on $net_name, not clk"
    }
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set taps {}
dict for {macro_name iterms} $macro_pins {
    set box [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest NULL
    set best 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "NULL" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set tap $nearest
    for {set level 0} {$level < $macro_clock_levels} {incr level} {
        set parent NULL
        foreach iterm [[[$tap findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set parent [$iterm getInst]
            }
        }
        if {$parent eq "NULL" || ![regexp {^BUF} [[$parent getMaster] getName]]} {
            utl::error FLW 973 "The clk tree has no buffer $macro_clock_levels levels above [$nearest getName]"
        }
        set tap $parent
    }
    dict lappend taps [$tap getName] [list $macro_name $pin_x $pin_y]
}

# Place one feed a tap point and one driver a register file
set index 0
set feeds 0
dict for {tap_name macros} $taps {
    set tap [$block findInst $tap_name]
    set master [$tap getMaster]
    set feed [odb::dbInst_create $block $master "macro_clock_feed_$feeds"]
    set feed_net [odb::dbNet_create $block "macro_clock_tap_$feeds"]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect [[$tap findITerm A] getNet]
    [$feed findITerm Y] connect $feed_net
    $feed setLocation {*}[$tap getLocation]
    $feed setPlacementStatus PLACED
    incr feeds

    foreach macro $macros {
        lassign $macro macro_name pin_x pin_y
        set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$index"]
        set net [odb::dbNet_create $block "macro_clock_$index"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed_net
        [$buffer findITerm Y] connect $net
        foreach iterm [dict get $macro_pins $macro_name] {
            $iterm connect $net
        }
        $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] $pin_y
        $buffer setPlacementStatus PLACED
        incr index
    }
}
puts "Clock tree: $index register files hung on the clk tree through $feeds feeds, $macro_clock_levels levels above the nearest of [llength $leaves] leaf nets"

# Order the scan chains by the built tree before hold repair sees them
source [file join [file dirname [info script]] scan_order.tcl]
detailed_placement

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Time the scan inputs for hold as the shift mode does. The functional
# constraints hold them at 0, so repair would never see the hold check from each
# scan input to the first flop of its chain.
set core_scan_in [get_ports -regexp {scan_in\[([0-9]|1[0-4])\]}]
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 $core_scan_in
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_in[15]}]
estimate_parasitics -placement

# Report the tree as built
report_clock_skew -setup > $::env(REPORTS_DIR)/cts_skew.rpt
report_clock_skew -hold >> $::env(REPORTS_DIR)/cts_skew.rpt
report_worst_slack -max > $::env(REPORTS_DIR)/cts_pre_repair.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/cts_pre_repair.rpt

# Set the hold checks of the scan links within one leaf net aside where they
# have a margin of their own, so that the first pass repairs every other
# endpoint to the common margin
set leaf_margin [expr {[info exists ::env(SCAN_LEAF_HOLD_MARGIN)] ? $::env(SCAN_LEAF_HOLD_MARGIN) : ""}]
if {$leaf_margin ne ""} {
    source [file join [file dirname [info script]] leaf_links.tcl]
    set leaf_flops [one_leaf_link_flops]
    leaf_link_checks aside $leaf_flops
}

# Repair setup and hold, then legalize
repair_timing_helper
if {$leaf_margin ne ""} {
    leaf_link_checks back $leaf_flops
    puts "Hold: [llength $leaf_flops] scan links within one leaf net repaired to $leaf_margin"
    repair_timing -hold -hold_margin $leaf_margin -verbose
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Figures and path reports
write_stage_figures cts
report_checks -path_delay max -group_path_count 5 -sort_by_slack -corner slow \
    -fields {slew cap input_pins fanout} > $::env(REPORTS_DIR)/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -corner fast \
    -fields {slew cap input_pins fanout} > $::env(REPORTS_DIR)/cts_hold.rpt
