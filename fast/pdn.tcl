# Power grid of the 1.2 GHz grade

# Supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Feed points: VDD at x = 40i, y = 20 + 40j, and VSS 20 um off in both directions.
# Five VDD and VSS pairs every 40 um on M6 and on M7 put a VDD strap of each layer
# through every VDD feed point and a VSS strap through every VSS feed point, so each
# point sits on a crossing with its V6 cuts.
# The grade draws more current than 1.x on the same feed points, and M6 and M7 carry
# most of the drop. Five pairs of straps at the widest that the rule deck allows
# (0.64 um) take fewer tracks than seven narrow pairs, and the tracks saved go to a
# second flank on each side of the feed straps, where the current concentrates.
set feed_pitch 40.0
set pair_count 5
set pair_pitch [expr {$feed_pitch / $pair_count}]
set strap_width 0.64
set flank_count 2

# Flank the feed straps with two straps of their own net on each side, on M6 for VDD
# and on M7 for VSS. Most of the drop builds up where a feed point's current first spreads. VDD has no
# feed west of x = 40 um, so its current reaches the west edge along M6, and VSS has
# none south of y = 40 um, so its current reaches the south edge along M7. pdngen lays
# two straps of one net no closer than the spacing rule on both sides of a
# minimum-width track.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set layer [$tech findLayer M7]
set strap_gap [expr {(2 * [$layer getSpacing [expr {round($strap_width * $dbu)}]] + [$layer getWidth]) / double($dbu)}]
set flank_distance [expr {$strap_width + $strap_gap}]

# Shift the M5 pairs until none of them, with the via stacks down to the rails, comes
# near the M4 pins on the west edge or on the notch's east-facing edge at x = S/2.
# The pins reach 0.192 um into the core, and the stacks' M4 pads are nearly as wide
# as the strap.
# M5 keeps the straps of 1.x. The signal pins on M5 stand between them, and a
# wider strap is cut short at the pins, which leaves the bottom row under the
# south pins without its via stacks (3.3% at the clock root buffer in sign-off).
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set pin_depth 0.192
set clearance 0.1
set side [expr {[[[ord::get_db_block] getDieArea] xMax] / double($dbu)}]
set keep_out [list [list 0 $pin_depth] [list [expr {$side / 2 - $pin_depth}] [expr {$side / 2}]]]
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
# core, which starts one row up, and the feed points must stay on the straps.
set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($dbu)}]

# Shift the M6 straps 0.34 um south, which keeps each feed point on its strap. The
# VSS strap below the notch then ends at 104.06 um instead of 104.4 um, and the M5
# straps that pdngen extends up to it stay clear of the pins along the notch's
# north-facing edge, which start at 104.298 um.
set m6_shift 0.34

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_width -pitch $pair_pitch -offset [expr {$pair_pitch / 2 - $core_bottom - $m6_shift}]
add_pdn_stripe -grid core -layer M7 -width $strap_width -pitch $pair_pitch -offset $pair_pitch
for {set flank 1} {$flank <= $flank_count} {incr flank} {
    foreach side {-1 1} {
        set offset [expr {$feed_pitch / 2 + $side * $flank * $flank_distance}]
        add_pdn_stripe -grid core -layer M6 -width $strap_width -pitch $feed_pitch -offset [expr {$offset - $core_bottom - $m6_shift}] -nets VDD
        add_pdn_stripe -grid core -layer M7 -width $strap_width -pitch $feed_pitch -offset $offset -nets VSS
    }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at the default pitch are 34 nm apart, under the 45 nm that the rule deck wants
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Macros: M5 straps over each macro join its M4 supply pins to the M6 straps
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.5 -pitch 2.4 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Share of the M6 and M7 tracks in one 40 um period: a track is lost where a wire on
# it would come closer to a strap than the spacing rule for the strap's width
set half_pitch [expr {$pair_pitch / 2}]
set flanks {}
for {set flank 1} {$flank <= $flank_count} {incr flank} {
    lappend flanks [expr {$feed_pitch / 2 - $flank * $flank_distance}] [expr {$feed_pitch / 2 + $flank * $flank_distance}]
}
set strap_centres [dict create M6 $flanks M7 $flanks]
for {set pair 0} {$pair < $pair_count} {incr pair} {
    dict lappend strap_centres M6 [expr {$half_pitch + $pair * $pair_pitch}] [expr {($pair + 1) * $pair_pitch}]
    dict lappend strap_centres M7 [expr {($pair + 1) * $pair_pitch}] [expr {$half_pitch + ($pair + 1) * $pair_pitch}]
}
set block [ord::get_db_block]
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
