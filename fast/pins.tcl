# Signal pins of the grade, where 1.0 has them

set block [ord::get_db_block]
set here [file dirname [info script]]

# Take a grid off: its wires and its supply pins
proc remove_grid {block} {
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
        }
    }
}

# Place the pins on the grid of 1.x, whose straps decide the tracks that the
# pins take, so that every pin lands where 1.0 has it
remove_grid $block
pdngen -reset
source [file join $here .. flow pdn.tcl]
pdngen
source [file join $here .. flow pins.tcl]

# Build the grade's grid again around them
remove_grid $block
pdngen -reset
source $::env(PDN_TCL)
pdngen

# Check that no supply wire on a pin's layer comes within spacing of a signal pin
set tech [ord::get_db_tech]
set clashes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set spacing [$layer getSpacing]
            foreach net_name {VDD VSS} {
                foreach swire [[$block findNet $net_name] getSWires] {
                    foreach wire [$swire getWires] {
                        if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
                            continue
                        }
                        if {[$wire xMin] < [$box xMax] + $spacing && [$wire xMax] > [$box xMin] - $spacing
                            && [$wire yMin] < [$box yMax] + $spacing && [$wire yMax] > [$box yMin] - $spacing} {
                            lappend clashes "[$bterm getName] and $net_name on [$layer getName]"
                        }
                    }
                }
            }
        }
    }
}
if {[llength $clashes] > 0} {
    utl::error FLW 983 "[llength $clashes] signal pins clash with the grade's grid, first [lindex $clashes 0]"
}
puts "Pins: placed on the grid of 1.x, clear of the grade's grid"
