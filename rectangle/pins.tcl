# Pin placement in the rectangle

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set track 0.048
set track_offset 0.012
set pin_length 0.192
set pin_width 0.024
set edge_margin 1.0

# Edges of the payload block, which bound the west and south rows
set payload_top 0.0
set payload_east 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {u_payload[./]} [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set payload_top [expr {max($payload_top, [$box yMax] / double($dbu))}]
    set payload_east [expr {max($payload_east, [$box xMax] / double($dbu))}]
}

source [file join [file dirname [info script]] .. flow pin_procs.tcl]
set ports [port_table $block]

set horizontal_pin [list $pin_length $pin_width]
set vertical_pin [list $pin_width $pin_length]
set half [expr {$pin_length / 2}]

# Transaction layer: west edge from the payload block to the north corner, data nearest the payload
set west [concat [take ports tl_data] [take ports {tl_valid tl_sop tl_eop tl_ready tl_ide tl_stream}] [take ports tl_hdr]]

# Cipher: every pin on the east edge, data from the south-east corner up, then the controls
set east [concat [take ports cph_data] [take ports [lsort [dict keys $ports cph_*]]]]

# Credits, clocks, resets, test controls, scan and ring: south edge east of the payload block
set south [concat [take ports fc_*] [take ports {clk rst_n scan_en test_mode}] [take ports scan_in] \
    [take ports scan_out] [take ports {ring_clk ring_rst_n}] [take ports ring_in_*] [take ports ring_out_*]]

if {[dict size $ports] > 0} {
    utl::error FLW 931 "Ports with no edge: [dict keys $ports]"
}

# The east row takes three tracks a pin unless EAST_PIN_TRACKS spreads it
set east_tracks 3
if {[info exists ::env(EAST_PIN_TRACKS)] && $::env(EAST_PIN_TRACKS) ne ""} {
    set east_tracks $::env(EAST_PIN_TRACKS)
}

puts "Pins"
place_row $west M4 y [expr {$payload_top + $edge_margin}] [expr {$die_height - $edge_margin}] $half \
    $horizontal_pin [strap_stretches $block M4 y 0 $pin_length $dbu] $track $track_offset
place_row $east M4 y $edge_margin [expr {$die_height - $edge_margin}] [expr {$die_width - $half}] \
    $horizontal_pin [strap_stretches $block M4 y [expr {$die_width - $pin_length}] $die_width $dbu] \
    $track $track_offset $east_tracks
place_row $south M5 x [expr {$payload_east + $edge_margin}] [expr {$die_width - $edge_margin}] $half \
    $vertical_pin [strap_stretches $block M5 x 0 $pin_length $dbu] $track $track_offset
