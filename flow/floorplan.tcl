# Die size of the L outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {[$site getHeight] / double($dbu)}]

proc master_area {master dbu} {
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# Sum the netlist, counting each flop as the scan twin that replaces it
set logic_area 0.0
set macro_area 0.0
set macro_count 0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master $dbu]}]
        incr macro_count
        continue
    }
    set name [$master getName]
    if {[regsub {^DFF([HL])QN(x[0-9]+)} $name {SDF\1\2} twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL"} {
            set master $twin
            incr flop_count
        }
    }
    set logic_area [expr {$logic_area + [master_area $master $dbu]}]
}

# Project the placed area: repair, port buffers, taps, clock tree and hold buffers
set growth $::env(PLACED_AREA_GROWTH)
set utilization $::env(UTILIZATION_TARGET)
set placed_area [expr {$logic_area * $growth + $macro_area}]
set l_area [expr {$placed_area / $utilization}]

# The L is three quarters of the square; round the side to two rows so that S/2 lies on a row
set quantum [expr {2 * $row_height}]
set side [expr {sqrt(4.0 * $l_area / 3.0)}]
set side [expr {ceil($side / $quantum - 1e-9) * $quantum}]

# Hold the side at its RTL freeze value, so that later netlists keep the outline
if {[info exists ::env(FROZEN_SIDE)] && $::env(FROZEN_SIDE) ne ""} {
    set derived_side $side
    set side $::env(FROZEN_SIDE)
    set rows [expr {$side / $quantum}]
    if {abs($rows - round($rows)) > 1e-6} {
        utl::error FLW 902 [format "frozen S = %.3f um is not a multiple of two rows (%.2f um)" $side $quantum]
    }
}

# Side that the macro arrangement needs
set macro [$db findMaster fakeregfile_128x64]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]
set pair_width [expr {2 * $macro_width + $::env(MACRO_CHANNEL)}]
set south_pin_span 30.0
set notch_margin 30.0
set side_for_south [expr {5 * $pair_width + $south_pin_span}]
set side_for_north [expr {2 * (2 * $pair_width + $notch_margin)}]
set side_needed [expr {max($side_for_south, $side_for_north)}]

puts "Floorplan derivation"
puts [format "  scan netlist cells     %10.1f um2 (%d flops counted as scan flops)" $logic_area $flop_count]
puts [format "  placed cells           %10.1f um2 (growth %.2f)" [expr {$logic_area * $growth}] $growth]
puts [format "  macros                 %10.1f um2 (%d)" $macro_area $macro_count]
puts [format "  L area at %.0f%%          %10.1f um2" [expr {100 * $utilization}] $l_area]
puts [format "  side S                 %10.2f um" $side]
if {[info exists derived_side]} {
    puts [format "  side at %.0f%% now        %10.2f um (S frozen)" [expr {100 * $utilization}] $derived_side]
}
puts [format "  side for the macros    %10.2f um (south row %.2f, north row %.2f)" $side_needed $side_for_south $side_for_north]

if {$side < $side_needed} {
    utl::error FLW 901 [format "S = %.2f um at %.0f%% is under the %.2f um that the macro arrangement needs; rearrange the macros" $side [expr {100 * $utilization}] $side_needed]
}

# Stand the rows one row inside the south and north edges. Rows on the die edge
# put half of each rail and the cells' gate and cut shapes outside the die.
set ::env(DIE_AREA) "0 0 $side $side"
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $row_height $side [expr {$side - $row_height}]]
