# Pin placement

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set side [expr {[[$block getDieArea] xMax] / double($dbu)}]
set notch [expr {$side / 2}]
set track 0.048
set track_offset 0.012
set pin_length 0.192
set pin_width 0.024
set edge_margin 1.0

# Macro block edges that bound the pin spans
set payload_top 0.0
set completion_east 0.0
set header_bottom $side
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[regexp {u_payload[./]} $name]} {
        set payload_top [expr {max($payload_top, [$box yMax] / double($dbu))}]
    } elseif {[regexp {u_hdr_cpl_} $name]} {
        set completion_east [expr {max($completion_east, [$box xMax] / double($dbu))}]
    } elseif {[regexp {u_hdr_n?p_} $name]} {
        set header_bottom [expr {min($header_bottom, [$box yMin] / double($dbu))}]
    }
}

source [file join [file dirname [info script]] pin_procs.tcl]
set ports [port_table $block]

set horizontal_pin [list $pin_length $pin_width]
set vertical_pin [list $pin_width $pin_length]
set half [expr {$pin_length / 2}]

# Transaction layer: west edge between the payload block and the header row, data nearest the payload
set west [concat [take ports tl_data] [take ports {tl_valid tl_sop tl_eop tl_ready tl_ide tl_stream}] [take ports tl_hdr]]

# Cipher: controls at the inner corner, then the low data half up the east-facing edge
set controls [take ports [lsearch -all -inline -not [lsort [dict keys $ports cph_*]] cph_data]]
set east_facing $controls
set north_facing {}
foreach entry [lsort -integer -decreasing -index 0 [dict get $ports cph_data]] {
    lassign $entry bit name
    if {$bit < 256} {
        lappend east_facing $name
    } else {
        set north_facing [linsert $north_facing 0 $name]
    }
}
dict unset ports cph_data

# Credits, clocks, resets, test controls, scan and ring: south edge east of the completion headers
set south [concat [take ports fc_*] [take ports {clk rst_n scan_en test_mode}] [take ports scan_in] \
    [take ports scan_out] [take ports {ring_clk ring_rst_n}] [take ports ring_in_*] [take ports ring_out_*]]

if {[dict size $ports] > 0} {
    utl::error FLW 931 "Ports with no edge: [dict keys $ports]"
}

puts "Pins"
place_row $west M4 y [expr {$payload_top + $edge_margin}] [expr {$header_bottom - $edge_margin}] $half \
    $horizontal_pin [strap_stretches $block M4 y 0 $pin_length $dbu] $track $track_offset
place_row $east_facing M4 y [expr {$notch + $edge_margin}] [expr {$side - $edge_margin}] [expr {$notch - $half}] \
    $horizontal_pin [strap_stretches $block M4 y [expr {$notch - $pin_length}] $notch $dbu] $track $track_offset
place_row $north_facing M5 x [expr {$notch + $edge_margin}] [expr {$side - $edge_margin}] [expr {$notch - $half}] \
    $vertical_pin [strap_stretches $block M5 x [expr {$notch - $pin_length}] $notch $dbu] $track $track_offset
place_row $south M5 x [expr {$completion_east + $edge_margin}] [expr {$side - $edge_margin}] $half \
    $vertical_pin [strap_stretches $block M5 x 0 $pin_length $dbu] $track $track_offset
