# Final database, DEF, netlist and parasitics of the ECO

set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Physical-only masters: no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}

# The routing obstructions of the floorplan stay in the database, not in the DEF
write_db $::env(FINAL_ODB)
set obstructions [$block getObstructions]
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
puts "eco_final: [llength $obstructions] routing obstructions left out of the DEF"
write_def $::env(FINAL_DEF)
write_verilog -remove_cells $physical $::env(FINAL_NETLIST)

# Parasitics with the kit's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FINAL_SPEF)
puts "eco_final: wrote $::env(FINAL_DEF), $::env(FINAL_NETLIST) and $::env(FINAL_SPEF)"
