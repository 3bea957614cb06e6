# Macro placement in the rectangle

source [file join [file dirname [info script]] .. flow macro_procs.tcl]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Keep each pair's pin columns clear of the M5 tracks. Where an M5 track crosses
# a 24 nm pin the router lands a via on the pin, and the via's M4 cover reaches
# into the supply stripe behind it. The trial layouts left up to 626 spacing
# faults at every such pin column and none at the others, which the router reaches
# along M4 from the channel. The mirrored macro steps west and the upright one
# east, a site at a time, so the channel never narrows.
proc pin_column_clear {left_dbu} {
    set tracks [track_set M5 x]
    for {set x $left_dbu} {$x <= $left_dbu + 24} {incr x} {
        if {[dict exists $tracks $x]} {
            return 0
        }
    }
    return 1
}

global site_step macro_width_dbu
set site_step [expr {round($site_width * $dbu)}]
set macro_width_dbu [expr {round($width * $dbu)}]

proc place_pair_clear {left right x y y_way} {
    global right_offset dbu site_step macro_width_dbu
    set step $site_step
    set macro_width $macro_width_dbu
    set left_x [expr {round($x * $dbu)}]
    set right_x [expr {round(($x + $right_offset) * $dbu)}]
    for {set shift 0} {![pin_column_clear [expr {$left_x + $macro_width - 24}]] && $shift < 8} {incr shift} {
        incr left_x -$step
    }
    for {set shift 0} {![pin_column_clear $right_x] && $shift < 8} {incr shift} {
        incr right_x $step
    }
    if {![pin_column_clear [expr {$left_x + $macro_width - 24}]] || ![pin_column_clear $right_x]} {
        utl::error FLW 929 "No site near x = $x um keeps the pin columns of [$left getName] and [$right getName] off the M5 tracks"
    }
    place_on_tracks $left MY [expr {$left_x / double($dbu)}] $y down $y_way
    place_on_tracks $right R0 [expr {$right_x / double($dbu)}] $y up $y_way
}

# Payload block at the south-west corner: column c holds pair c on the south edge
# and pair c+4 above it, from the first row clear of the lower pair
puts "Macros on tracks (lower left corner, um)"
set upper_row [snap_up $height $row_height]
# Start each column at its pitch, or a spacing after the pair before it where
# that pair's upright macro stepped east
global pair_spacing
set pair_spacing $spacing
proc next_pair_x {nominal right_macro} {
    global dbu site_step pair_spacing
    set after [expr {[[$right_macro getBBox] xMax] + $pair_spacing}]
    return [expr {max($nominal, ceil(double($after) / $site_step - 1e-9) * $site_step / double($dbu))}]
}
set x 0
for {set column 0} {$column < 4} {incr column} {
    place_pair_clear [dict get $payload_p $column] [dict get $payload_nc $column] $x 0 up
    set upper [expr {$column + 4}]
    place_pair_clear [dict get $payload_p $upper] [dict get $payload_nc $upper] $x $upper_row up
    set x [next_pair_x [expr {($column + 1) * $pair_pitch}] [dict get $payload_nc $column]]
}

# Header pairs in one row on the north edge, posted, non-posted and completion
# from the west. The row starts one channel east of the west corner, so that the
# west edge above the payload block stays free for the transaction layer pins.
set north [expr {$die_height - $height}]
set header_x [snap_up $channel $site_width]
foreach queue {p np cpl} {
    place_pair_clear [dict get $header $queue 0] [dict get $header $queue 1] $header_x $north down
    set header_x [next_pair_x [expr {$header_x + $pair_pitch}] [dict get $header $queue 1]]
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
