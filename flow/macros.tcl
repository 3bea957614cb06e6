# Macro placement

source [file join [file dirname [info script]] macro_procs.tcl]
set side [expr {[[$block getDieArea] xMax] / double($dbu)}]

# Payload block: column c holds pair c on the die edge and pair c+4 above it,
# from the first row clear of the lower pair
puts "Macros on tracks (lower left corner, um)"
set upper_row [snap_up $height $row_height]
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$column * $pair_pitch}]
    place_pair [dict get $payload_p $column] [dict get $payload_nc $column] $x 0 up
    set upper [expr {$column + 4}]
    place_pair [dict get $payload_p $upper] [dict get $payload_nc $upper] $x $upper_row up
}

# Completion headers on the south edge, back to back with the payload block
place_pair [dict get $header cpl 0] [dict get $header cpl 1] [expr {4 * $pair_pitch}] 0 up

# Posted and non-posted headers along the north edge from the west corner
set north [expr {$side - $height}]
place_pair [dict get $header p 0] [dict get $header p 1] 0 $north down
place_pair [dict get $header np 0] [dict get $header np 1] $pair_pitch $north down

# Report how far the north row stands below the die edge
set north_gap [expr {$side - [[[dict get $header p 0] getBBox] yMax] / double($dbu)}]
puts [format "North header row ends %.3f um below the die edge" $north_gap]

foreach set [list $payload_p $payload_nc] {
    foreach inst [dict values $set] {
        check_pins $inst
    }
}
foreach queue {p np cpl} {
    foreach inst [dict values [dict get $header $queue]] {
        check_pins $inst
    }
}
