# Clock figures for chip integration

set corner [string toupper $::env(CORNER)]
set report $::env(REPORT)
set lefs $::env(LEF_FILES)
set libraries $::env(LIB_FILES)
set def $::env(DEF)
set spef $::env(SPEF)
set sdc $::env(SDC)

proc fail {message} {
    puts stderr "integration_figures: FAIL $message"
    exit 1
}

# Check the inputs
foreach path [concat $lefs $libraries [list $def $spef $sdc]] {
    if {![file readable $path]} {
        fail "missing input $path"
    }
}
file delete $report

# Read the layout and the corner's libraries
puts "integration_figures: $corner corner, reading $def"
foreach lef $lefs {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_def $def

# Take the load of every input port from the parasitics
# This must come before the constraints, whose set_load would be counted in
# as well: the top sees only the block's own wire and pins.
puts "integration_figures: reading $spef"
read_spef $spef
set scene [sta::cmd_scene]
set port_loads {}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        continue
    }
    set wire [$net wire_capacitance $scene max]
    set low [expr {[$net pin_capacitance $scene min] + $wire}]
    set high [expr {[$net pin_capacitance $scene max] + $wire}]
    dict set port_loads $name [list [expr {$low * 1e15}] [expr {$high * 1e15}]]
}

# Time the corner with the tree built
# The mean clock arrival in the constraints needs the parasitics, and the
# port loads are timed right only after the second read.
puts "integration_figures: reading $sdc"
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# Arrival of the rising clock edge, midway between early and late
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e5} {
        fail "no clock arrival at [get_full_name $pin] (early '$early', late '$late')"
    }
    return [expr {($early + $late) / 2.0}]
}

# Smallest, mean and largest of a list
proc spread {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# Measure each clock from its port to the flops and the macros
set rows {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        fail "clock $name has [llength $sources] sources"
    }
    set port_name [get_full_name [lindex $sources 0]]
    if {![dict exists $port_loads $port_name]} {
        fail "clock $name: no net on port $port_name"
    }
    puts "integration_figures: measuring $name from port $port_name"

    # Arrival at the cells that the port drives, which is the delay of the
    # driver that the constraints put on the port
    set roots [get_pins -of_objects [get_nets $port_name] -filter "direction == input"]
    if {![llength $roots]} {
        fail "clock $name: port $port_name drives no cell"
    }
    set driver [tcl::mathfunc::max {*}[lmap pin $roots {arrival $pin}]]
    set port_slew [get_property [lindex $sources 0] slew_max_rise]
    if {![string is double -strict $port_slew]} {
        fail "clock $name: no slew at port $port_name"
    }

    # Split the rising-edge clock pins into flops and macros
    set flops {}
    set macros {}
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        set instance [$pin instance]
        if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
            foreach macro_pin [get_pins -of_objects $instance -filter "direction == input"] {
                if {[sta::is_clock $macro_pin]} {
                    lappend macros [expr {[arrival $macro_pin] - $driver}]
                }
            }
        } else {
            lappend flops [expr {[arrival $pin] - $driver}]
        }
    }
    if {![llength $flops]} {
        fail "clock $name reaches no flop"
    }
    lassign [spread $flops] low mean high
    set row [list $name [llength $flops] $driver $low $mean $high [expr {$high - $low}]]
    if {[llength $macros]} {
        lassign [spread $macros] macro_low macro_mean macro_high
        lappend row [llength $macros] $macro_low $macro_high
    } else {
        lappend row 0 - -
    }
    lappend row $port_slew {*}[dict get $port_loads $port_name]
    lappend rows $row
}
if {![llength $rows]} {
    fail "the constraints define no clock"
}

# Write the report
set header "clock     flops driver_ps  min_ps mean_ps  max_ps skew_ps macro_pins macro_min_ps macro_max_ps port_slew_ps load_min_fF load_max_fF"
set channel [open $report.new w]
puts $channel "Clock insertion at $corner, func mode"
puts $channel "layout $def"
puts $channel "parasitics $spef"
puts $channel "Insertion counts from the port to each clock pin, midway between early and late arrival."
puts $channel "driver_ps is the delay of the constraints' driver on the port, which the insertion leaves out."
puts $channel "The load is the block's own wire and pins on the port, without the constraints' set_load."
puts $channel $header
foreach row $rows {
    lassign $row name count driver low mean high skew macro_count macro_low macro_high port_slew load_low load_high
    set macro_text [expr {$macro_count ? [format "%12.1f %12.1f" $macro_low $macro_high] : [format "%12s %12s" - -]}]
    puts $channel [format "%-9s %5d %9.1f %7.1f %7.1f %7.1f %7.1f %10d %s %12.1f %11.2f %11.2f" \
        $name $count $driver $low $mean $high $skew $macro_count $macro_text $port_slew $load_low $load_high]
}
close $channel
file rename -force $report.new $report
puts "integration_figures: wrote $report"
