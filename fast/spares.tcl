# Spare islands of the grade

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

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

# Place each island's spares at its grid point, every input on the island's tie cell
set mix [read_table $::env(SPARE_MIX)]
set islands [read_table $::env(SPARE_ISLANDS)]
set spares 0
foreach island $islands {
    set name [dict get $island island]
    set x [expr {round([dict get $island x_um] * $dbu)}]
    set y [expr {round([dict get $island y_um] * $dbu)}]
    set tie_net [odb::dbNet_create $block spare_${name}_tie_net]
    set cells_of_island {}
    foreach row $mix {
        set kind [dict get $row kind]
        set master [$db findMaster [dict get $row cell]]
        if {$master eq "NULL"} {
            utl::error FLW 981 "No master [dict get $row cell] for spare kind $kind"
        }
        for {set index 0} {$index < [dict get $row per_island]} {incr index} {
            set cell_name [expr {$kind eq "tie" ? "spare_${name}_tie" : "spare_${name}_${kind}_$index"}]
            set inst [odb::dbInst_create $block $master $cell_name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend cells_of_island $inst
            incr spares
        }
    }
    foreach inst $cells_of_island {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal] || ([$iterm isOutputSignal] && [string match *_tie [$inst getName]])} {
                $iterm connect $tie_net
            }
        }
    }
}
global_connect

# Keep repair off the spare gates. The spare flops stay free, because the clock
# tree builder stops on a register that it may not touch.
set kept 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        incr kept
    }
}
puts "Spares: $spares cells in [llength $islands] islands, $kept of them kept from repair"
