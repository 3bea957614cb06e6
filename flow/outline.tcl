# Notch for the cipher partition

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set side [$die xMax]
set notch_x [expr {$side / 2}]
set notch_y [expr {$side / 2}]
set dbu [$block getDbUnitsPerMicron]
puts [format "Notch from (%.3f, %.3f) to (%.3f, %.3f) um" \
    [expr {$notch_x / double($dbu)}] [expr {$notch_y / double($dbu)}] \
    [expr {$side / double($dbu)}] [expr {$side / double($dbu)}]]

# Cut the rows of the north half back to the notch's west edge, and the row
# below the notch too, whose rail on the notch's south edge would stand half inside
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $notch_y || [$box xMax] <= $notch_x} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set origin [$row getOrigin]
    set kept_sites [expr {($notch_x - [lindex $origin 0]) / $site_width}]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    if {$kept_sites > 0} {
        odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] \
            $orient $direction $kept_sites $site_width
    }
}

# Block placement over the notch
odb::dbBlockage_create $block $notch_x $notch_y $side $side

# Block routing over the notch on every metal and cut layer from one spacing
# inside its edges. The router keeps that spacing from a blockage, so no wire
# passes the notch edge, and the pins that end on the edge keep a legal space.
# The blockage is read at the layer's minimum width, or the router would ask
# the wide-metal spacing of its real size.
set blocked_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
        continue
    }
    set space [$layer getSpacing]
    set obstruction [odb::dbObstruction_create $block $layer \
        [expr {$notch_x + $space}] [expr {$notch_y + $space}] $side $side]
    if {[$layer getType] eq "ROUTING"} {
        $obstruction setEffectiveWidth [$layer getWidth]
    }
    lappend blocked_layers [format "%s %.3f" [$layer getName] [expr {$space / double($dbu)}]]
}
puts "Routing blocked over the notch from one spacing inside its edges (um): [join $blocked_layers {, }]"
