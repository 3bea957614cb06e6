# Scan chains stitched by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set band [expr {10 * $dbu}]

# Place once without timing so that every flop has a location
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -density [place_density_with_lb_addon]
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set source [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set input [$inst findITerm $source]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Serpentine order: bands of rows, west to east and back
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}

# Collect the scan flops by clock
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match SDF* $master_name]} {
        continue
    }
    if {[string match SDFL* $master_name]} {
        utl::error FLW 951 "Falling-edge flop [$inst getName] would need a lockup latch"
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        utl::error FLW 952 "Flop [$inst getName] is clocked from '$port'"
    }
    dict lappend domains $port $inst
}

# Chains 0 to 14 share the clk flops in serpentine order, chain 15 takes the ring_clk flops
set core_flops [serpentine [dict get $domains clk] $band]
set core_chains [expr {$chain_count - 1}]
set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
lappend chains [serpentine [dict get $domains ring_clk] $band]

# Keep synchronizer first stages away from the end of a chain
proc first_stage {inst} {
    return [regexp {(^|[./])stage_0(\[\d+\])?(\$\S*)?$} [string map {\\ {}} [$inst getName]]]
}
set fixed_chains {}
foreach flops $chains {
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0 && [first_stage [lindex $flops $index]]} {incr index -1} {}
    if {$index < 0} {
        utl::error FLW 953 "A chain holds nothing but synchronizer first stages"
    }
    if {$index != $last} {
        set flop [lindex $flops $index]
        set flops [lreplace $flops $index $index]
        lappend flops $flop
    }
    lappend fixed_chains $flops
}
set chains $fixed_chains

# Output net of a flop, made if the flop drives nothing yet
proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_[$inst getId]"]
        $iterm connect $net
    }
    return $net
}

# Delete a net that drives nothing, with its drivers, then in turn each input net
# of those drivers that is left driving nothing. Synthesis ties scan_out low
# through a buffer for each port, and the floorplan gives each buffer a tie cell
# of its own, so the tie cell stands one cell behind the port.
proc remove_dangling {net} {
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return 0
        }
        set inst [$iterm getInst]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
                return 0
            }
        }
        lappend drivers $inst
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
    }
    set removed [llength $drivers]
    foreach inst $drivers {
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        incr removed [remove_dangling $input]
    }
    return $removed
}

# Stitch: scan_in, SI to QN of the previous flop, scan_out
set tie_cells 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s  %-40s %s" chain clock flops first last]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [output_net $block $inst]
    }

    # Take scan_out off its tie cell and whatever stood between them
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $net
    incr tie_cells [remove_dangling $tie_net]

    set clock [expr {$chain == $chain_count - 1 ? "ring_clk" : "clk"}]
    puts $report [format "%-6d %-9s %6d  %-40s %s" $chain $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts "Scan: [llength $core_flops] clk flops in $core_chains chains, [llength [lindex $chains end]] ring_clk flops in one"
puts "Scan: $tie_cells cells that tied scan_out removed"

# Buffer tree for scan_en: leaves at the centre of each run of 24 enable pins in
# serpentine order, branches above them, all dont_touch so that placement keeps them
set db [ord::get_db]
set fanout 24
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx8_ASAP7_75t_L]

# Pins in serpentine order of their cells
proc serpentine_pins {iterms band} {
    set by_inst {}
    set insts {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        dict set by_inst [$inst getName] $iterm
        lappend insts $inst
    }
    set ordered {}
    foreach inst [serpentine $insts $band] {
        lappend ordered [dict get $by_inst [$inst getName]]
    }
    return $ordered
}

# One level: a buffer at the centre of each group of loads, its input on the source net
proc buffer_level {block net loads master level fanout band} {
    set inputs {}
    set loads [serpentine_pins $loads $band]
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
        set group [lrange $loads $first [expr {$first + $fanout - 1}]]
        set index [llength $inputs]
        set name "scan_en_l${level}_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block "${name}_net"]
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm Y] connect $branch
        [$buffer findITerm A] connect $net
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
    }
    return $inputs
}

set net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
set sinks [llength $loads]

# Leaves drive the SE pins, branches drive the leaves until the port drives few enough
set level 0
set master $leaf_master
while {[llength $loads] > $fanout} {
    set loads [buffer_level $block $net $loads $master $level $fanout $band]
    puts "scan_en level $level: [llength $loads] buffers"
    set master $branch_master
    incr level
}
foreach inst [$block getInsts] {
    if {[string match scan_en_l* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}
puts "scan_en: $sinks pins behind $level levels of buffers"
