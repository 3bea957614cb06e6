# Macro placement in the rectangle

source [file join [file dirname [info script]] .. flow macro_procs.tcl]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Payload block at the south-west corner: column c holds pair c on the south edge
# and pair c+4 above it, PAYLOAD_ROW_GAP above the lower pair. Over a register
# file only M6 runs east and west, and the framer's logic in the pair channels
# crosses the block, so the gap gives those routes M2 and M4 as well.
puts "Macros on tracks (lower left corner, um)"
set upper_row [snap_up [expr {$height + $::env(PAYLOAD_ROW_GAP)}] $row_height]
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$column * $pair_pitch}]
    place_pair [dict get $payload_p $column] [dict get $payload_nc $column] $x 0 up
    set upper [expr {$column + 4}]
    place_pair [dict get $payload_p $upper] [dict get $payload_nc $upper] $x $upper_row up
}

# Header pairs in one row on the north edge, posted, non-posted and completion
# from the west. The row starts one channel east of the west corner, so that the
# west edge above the payload block stays free for the transaction layer pins.
set north [expr {$die_height - $height}]
set header_x [snap_up $channel $site_width]
foreach queue {p np cpl} {
    place_pair [dict get $header $queue 0] [dict get $header $queue 1] $header_x $north down
    set header_x [expr {$header_x + $pair_pitch}]
}

# Report how far the north row stands below the die edge
set north_gap [expr {$die_height - [[[dict get $header p 0] getBBox] yMax] / double($dbu)}]
puts [format "North header row ends %.3f um below the die edge, %.3f um from the west edge" $north_gap \
    [expr {[[[dict get $header cpl 1] getBBox] xMax] / double($dbu)}]]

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
