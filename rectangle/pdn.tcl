# Power grid of the rectangle

# Supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Feed points of the second top's bump grid, from the die's south-west corner:
# VDD at (10 + 40i, 30 + 40j) um and VSS at (30 + 40i, 10 + 40j) um.
# Five VDD and VSS pairs every 40 um on M6 and M7, at the widest strap that the
# rule deck allows, put a strap of each net through each of its feed points, so
# every point sits on a crossing with its V6 cuts.
set feed_pitch 40.0
set vdd_x 10.0
set vdd_y 30.0
set vss_x 30.0
set vss_y 10.0
set pair_count 5
set pair_pitch [expr {$feed_pitch / $pair_count}]
set strap_width 0.64
set flank_count 2

# Flank the feed straps with two straps of their own net on each side, on M7 for
# VDD and on M6 for VSS. VDD has no feed row within 30 um of the south edge and
# 25 um of the north edge, so its current runs there along M7. VSS has no feed
# column within 30 um of the west and east edges, so its current runs there along
# M6. pdngen lays two straps of one net no closer than the spacing rule on both
# sides of a minimum-width track.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set layer [$tech findLayer M7]
set strap_gap [expr {(2 * [$layer getSpacing [expr {round($strap_width * $dbu)}]] + [$layer getWidth]) / double($dbu)}]
set flank_distance [expr {$strap_width + $strap_gap}]

# Shift the M5 pairs until none of them, with the via stacks down to the rails,
# comes near the M4 pins of the west and east edges, which reach 0.192 um into
# the core
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set pin_depth 0.192
set clearance 0.1
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set keep_out [list [list 0 $pin_depth] [list [expr {$width - $pin_depth}] $width]]
set m5_offset ""
for {set step 0} {$step * 0.01 < $m5_pitch && $m5_offset eq ""} {incr step} {
    set offset [expr {$m5_width / 2 + $pin_depth + $clearance + $step * 0.01}]
    set clear 1
    foreach zone $keep_out {
        lassign $zone low high
        set pair [expr {floor(($low - $offset) / $m5_pitch)}]
        foreach k [list $pair [expr {$pair + 1}]] {
            set left [expr {$offset + $k * $m5_pitch - $m5_width / 2}]
            set right [expr {$left + 2 * $m5_width + $m5_spacing}]
            if {$right > $low - $clearance && $left < $high + $clearance} {
                set clear 0
            }
        }
    }
    if {$clear} {
        set m5_offset [format %.3f $offset]
    }
}
if {$m5_offset eq ""} {
    utl::error FLW 942 "No M5 strap offset keeps the grid clear of the M4 pins"
}
puts "M5 pairs from x = $m5_offset um"

# Count the M6 offsets from the die's south edge. pdngen counts them from the
# core, which starts one row up.
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Start each pair with VDD on the VDD feed lines; VSS follows half a pair pitch on
set m6_offset [expr {fmod($vdd_y, $pair_pitch)}]
set m7_offset [expr {fmod($vdd_x, $pair_pitch)}]
if {abs(fmod($vss_y - $vdd_y + $feed_pitch, $pair_pitch) - $pair_pitch / 2) > 1e-6
    || abs(fmod($vss_x - $vdd_x + $feed_pitch, $pair_pitch) - $pair_pitch / 2) > 1e-6} {
    utl::error FLW 943 "The VSS feed lines do not lie half a pair pitch from the VDD lines"
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_width -pitch $pair_pitch -offset [expr {$m6_offset - $core_bottom}]
add_pdn_stripe -grid core -layer M7 -width $strap_width -pitch $pair_pitch -offset $m7_offset
set flanks {}
for {set flank 1} {$flank <= $flank_count} {incr flank} {
    foreach side {-1 1} {
        set shift [expr {$side * $flank * $flank_distance}]
        add_pdn_stripe -grid core -layer M6 -width $strap_width -pitch $feed_pitch -offset [expr {$vss_y + $shift - $core_bottom}] -nets VSS
        add_pdn_stripe -grid core -layer M7 -width $strap_width -pitch $feed_pitch -offset [expr {$vdd_x + $shift}] -nets VDD
        dict lappend flanks M6 [expr {$vss_y + $shift}]
        dict lappend flanks M7 [expr {$vdd_x + $shift}]
    }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at the default pitch are 34 nm apart, under the 45 nm that the rule deck wants
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Macros: M5 straps over each macro join its M4 supply pins to the M6 straps.
# The straps keep 1.2 um from both long edges of a register file, because routes
# that cross the register files on M6 drop into the pin channels there, and on
# the trial routes their vias met the straps' own V5 and V6 stacks 0.45 um inside
# the pin edge.
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.5 -pitch 2.4 -offset 1.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Share of the M6 and M7 tracks in one 40 um period: a track is lost where a wire on
# it would come closer to a strap than the spacing rule for the strap's width
set strap_centres $flanks
for {set strap 0} {$strap < 2 * $pair_count} {incr strap} {
    dict lappend strap_centres M6 [expr {$m6_offset + $strap * $pair_pitch / 2}]
    dict lappend strap_centres M7 [expr {$m7_offset + $strap * $pair_pitch / 2}]
}
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set track_grid [$block findTrackGrid $layer]
    set tracks [expr {[$layer getDirection] eq "VERTICAL" ? [$track_grid getGridX] : [$track_grid getGridY]}]
    set reach [expr {$strap_width / 2 + ([$layer getSpacing [expr {round($strap_width * $dbu)}]] + [$layer getWidth] / 2.0) / $dbu}]
    set counted 0
    set lost 0
    foreach track $tracks {
        set position [expr {$track / double($dbu)}]
        if {$position >= $feed_pitch} {
            break
        }
        incr counted
        foreach centre [dict get $strap_centres $layer_name] {
            set distance [expr {abs(fmod($position - $centre + 1.5 * $feed_pitch, $feed_pitch) - $feed_pitch / 2)}]
            if {$distance < $reach} {
                incr lost
                break
            }
        }
    }
    set share [expr {100.0 * $lost / $counted}]
    puts [format "Grid on %s: %d of every %d tracks, %.1f%%" $layer_name $lost $counted $share]
    if {$share > 30.0} {
        utl::error FLW 941 [format "The grid takes %.1f%% of the %s tracks, over 30%%" $share $layer_name]
    }
}
