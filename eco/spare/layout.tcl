# Spare cells and setup recovery on the routed 1.1 layout

set_thread_count $::env(NUM_CORES)
set reports $::env(SPARE_REPORTS)
file mkdir $reports

# Libraries by corner, as the final timing reads them
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $::env(START_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Record every start cell: master, place and status
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts "spare: [dict size $start_cells] cells in the start layout"

# Read the cells that the 1.1 change added
set change [dict create]
set channel [open $::env(CHANGE_CELLS) r]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} {
        dict set change [lindex $line 0] [lindex $line 1]
    }
}
close $channel
foreach name [dict keys $change] {
    if {[$block findInst $name] eq "NULL"} {
        utl::error FLW 972 "cell $name of the 1.1 change is not in the start layout"
    }
}
puts "spare: [dict size $change] cells of the 1.1 change"

# Take out the fillers, so that new cells find free sites
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "spare: $fillers filler cells removed"

# Routing layers and capacity as in the flow
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -start_incremental

# Time the start layout with its extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(START_SPEF)
}
puts [format "spare: start, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

set rewired {}
set loads_moved {}

# A 1.0 net that the 1.1 change tapped with its logic keeps its old loads, and
# the new loads move behind a buffer beside the driver, where the driver has
# little setup slack left. The 1.1 patch buffered such taps only below 120 ps of
# 1.0 slack, and a long tap on a net above that ate most of its margin.
set isolate_slack $::env(ISOLATE_SLACK_PS)
set isolated {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver ""
    set change_loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[dict exists $change [$inst getName]] && ![string match BUF* [[$inst getMaster] getName]]} {
            lappend change_loads $iterm
        }
    }
    if {$driver eq "" || $change_loads eq {} || [dict exists $change [[$driver getInst] getName]]} {
        continue
    }
    set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set slack [get_property $driver_pin slack_max]
    if {$slack eq "INF" || $slack >= $isolate_slack} {
        continue
    }
    set pins {}
    foreach iterm $change_loads {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set place [$driver getAvgXY]
    set buffer [insert_buffer -buffer_cell $::env(ISOLATE_BUFFER) -load_pins $pins \
        -location [list [expr {[lindex $place 1] / double($dbu)}] [expr {[lindex $place 2] / double($dbu)}]] \
        -buffer_name recover_tap -net_name recover_tap_net]
    lappend isolated [$buffer getName]
    lappend loads_moved [$net getName]
    foreach iterm $change_loads {
        lappend rewired [[$iterm getInst] getName]
    }
    puts [format "spare: %s, %.1f ps at its driver, %d new loads behind %s" [$net getName] $slack [llength $change_loads] [$buffer getName]]
}
puts "spare: [llength $isolated] taps of the 1.1 change moved behind a buffer"
set channel [open $reports/rewired.txt w]
foreach name [lsort -unique $rewired] {
    puts $channel $name
}
close $channel

# Size the logic cells of the 1.1 change and the new buffers, every other cell
# held. The new registers stay as they are, so that the clock tree keeps its sinks.
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([dict exists $change $name] && ![string match SDF* [dict get $change $name]]) || $name in $isolated} {
        lappend free $inst
    } else {
        $inst setDoNotTouch 1
    }
}
puts "spare: [llength $free] cells free to size"
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -sequence size,vt_swap -skip_last_gasp
puts [format "spare: after sizing, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# Record the resized cells
set resized {}
set channel [open $reports/resized.txt w]
foreach inst $free {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        set before [lindex [dict get $start_cells $name] 0]
        set after [[$inst getMaster] getName]
        if {$before ne $after} {
            lappend resized $name
            puts $channel "$name $before $after"
        }
    }
}
close $channel
puts "spare: [llength $resized] cells of the 1.1 change resized"

# Spares by island, each input on the island's tie cell
proc read_table {path} {
    set channel [open $path r]
    set rows {}
    set header {}
    foreach line [split [read $channel] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line ","]
        if {$header eq {}} {
            set header $fields
            continue
        }
        set row [dict create]
        foreach key $header value $fields {
            dict set row $key $value
        }
        lappend rows $row
    }
    close $channel
    return $rows
}

set mix [read_table $::env(SPARE_MIX)]
set islands [read_table $::env(SPARE_ISLANDS)]
set spares {}
set tie_nets {}
foreach island $islands {
    set name [dict get $island island]
    set x [dict get $island x_um]
    set y [dict get $island y_um]
    set tie_net [odb::dbNet_create $block spare_${name}_tie_net]
    lappend tie_nets [$tie_net getName]
    set cells_of_island {}
    foreach row $mix {
        set kind [dict get $row kind]
        set master [$db findMaster [dict get $row cell]]
        if {$master eq "NULL"} {
            utl::error FLW 973 "no master [dict get $row cell] for spare kind $kind"
        }
        for {set index 0} {$index < [dict get $row per_island]} {incr index} {
            set cell_name [expr {$kind eq "tie" ? "spare_${name}_tie" : "spare_${name}_${kind}_$index"}]
            set inst [odb::dbInst_create $block $master $cell_name]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            lappend cells_of_island $inst
            lappend spares $inst
        }
    }

    # Tie every signal input of the island's spares to its tie cell
    foreach inst $cells_of_island {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal] && [string match *_tie [$inst getName]]} {
                $iterm connect $tie_net
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
    }
}
puts "spare: [llength $spares] spare and tie cells in [llength $islands] islands"

# Join the supply pins of the new cells
global_connect

# Legalize the new and resized cells with every other start cell held where it is
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name] && $name ni $resized} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Every start cell but the resized ones must stand where it stood
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        continue
    }
    lassign [dict get $start_cells $name] master location status
    if {[$inst getLocation] ne $location || [$inst getPlacementStatus] ne $status} {
        if {$name ni $resized} {
            utl::error FLW 974 "start cell $name moved"
        }
        lappend moved $name
    }
}
puts "spare: [llength $moved] resized cells moved by the legalizer"
set channel [open $reports/added.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        puts $channel "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $channel

# The 1.1 change routed new wires beside the slowest 1.0 nets, and the coupling
# took 0.4 ps from the 1.0 worst path (u_arbiter.g_stream[1].u_active_gate).
# Those nets are routed again with twice the spacing. A trial run keeps the
# rule only on the nets whose route does not grow with it.
set spaced {}
set channel [open $::env(SPACED_NETS) r]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 1} {
        lappend spaced [lindex $line 0]
    }
}
close $channel
create_ndr -name recover_spacing -spacing *2
set spaced_length [dict create]
foreach name $spaced {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 975 "net $name to space is not in the layout"
    }
    if {[$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} {
        continue
    }
    dict set spaced_length $name [[$net getWire] getLength]
    assign_ndr -ndr recover_spacing -net $name
}
puts "spare: [dict size $spaced_length] of the slowest 1.0 nets get twice the spacing"

# Wires of every net whose pins changed are routed again: the nets of new and
# resized cells, the nets whose new loads moved behind a buffer, and the
# spaced nets
set touched [concat $loads_moved [dict keys $spaced_length]]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || $name in $resized} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend touched [$net getName]
            }
        }
    }
}
set rerouted 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "spare: wires of $rerouted nets removed"
global_route -end_incremental -congestion_report_file $reports/spare_congestion.rpt

# Timing with the global route of the changed nets
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $reports/spare_grt_setup.rpt
puts [format "spare: after global route, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
write_db $::env(SPARE_GRT_ODB)

# Detailed route of the open nets
detailed_route -output_drc $reports/spare_route_drc.rpt -or_seed 1 -verbose 1 -drc_report_iter_step 5
set violations 0
if {[file exists $reports/spare_route_drc.rpt]} {
    set channel [open $reports/spare_route_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "spare: $violations routing violations"

# Record the length of each spaced net before and after
set channel [open $reports/spaced_lengths.txt w]
dict for {name before} $spaced_length {
    puts $channel "$name $before [[[$block findNet $name] getWire] getLength]"
}
close $channel
check_antennas -report_file $reports/spare_antennas.log

# Fill and supply
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(SPARE_ODB)
