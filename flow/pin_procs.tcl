# Pin placement: ports by edge, strap gaps and rows on tracks

# Stretches along an edge that supply straps on the pin layer take, where they end within 0.2 um of
# the pins or run past them, widened by twice the spacing rule
proc strap_stretches {block layer_name axis low high dbu} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set stretches {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
                    continue
                }
                set across_low [expr {($axis eq "x" ? [$wire yMin] : [$wire xMin]) / double($dbu)}]
                set across_high [expr {($axis eq "x" ? [$wire yMax] : [$wire xMax]) / double($dbu)}]
                if {$across_high < $low - 0.2 || $across_low > $high + 0.2} {
                    continue
                }
                set width [expr {$axis eq "x" ? [$wire getDX] : [$wire getDY]}]
                set spacing [expr {[$layer getSpacing $width] / double($dbu)}]
                set along_low [expr {($axis eq "x" ? [$wire xMin] : [$wire yMin]) / double($dbu)}]
                set along_high [expr {($axis eq "x" ? [$wire xMax] : [$wire yMax]) / double($dbu)}]
                lappend stretches [list [expr {$along_low - 2 * $spacing}] [expr {$along_high + 2 * $spacing}]]
            }
        }
    }
    return $stretches
}

proc blocked {position half stretches} {
    foreach stretch $stretches {
        if {$position + $half > [lindex $stretch 0] && $position - $half < [lindex $stretch 1]} {
            return 1
        }
    }
    return 0
}

# Ports by name: base name and bit, in a dict of lists
proc port_table {block} {
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set base $name
        set bit 0
        regexp {^(.*)\[(\d+)\]$} $name -> base bit
        dict lappend ports $base [list $bit $name]
    }
    return $ports
}

# Take ports by base name, bits in the given order; each port is taken once
proc take {ports_var bases {order increasing}} {
    upvar $ports_var ports
    set names {}
    foreach base $bases {
        foreach key [lsort [dict keys $ports $base]] {
            foreach entry [lsort -integer -$order -index 0 [dict get $ports $key]] {
                lappend names [lindex $entry 1]
            }
            dict unset ports $key
        }
    }
    return $names
}

# Spread pins over a span at two or more tracks, three unless asked, skipping
# tracks under straps
proc place_row {names layer axis start end fixed size stretches track offset {most_tracks 3}} {
    set count [llength $names]
    set pitch [expr {min($most_tracks * $track, floor(($end - $start) / max($count, 1) / $track) * $track)}]
    if {$pitch < 2 * $track} {
        utl::error FLW 932 "$count pins on $layer need [format %.1f [expr {2 * $track * $count}]] um from $start, and only [format %.1f [expr {$end - $start}]] um is free"
    }
    set half [expr {[lindex $size [expr {$axis eq "x" ? 0 : 1}]] / 2.0}]
    set along $start
    foreach name $names {
        set on_track [expr {$offset + ceil(($along - $offset) / $track - 1e-9) * $track}]
        while {[blocked $on_track $half $stretches]} {
            set on_track [expr {$on_track + $track}]
        }
        if {$on_track > $end} {
            utl::error FLW 933 "Pin $name on $layer falls past [format %.2f $end] um"
        }
        if {$axis eq "x"} {
            place_pin -pin_name $name -layer $layer -location [list $on_track $fixed] -pin_size $size
        } else {
            place_pin -pin_name $name -layer $layer -location [list $fixed $on_track] -pin_size $size
        }
        set along [expr {$on_track + $pitch}]
    }
    puts [format "  %-5s %4d pins, %s from %.2f to %.2f, pitch %.3f" $layer $count $axis $start $on_track $pitch]
}
