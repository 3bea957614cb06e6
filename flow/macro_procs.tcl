# Macro placement: macro lookup, pair geometry and track snapping

# Share these with the procedures below, also where the flow sources this file inside a procedure
global block tech dbu grid die right_offset track_sets

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set grid [expr {max(1, [$tech getManufacturingGrid])}]

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Find the macros by master and instance name; flat names may use dots or slashes and escaped brackets
set payload_p {}
set payload_nc {}
set header {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ne "fakeregfile_128x64"} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {u_payload[./].*u_bank_(p|nc)_?(\d+)[./]u_ram$} $name -> bank index]
        || [regexp {u_payload[./].*\[(\d+)\][./]u_bank_(p|nc)[./]u_ram$} $name -> index bank]} {
        dict set payload_$bank $index $inst
    } elseif {[regexp {u_hdrq[./].*u_hdr_(p|np|cpl)_(\d+)[./]u_ram$} $name -> queue index]} {
        dict set header $queue $index $inst
    } else {
        utl::error FLW 921 "Macro $name is not in the floorplan"
    }
}
foreach {set count} {payload_p 8 payload_nc 8} {
    if {[dict size [set $set]] != $count} {
        utl::error FLW 922 "Found [dict size [set $set]] macros of $set, expected $count"
    }
}
foreach queue {p np cpl} {
    if {![dict exists $header $queue 0] || ![dict exists $header $queue 1]} {
        utl::error FLW 923 "Header queue $queue needs macros 0 and 1"
    }
}

# Pair geometry: a mirrored macro, the pin channel, an upright macro
set macro_master [[ord::get_db] findMaster fakeregfile_128x64]
set width [expr {[$macro_master getWidth] / double($dbu)}]
set height [expr {[$macro_master getHeight] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)
set right_offset [snap_up [expr {$width + $channel}] $site_width]

# Pairs stand back to back, the spacing rule of the obstructed layers apart and
# on the site grid, so that the channel rows keep their length. At the nearest
# site their obstructions would be 10 nm apart, which the router reports as
# spacing faults on M1 to M3.
set spacing 0
foreach obstruction [$macro_master getObstructions] {
    set spacing [expr {max($spacing, [[$obstruction getTechLayer] getSpacing])}]
}
set pair_pitch [snap_up [expr {$right_offset + $width + $spacing / double($dbu)}] $site_width]
puts [format "Macro pair: %.3f um wide, channel %.3f um, pitch %.3f um" \
    [expr {$right_offset + $width}] [expr {$right_offset - $width}] $pair_pitch]

# Collect the signal pin centres of a master in one orientation, relative to the
# lower left corner, with the tracks that each must meet. A horizontal layer's
# tracks fix a pin's y, a vertical layer's its x.
proc pin_targets {master orient} {
    global block
    set width [$master getWidth]
    set height [$master getHeight]
    set targets [dict create x {} y {}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                switch $orient {
                    R0 {}
                    MY {set x [expr {$width - $x}]}
                    MX {set y [expr {$height - $y}]}
                    R180 {set x [expr {$width - $x}]; set y [expr {$height - $y}]}
                    default {utl::error FLW 925 "No track snapping for orientation $orient"}
                }
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    dict lappend targets y [list [$layer getName] $y]
                } else {
                    dict lappend targets x [list [$layer getName] $x]
                }
            }
        }
    }
    return $targets
}

# Tracks of a layer along one axis, as a set
proc track_set {layer_name axis} {
    global block tech track_sets
    set key "$layer_name $axis"
    if {![info exists track_sets($key)]} {
        set track_grid [$block findTrackGrid [$tech findLayer $layer_name]]
        if {$track_grid eq "NULL"} {
            utl::error FLW 926 "No tracks on $layer_name for the macro pins"
        }
        set track_sets($key) [dict create]
        foreach track [expr {$axis eq "x" ? [$track_grid getGridX] : [$track_grid getGridY]}] {
            dict set track_sets($key) $track 1
        }
    }
    return $track_sets($key)
}

# Step a corner coordinate along the manufacturing grid, up or down from where
# the arrangement wants it, until every pin centre on that axis meets a track
proc snap_axis {start way targets axis} {
    global grid dbu
    set step [expr {$way eq "up" ? $grid : -$grid}]
    set position [expr {$way eq "up" ? (($start + $grid - 1) / $grid) * $grid : ($start / $grid) * $grid}]
    set checks {}
    foreach target $targets {
        lassign $target layer_name offset
        lappend checks [track_set $layer_name $axis] $offset
    }
    for {set tries 0} {$tries * $grid < 2 * $dbu} {incr tries} {
        set fits 1
        foreach {tracks offset} $checks {
            if {![dict exists $tracks [expr {$position + $offset}]]} {
                set fits 0
                break
            }
        }
        if {$fits} {
            return $position
        }
        incr position $step
    }
    return ""
}

# Place one macro at the nearest corner where its pins meet the tracks, without
# leaving the die. The macros stand on the die edges, outside the rows, which
# stop one row short of the south and north edges. Note that on the north edge
# this leaves a gap under one track pitch, since S follows the netlist and not
# the tracks.
proc place_on_tracks {inst orient x y x_way y_way} {
    global dbu die
    set master [$inst getMaster]
    set targets [pin_targets $master $orient]
    set corner {}
    foreach axis {x y} start [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] \
        way [list $x_way $y_way] size [list [$master getWidth] [$master getHeight]] \
        low [list [$die xMin] [$die yMin]] high [list [$die xMax] [$die yMax]] {
        set position [snap_axis $start $way [dict get $targets $axis] $axis]
        if {$position eq "" || $position < $low || $position + $size > $high} {
            set other [expr {$way eq "up" ? "down" : "up"}]
            set position [snap_axis $start $other [dict get $targets $axis] $axis]
        }
        if {$position eq "" || $position < $low || $position + $size > $high} {
            utl::error FLW 924 "No $axis near [expr {$start / double($dbu)}] puts the pins of [$inst getName] on tracks inside the die"
        }
        lappend corner $position
    }
    lassign $corner x_dbu y_dbu
    # Set the corner in the database: place_macro refuses a macro outside the core
    $inst setOrient $orient
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != $x_dbu || [$box yMin] != $y_dbu} {
        utl::error FLW 927 "[$inst getName] landed at ([$box xMin], [$box yMin]), not ($x_dbu, $y_dbu)"
    }
    puts [format "  %-40s %-3s %9.3f %9.3f  moved %+.3f %+.3f" [$inst getName] [$inst getOrient] \
        [expr {$x_dbu / double($dbu)}] [expr {$y_dbu / double($dbu)}] \
        [expr {$x_dbu / double($dbu) - $x}] [expr {$y_dbu / double($dbu) - $y}]]
}

# Check the placed pins against the tracks
proc check_pins {inst} {
    global block
    set off 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
        }
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set tracks [track_set [$layer getName] y]
        } else {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set tracks [track_set [$layer getName] x]
        }
        if {![dict exists $tracks $centre]} {
            incr off
        }
    }
    if {$off > 0} {
        utl::error FLW 928 "$off pins of [$inst getName] lie off the tracks of their layer"
    }
}

# Place a pair: the mirrored macro on the west, the upright one across the channel.
# Each snaps away from the channel, so the channel never narrows.
proc place_pair {left right x y y_way} {
    global right_offset
    place_on_tracks $left MY $x $y down $y_way
    place_on_tracks $right R0 [expr {$x + $right_offset}] $y up $y_way
}
