# Floorplan and scan check of the placed design

foreach name {LEFS DEF CONFIG} {
    if {![info exists ::env($name)]} {
        puts stderr "usage: LEFS='TECH.lef CELLS.lef..' DEF=placed.def CONFIG=flow/config.mk openroad -exit check_floorplan.tcl"
        exit 2
    }
}

# Settings of the flow, as config.mk and the files that it includes export them
proc config_lines {path} {
    if {[catch {open $path r} config_file]} {
        puts "FAIL settings: cannot read $path"
        exit 1
    }
    set lines {}
    foreach line [split [read $config_file] "\n"] {
        if {[regexp {^include\s+(.*?)\s*$} $line -> included]} {
            set included [string map [list {$(dir $(lastword $(MAKEFILE_LIST)))} "[file dirname $path]/"] $included]
            if {[string first {$(} $included] >= 0} {
                puts "FAIL settings: cannot resolve '$line' in $path"
                exit 1
            }
            lappend lines {*}[config_lines $included]
        } else {
            lappend lines $line
        }
    }
    close $config_file
    return $lines
}
set config_text [join [config_lines $::env(CONFIG)] "\n"]

# Take the last assignment, and one with ?= only where none came before, as make does
proc has_setting {name} {
    global config_text
    return [regexp -line "^(?:override\\s+)?export\\s+$name\\s*\\??=" $config_text]
}
proc setting {name} {
    global config_text
    set value ""
    set found 0
    foreach {line operator text} [regexp -all -inline -line "^(?:override\\s+)?export\\s+$name\\s*(\\??=)\\s*(.*?)\\s*$" $config_text] {
        if {$operator eq "=" || !$found} {
            set value $text
        }
        set found 1
    }
    if {!$found} {
        puts "FAIL settings: $name is not set in $::env(CONFIG)"
        exit 1
    }
    return $value
}
set target [setting UTILIZATION_TARGET]
set chain_count [setting SCAN_CHAINS]
set min_layer [setting MIN_ROUTING_LAYER]
set max_layer [setting MAX_ROUTING_LAYER]
set min_channel 14.0
set tree_allowance 0.10

# Outline: the slot of a rectangle where the settings give one, else the L
if {[has_setting SLOT_WIDTH] || [has_setting SLOT_HEIGHT]} {
    set outline rectangle
    set slot_width [setting SLOT_WIDTH]
    set slot_height [setting SLOT_HEIGHT]
    if {![string is double -strict $slot_width] || ![string is double -strict $slot_height]} {
        puts "FAIL settings: slot '$slot_width' x '$slot_height' in $::env(CONFIG) is not a size in um"
        exit 1
    }
} else {
    set outline L
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set failures 0
proc report {name ok detail} {
    global failures
    puts [format "%s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

# Outline: a square die with its northeast quarter for the cipher, or exactly the rectangle's slot
set die [$block getDieArea]
if {$outline eq "rectangle"} {
    set die_width [$die xMax]
    set die_height [$die yMax]
    set slot_width [expr {round($slot_width * $dbu)}]
    set slot_height [expr {round($slot_height * $dbu)}]
    report outline [expr {[$die xMin] == 0 && [$die yMin] == 0 && $die_width == $slot_width && $die_height == $slot_height}] \
        [format "die %.3f x %.3f um, slot %.3f x %.3f um, no notch" [um [$die dx]] [um [$die dy]] [um $slot_width] [um $slot_height]]
    set outline_area [expr {[um $die_width] * [um $die_height]}]
} else {
    set side [$die xMax]
    set notch [expr {$side / 2}]
    set die_width $side
    set die_height $side
    report outline [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die yMax] == $side}] \
        [format "die %.3f x %.3f um, notch from (%.3f, %.3f)" [um [$die dx]] [um [$die dy]] [um $notch] [um $notch]]
    set outline_area [expr {0.75 * [um $side] * [um $side]}]
}
proc in_notch {box} {
    global notch
    return [expr {[$box xMax] > $notch && [$box yMax] > $notch}]
}
proc beyond_die {box} {
    global die_width die_height
    return [expr {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $die_width || [$box yMax] > $die_height}]
}

# Cells and macros, without the fillers and decaps that fill the rows after routing
set cell_area 0.0
set macro_area 0.0
set macros {}
set in_notch {}
set beyond {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {$outline eq "L" && [in_notch [$inst getBBox]]} {
        lappend in_notch [$inst getName]
    }
    if {$outline eq "rectangle" && [beyond_die [$inst getBBox]]} {
        lappend beyond [$inst getName]
    }
}

# Utilization of the outline: the placed cells leave room for the clock tree and hold buffers
set utilization [expr {($cell_area + $macro_area) / $outline_area}]
report utilization [expr {$utilization <= $target + 0.005 && $utilization >= $target - $tree_allowance}] \
    [format "%.1f%% of the %s (%.0f um2 cells, %.0f um2 macros, %.0f um2), %.1f%% left of the %.0f%% for the tree and hold buffers" \
        [expr {100 * $utilization}] $outline $cell_area $macro_area $outline_area [expr {100 * ($target - $utilization)}] [expr {100 * $target}]]

# Notch: no cell, row, pin or supply wire; placement and routing blocked.
# The rectangle has no notch: every cell inside the die, and nothing blocked.
if {$outline eq "L"} {
    report notch-cells [expr {[llength $in_notch] == 0}] "[llength $in_notch] instances in the notch [lrange $in_notch 0 4]"
} else {
    report die-cells [expr {[llength $beyond] == 0}] "[llength $beyond] instances beyond the die [lrange $beyond 0 4]"
}
# A row's rails are centred on its edges, so a row may not end on the notch's
# south edge or on the die's south and north edges either
set rows_in_notch 0
set rows_on_edge 0
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set shortest_row 1e9
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$outline eq "L" && [$box xMax] > $notch && [$box yMax] >= $notch} {
        incr rows_in_notch
    }
    if {[um [$box yMin]] < $row_height - 1e-6 || [um [expr {$die_height - [$box yMax]}]] < $row_height - 1e-6} {
        incr rows_on_edge
    }
    set shortest_row [expr {min($shortest_row, [um [$box dx]])}]
}
if {$outline eq "L"} {
    report notch-rows [expr {$rows_in_notch == 0}] "$rows_in_notch rows reach into the notch or end on its south edge"
}
report edge-rows [expr {$rows_on_edge == 0}] [format "%d rows closer than one row (%.2f um) to the south or north edge" \
    $rows_on_edge $row_height]
if {$outline eq "rectangle"} {
    set blockages [llength [$block getBlockages]]
    set obstructions [llength [$block getObstructions]]
    report blockages [expr {$blockages == 0 && $obstructions == 0}] \
        "$blockages placement blockages, $obstructions routing obstructions"
}
set placement_blocked 0
set open_layers {}
if {$outline eq "L"} {
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= $notch && [$box yMin] <= $notch && [$box xMax] >= $side && [$box yMax] >= $side} {
            set placement_blocked 1
        }
    }
    report notch-place $placement_blocked "hard placement blockage over the notch"
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $layer && [$box xMin] - $notch <= [$layer getSpacing]
                && [$box yMin] - $notch <= [$layer getSpacing] && [$box xMax] >= $side && [$box yMax] >= $side} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend open_layers [$layer getName]
        }
    }
}

# Walk the routed wires: a wire enters the notch, or leaves the rectangle, only
# with a point or via there. The final DEF carries no routing obstructions, so a
# routed layout is judged by its wires.
set routed_nets 0
set nets_outside {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed_nets
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            continue
        }
        lassign [$decoder getPoint] x y
        if {$outline eq "L" && $x > $notch && $y > $notch && $x < $side && $y < $side
            || $outline eq "rectangle" && ($x < 0 || $y < 0 || $x > $die_width || $y > $die_height)} {
            lappend nets_outside [$net getName]
            break
        }
    }
}
if {$outline eq "rectangle"} {
    report die-route [expr {[llength $nets_outside] == 0}] \
        "$routed_nets routed nets, [llength $nets_outside] with a wire or via beyond the die [lrange $nets_outside 0 4]"
} elseif {$routed_nets > 0} {
    report notch-route [expr {[llength $nets_outside] == 0}] \
        "$routed_nets routed nets, [llength $nets_outside] with a wire or via in the notch [lrange $nets_outside 0 4]"
} else {
    report notch-route [expr {[llength $open_layers] == 0}] "routing blocked over the notch within one spacing of its edges on every metal; open: $open_layers"
}
set wires_outside 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {$outline eq "L" && [$wire xMax] > $notch && [$wire yMax] > $notch && [$wire xMin] < $side && [$wire yMin] < $side
                || $outline eq "rectangle" && [beyond_die $wire]} {
                incr wires_outside
            }
        }
    }
}
if {$outline eq "L"} {
    report notch-grid [expr {$wires_outside == 0}] "$wires_outside supply shapes reach into the notch"
} else {
    report die-grid [expr {$wires_outside == 0}] "$wires_outside supply shapes reach beyond the die"
}

# Macros: R0 or MY, on the grid, flush with the die edge or stacked on a macro that is
set grid [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]

# Track pitch of a layer along one axis, the widest step where several patterns interleave
proc track_step {layer axis} {
    global block
    set track_grid [$block findTrackGrid $layer]
    if {$track_grid eq "NULL"} {
        return 0
    }
    set tracks [lsort -integer -unique [expr {$axis eq "x" ? [$track_grid getGridX] : [$track_grid getGridY]}]]
    set step 0
    foreach low [lrange $tracks 0 end-1] high [lrange $tracks 1 end] {
        set step [expr {max($step, $high - $low)}]
    }
    return $step
}

# Routing layers of a macro's signal pins
proc pin_layers {inst} {
    set layers {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && $layer ni $layers} {
                    lappend layers $layer
                }
            }
        }
    }
    return $layers
}

# Gap from a macro to the die edge that it is flush with, or "" when it is on no edge.
# A macro may stand off an edge by less than one track of its pin layer, where the
# tracks do not meet the die edge.
proc macro_edge_gap {inst} {
    global die_width die_height
    set box [$inst getBBox]
    set step_x 0
    set step_y 0
    foreach layer [pin_layers $inst] {
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set step_y [expr {max($step_y, [track_step $layer y])}]
        } else {
            set step_x [expr {max($step_x, [track_step $layer x])}]
        }
    }
    set gaps {}
    foreach gap [list [$box xMin] [expr {$die_width - [$box xMax]}]] {
        if {$gap >= 0 && ($gap == 0 || $gap < $step_x)} {
            lappend gaps $gap
        }
    }
    foreach gap [list [$box yMin] [expr {$die_height - [$box yMax]}]] {
        if {$gap >= 0 && ($gap == 0 || $gap < $step_y)} {
            lappend gaps $gap
        }
    }
    return [expr {[llength $gaps] ? [tcl::mathfunc::min {*}$gaps] : ""}]
}

# Pins of a macro off the tracks of their layer: a horizontal layer's tracks fix y, a vertical layer's x
proc pins_off_tracks {inst} {
    global block
    set off 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
        }
        set track_grid [$block findTrackGrid $layer]
        if {$track_grid eq "NULL"} {
            incr off
            continue
        }
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set tracks [$track_grid getGridY]
        } else {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set tracks [$track_grid getGridX]
        }
        if {$centre ni $tracks} {
            incr off
        }
    }
    return $off
}

set bad_orient {}
set off_grid {}
set off_tracks {}
set loose {}
set largest_gap 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        lappend bad_orient "[$inst getName] [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend off_grid [$inst getName]
    }
    set gap [macro_edge_gap $inst]
    set on_edge [expr {$gap ne ""}]
    if {$on_edge} {
        set largest_gap [expr {max($largest_gap, $gap)}]
    }
    set stacked 0
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box yMin] == 0 && [$other_box xMin] == [$box xMin]
            && [um [expr {[$box yMin] - [$other_box yMax]}]] >= 0 && [um [expr {[$box yMin] - [$other_box yMax]}]] < $row_height} {
            set stacked 1
        }
    }
    if {!$on_edge && !$stacked} {
        lappend loose [$inst getName]
    }
    set off [pins_off_tracks $inst]
    if {$off > 0} {
        lappend off_tracks "[$inst getName] ($off pins)"
    }
}
report macro-orient [expr {[llength $bad_orient] == 0}] "[llength $macros] macros, not R0 or MY: $bad_orient"
report macro-grid [expr {[llength $off_grid] == 0}] "off the manufacturing grid: $off_grid"
report macro-tracks [expr {[llength $off_tracks] == 0}] "pins off the tracks of their layer: [lrange $off_tracks 0 3]"
report macro-edge [expr {[llength $loose] == 0}] [format "largest gap to the edge %.3f um; neither flush with the die edge nor stacked: %s" \
    [um $largest_gap] $loose]

# Channels: a pin edge faces 14 um at least; pinless edges abut or keep 14 um too
proc pin_side {inst} {
    return [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
}
set narrow {}
foreach inst $macros {
    set box [$inst getBBox]
    set side_of_pins [pin_side $inst]
    set facing [expr {$side_of_pins eq "west" ? [um [$box xMin]] : [um [expr {$die_width - [$box xMax]}]]}]
    if {$facing > 0 && $facing < $min_channel} {
        lappend narrow "[$inst getName] [format %.2f $facing] to the edge"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box xMin] < [$box xMax]} {
            continue
        }
        if {[$other_box yMin] >= [$box yMax] || [$box yMin] >= [$other_box yMax]} {
            continue
        }
        set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
        set pins_face [expr {[pin_side $inst] eq "east" || [pin_side $other] eq "west"}]
        if {$gap < $min_channel && ($pins_face || $gap > 0.1)} {
            lappend narrow "[$inst getName] [format %.2f $gap] to [$other getName]"
        }
    }
}
report channels [expr {[llength $narrow] == 0}] [format "pin channels of %.0f um at least, shortest row %.2f um; narrow: %s" \
    $min_channel $shortest_row [lrange $narrow 0 3]]
report rows [expr {$shortest_row >= $min_channel}] [format "shortest row piece %.2f um" $shortest_row]

# Pin sides by interface. In the rectangle every cipher pin is on the east edge on
# M4, the south pins stand beside the payload block on M5, and no pin faces the
# block's side where it touches the west or east edge.
set payload_top 0
set payload_east 0
set payload_west $die_width
set completion_east 0
set header_bottom $die_height
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[regexp {u_payload[./]} $name]} {
        set payload_top [expr {max($payload_top, [$box yMax])}]
        set payload_east [expr {max($payload_east, [$box xMax])}]
        set payload_west [expr {min($payload_west, [$box xMin])}]
    } elseif {[regexp {u_hdr_cpl_} $name]} {
        set completion_east [expr {max($completion_east, [$box xMax])}]
    } elseif {[regexp {u_hdr_n?p_} $name]} {
        set header_bottom [expr {min($header_bottom, [$box yMin])}]
    }
}
set wrong {}
if {$outline eq "L"} {
    set counts [dict create west 0 east-facing 0 north-facing 0 south 0]
} else {
    set counts [dict create west 0 east 0 south 0]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set layer ""
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [[$pin_box getTechLayer] getName]
        }
    }
    set south_pin [regexp {^(fc_|ring_|scan_|clk$|rst_n$|test_mode$)} $name]
    if {$outline eq "rectangle"} {
        set above_block [expr {[$box yMin] >= $payload_top}]
        if {[regexp {^tl_} $name]} {
            lassign {west M4} edge pin_layer
            set ok [expr {[$box xMin] == 0 && [$box yMax] <= $die_height && ($payload_west > 0 || $above_block)}]
        } elseif {[regexp {^cph_} $name]} {
            lassign {east M4} edge pin_layer
            set ok [expr {[$box xMax] == $die_width && [$box yMin] >= 0 && [$box yMax] <= $die_height
                && ($payload_east < $die_width || $above_block)}]
        } elseif {$south_pin} {
            lassign {south M5} edge pin_layer
            set ok [expr {[$box yMin] == 0 && [$box xMin] >= 0 && [$box xMax] <= $die_width
                && ([$box xMin] >= $payload_east || [$box xMax] <= $payload_west)}]
        } else {
            lassign {none ""} edge pin_layer
            set ok 0
        }
        if {$ok && $layer ne $pin_layer} {
            set ok 0
        }
    } elseif {[regexp {^tl_} $name]} {
        set edge west
        set ok [expr {[$box xMin] == 0 && [$box yMin] >= $payload_top && [$box yMax] <= $header_bottom}]
    } elseif {[regexp {^cph_data\[(\d+)\]$} $name -> bit] && $bit >= 256} {
        set edge north-facing
        set ok [expr {[$box yMax] == $notch && [$box xMin] >= $notch}]
    } elseif {[regexp {^cph_} $name]} {
        set edge east-facing
        set ok [expr {[$box xMax] == $notch && [$box yMin] >= $notch}]
    } elseif {$south_pin} {
        set edge south
        set ok [expr {[$box yMin] == 0 && [$box xMin] >= $completion_east}]
    } else {
        set edge none
        set ok 0
    }
    if {$ok && $layer ni {M4 M5}} {
        set ok 0
    }
    if {$ok} {
        dict incr counts $edge
    } else {
        lappend wrong "$name ($edge, $layer)"
    }
}
if {$outline eq "L"} {
    report pins [expr {[llength $wrong] == 0}] "west [dict get $counts west], east-facing [dict get $counts east-facing],\
 north-facing [dict get $counts north-facing], south [dict get $counts south]; misplaced: [lrange $wrong 0 4]"
} else {
    report pins [expr {[llength $wrong] == 0}] "west [dict get $counts west], east [dict get $counts east],\
 south [dict get $counts south]; misplaced: [lrange $wrong 0 4]"
}

# Scan chains: follow each from scan_in through SI and QN, across any number of buffers and inverters, to scan_out
proc buffer_like {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}
proc next_stops {net} {
    set stops {}
    set pending [list $net]
    set visited [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $visited $net]} {
            continue
        }
        dict set visited $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend stops [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend stops [list flop $inst]
            } elseif {[buffer_like $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $stops
}
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set seen {}
set chain_faults {}
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set expected_clock [expr {$chain == $chain_count - 1 ? "ring_clk" : "clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set last ""
    while {1} {
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain breaks after $length flops"
            break
        }
        set stops [next_stops $net]
        if {[llength $stops] != 1} {
            lappend chain_faults "chain $chain forks or ends after $length flops ([llength $stops] ways on)"
            break
        }
        lassign [lindex $stops 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                lappend chain_faults "chain $chain ends at $target"
            }
            break
        }
        if {[dict exists $seen [$target getName]]} {
            lappend chain_faults "chain $chain meets [$target getName] twice"
            break
        }
        dict set seen [$target getName] $chain
        if {[clock_port $target] ne $expected_clock} {
            lappend chain_faults "chain $chain holds [$target getName] on '[clock_port $target]'"
        }
        incr length
        set last $target
        set net [[$target findITerm QN] getNet]
    }
    if {$last ne "" && [regexp {(^|[./])stage_0(\[\d+\])?(\$\S*)?$} [string map {\\ {}} [$last getName]]]} {
        lappend chain_faults "chain $chain ends on the synchronizer first stage [$last getName]"
    }
    lappend chain_lengths "$chain:$expected_clock:$length"
}
if {[dict size $seen] != $scan_flops} {
    lappend chain_faults "[expr {$scan_flops - [dict size $seen]}] of $scan_flops scan flops are in no chain"
}
report scan-chains [expr {[llength $chain_faults] == 0}] "$chain_count chains (chain:clock:flops) $chain_lengths; faults: [lrange $chain_faults 0 3]"

# Routing layers M2 to M7, and no shape above M7
set above {}
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [expr {[$wire isVia] ? "" : [$wire getTechLayer]}]
            if {$layer ne "" && [$layer getRoutingLevel] > $top_level} {
                lappend above "[$net getName] [$layer getName]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[[$pin_box getTechLayer] getRoutingLevel] > $top_level} {
                lappend above "[$bterm getName] pin"
            }
        }
    }
}
report layers [expr {$min_layer eq "M2" && $max_layer eq "M7" && [llength $above] == 0}] \
    "routing layers $min_layer to $max_layer; shapes above M7: [llength $above] [lrange $above 0 3]"

# Grid metal on M6 and M7: a track is lost where a wire on it would break the spacing to a strap
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set track_grid [$block findTrackGrid $layer]
    if {$track_grid eq "NULL"} {
        report "grid-$layer_name" 0 "no $layer_name tracks"
        continue
    }
    set tracks [expr {$vertical ? [$track_grid getGridX] : [$track_grid getGridY]}]
    set lost {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
                    continue
                }
                set width [expr {$vertical ? [$wire getDX] : [$wire getDY]}]
                set reach [expr {[$layer getSpacing $width] + [$layer getWidth] / 2.0}]
                set low [expr {($vertical ? [$wire xMin] : [$wire yMin]) - $reach}]
                set high [expr {($vertical ? [$wire xMax] : [$wire yMax]) + $reach}]
                set length [expr {$vertical ? [$wire getDY] : [$wire getDX]}]
                foreach track $tracks {
                    if {$track > $low && $track < $high} {
                        dict incr lost $track $length
                    }
                }
            }
        }
    }
    set total 0
    set taken 0
    foreach track $tracks {
        if {$outline eq "L"} {
            set length [expr {$track < $notch ? $side : $side - $notch}]
        } else {
            set length [expr {$vertical ? $die_height : $die_width}]
        }
        incr total $length
        if {[dict exists $lost $track]} {
            incr taken [expr {min([dict get $lost $track], $length)}]
        }
    }
    set share [expr {100.0 * $taken / $total}]
    report "grid-$layer_name" [expr {$share <= 30.0}] [format "%.1f%% of the %s tracks in the %s" $share $layer_name $outline]
}

puts [expr {$failures == 0 ? "PASS" : "FAIL ($failures checks)"}]
exit [expr {$failures == 0 ? 0 : 1}]
