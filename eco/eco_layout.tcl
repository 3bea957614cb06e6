# ECO on the routed layout

set_thread_count $::env(NUM_CORES)
set reports $::env(ECO_REPORTS)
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
set dbu [$block getDbUnitsPerMicron]

# Record where every start cell stands
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "eco: [dict size $start_status] cells in the start layout"

# Take out the fillers, so that new cells find free sites
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "eco: $fillers filler cells removed"

# Routing layers and capacity as in the flow
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -start_incremental

# Apply the patch
source $::env(ECO_EDITS)
foreach inst $eco_new_insts {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $eco_new_insts] cells added"

# Join the supply pins of the new cells
global_connect

# Legalize the new cells with every start cell held where it is
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
check_placement -verbose

# Buffer the new nets whose slew or load is over its limit. Start cells may not
# change, so the repair can only add buffers.
estimate_parasitics -placement
foreach inst $held {
    $inst setDoNotTouch 1
}
repair_design
foreach inst $held {
    $inst setDoNotTouch 0
}
detailed_placement
check_placement -verbose
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
        incr added
    }
}
puts "eco: [expr {$added - [llength $eco_new_insts]}] buffers added by the repair"

# Every start cell must stand where it stood
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name] && [$inst getPlacementStatus] ne [dict get $start_status $name]} {
        incr moved
    }
}
if {$moved > 0} {
    utl::error FLW 971 "$moved start cells changed their placement status"
}

# Timing with the global route of the new nets, before repair
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Wires of every net whose pins changed are routed again: the nets that the edits
# named, and every net of a new cell
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend eco_touched_nets [$net getName]
            }
        }
    }
}
set rerouted 0
foreach name [lsort -unique $eco_touched_nets] {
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
puts "eco: wires of $rerouted nets removed"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells eco_tee_*]] \
    -group_path_count 5 > $reports/eco_grt_setup.rpt
puts [format "eco: after global route, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
write_db $::env(ECO_GRT_ODB)

# Detailed route of the open nets
detailed_route -output_drc $reports/eco_route_drc.rpt -or_seed 1 -verbose 1 -drc_report_iter_step 5
set violations 0
if {[file exists $reports/eco_route_drc.rpt]} {
    set channel [open $reports/eco_route_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "eco: $violations routing violations"
check_antennas -report_file $reports/eco_antennas.log

# Fill and supply
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_ODB)
