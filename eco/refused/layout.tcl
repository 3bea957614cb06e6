# Metal-only change on the routed 1.2 layout

set_thread_count $::env(NUM_CORES)
set reports $::env(REFUSED_REPORTS)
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
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]

# Record every start cell, fillers included: master, place and status
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts "refused: [dict size $start_cells] cells in the start layout, fillers included"

# Routing layers and capacity as in the flow
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -start_incremental

# Move the pins of the used spares and of the rewired cells
source $::env(REFUSED_EDITS)
set touched [lsort -unique $::eco_touched_nets]
puts "refused: [llength $::eco_used_insts] spares used, pins moved on [llength $touched] nets"

# Route again every net whose pins changed
set rerouted 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 980 "changed net $name is not in the layout"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "refused: wires of $rerouted nets removed"
global_route -end_incremental -congestion_report_file $reports/refused_congestion.rpt

# Timing with the global route of the changed nets
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $reports/refused_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end > $reports/refused_grt_hold.rpt
puts [format "refused: after global route, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
write_db $::env(REFUSED_GRT_ODB)

# Detailed route of the open nets, with the fillers in place
detailed_route -output_drc $reports/refused_route_drc.rpt -or_seed 1 -verbose 1 -drc_report_iter_step 5
set violations 0
if {[file exists $reports/refused_route_drc.rpt]} {
    set channel [open $reports/refused_route_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "refused: $violations routing violations"
check_antennas -report_file $reports/refused_antennas.log

# Stop if any cell was added, removed, resized or moved
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        puts "refused: cell $name was added"
        incr changed
        continue
    }
    lassign [dict get $start_cells $name] master location status
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getPlacementStatus] ne $status} {
        puts "refused: cell $name changed"
        incr changed
    }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
    utl::error FLW 981 "the metal-only change touched $changed cells"
}
puts "refused: every cell of the start layout in its place, none added"
write_db $::env(REFUSED_ODB)
