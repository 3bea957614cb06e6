# Die size of the rectangle

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Take the slot of the second top, which must hold whole sites and rows
set width $::env(SLOT_WIDTH)
set height $::env(SLOT_HEIGHT)
set sites [expr {$width / $site_width}]
set rows [expr {$height / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
    utl::error FLW 905 [format "The slot %.3f x %.3f um is not %.3f um sites by %.3f um rows" $width $height $site_width $row_height]
}

# Sum the netlist, counting each flop as the scan twin that replaces it
proc master_area {master dbu} {
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set logic_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master $dbu]}]
        incr macro_count
        continue
    }
    if {[regsub {^DFF([HL])QN(x[0-9]+)} [$master getName] {SDF\1\2} twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set logic_area [expr {$logic_area + [master_area $master $dbu]}]
}

# Project the placed area as for the L: repair, port buffers, taps, clock tree
# and hold buffers
set growth $::env(PLACED_AREA_GROWTH)
set placed_area [expr {$logic_area * $growth + $macro_area}]
set die_area [expr {$width * $height}]

# Macro arrangement: the payload block of four pair columns two macros high at the
# south-west corner, the three header pairs in one row on the north edge one
# channel east of the west corner, and the south pins east of the payload block
set macro [$db findMaster fakeregfile_128x64]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)
set pair_width [expr {2 * $macro_width + $channel}]
set payload_width [expr {4 * $pair_width + 3 * $site_width}]
set header_east [expr {$channel + 3 * $pair_width}]
set macro_rows [expr {3 * $macro_height + 2 * $row_height}]
set south_pin_span 34.0

puts "Floorplan derivation"
puts [format "  slot                   %10.2f x %.2f um, %d sites by %d rows" $width $height [expr {round($sites)}] [expr {round($rows)}]]
puts [format "  scan netlist cells     %10.1f um2" $logic_area]
puts [format "  placed cells           %10.1f um2 (growth %.2f)" [expr {$logic_area * $growth}] $growth]
puts [format "  macros                 %10.1f um2 (%d)" $macro_area $macro_count]
puts [format "  utilization projected  %10.1f%%" [expr {100 * $placed_area / $die_area}]]
puts [format "  width for the macros   %10.2f um (payload block %.2f, south pins %.2f; header row to %.2f)" \
    [expr {$payload_width + $south_pin_span}] $payload_width $south_pin_span $header_east]
puts [format "  height for the macros  %10.2f um (payload block and header row with a channel)" [expr {$macro_rows + $channel}]]

if {$payload_width + $south_pin_span > $width || $header_east > $width || $macro_rows + $channel > $height} {
    utl::error FLW 906 "The macro arrangement does not fit the slot"
}

# Stand the rows one row inside the south and north edges. Rows on the die edge
# put half of each rail and the cells' gate and cut shapes outside the die.
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $row_height $width [expr {$height - $row_height}]]
