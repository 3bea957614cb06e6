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

# Hang each register file on the tree beside the leaf buffer nearest its clock
# pins: a copy of that buffer on the same input net, placed at the pins, so that
# the macro is clocked with the flops around it
set macro_pins {}
foreach entry $::macro_clock_pins {
    lassign $entry iterm net_name
    if {$net_name ne "clk"} {
        utl::error FLW 972 "Register file clock pin on $net_name, not clk"
    }
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set index 0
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
    set master [$nearest getMaster]
    set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$index"]
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] $pin_y
    $buffer setPlacementStatus PLACED
    incr index
}
puts "Clock tree: $index register files hung on the clk tree beside [llength $leaves] leaf nets"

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

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Figures and path reports
write_stage_figures cts
report_checks -path_delay max -group_path_count 5 -sort_by_slack -corner slow \
    -fields {slew cap input_pins fanout} > $::env(REPORTS_DIR)/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -corner fast \
    -fields {slew cap input_pins fanout} > $::env(REPORTS_DIR)/cts_hold.rpt
