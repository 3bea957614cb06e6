# Hand-off views in a fresh timing session

proc note {args} {
    puts "read_views: [join $args]"
}

# Read the kit's cells and the netlist
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
if {[catch {read_verilog $::env(NETLIST)} message] || [catch {link_design $::env(DESIGN)} message]} {
    note error netlist [string map {\n " "} $message]
    exit 1
}
note linked [llength [get_cells *]] cells [llength [get_nets *]] nets [llength [get_ports *]] ports

# Read the mode's constraints between markers, so that every warning they
# raise can be told from those of the libraries
if {[info exists ::env(SDC)]} {
    note begin sdc
    if {[catch {read_sdc $::env(SDC)} message]} {
        note error sdc [string map {\n " "} $message]
    }
    note end sdc [llength [all_clocks]] clocks
}

# Count the drivers without parasitics, and the loads of each one's net
if {[info exists ::env(SPEF)]} {
    note begin spef
    if {[catch {read_spef $::env(SPEF)} message]} {
        note error spef [string map {\n " "} $message]
    }
    note end spef
    with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    note begin annotation
    puts $annotation
    note end annotation
    foreach line [split $annotation \n] {
        if {[regexp {^\s+(\S+/\S+)\s*$} $line -> name]} {
            set pin [get_pins $name]
            set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
            set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
            note unannotated $name loads [expr {[llength $loads] + [llength $ports]}]
        }
    }
}

# Read the block's own timing model after the netlist is linked
if {[info exists ::env(MODEL)]} {
    if {[catch {read_liberty $::env(MODEL)} message]} {
        note error model [string map {\n " "} $message]
    } else {
        note model [llength [get_lib_cells -quiet */$::env(DESIGN)]] cells
    }
}
note done
