# Scan chains in clock tree order

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# Remove a buffer or inverter left without loads, and any before it that this leaves without loads
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                return
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        set input [single_input $inst]
        if {[is_scan_flop $inst] || $input eq "NULL"} {
            return
        }
        set next [$input getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Find each flop's scan source through buffers and inverters: a flop or a port
set source {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            dict set source [$inst getName] [[lindex $bterms 0] getName]
            break
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            utl::error FLW 961 "Scan input of [$inst getName] has no driver"
        }
        set previous [$driver getInst]
        if {[is_scan_flop $previous]} {
            dict set source [$inst getName] [$previous getName]
            break
        }
        set input [single_input $previous]
        if {$input eq "NULL"} {
            utl::error FLW 962 "Scan input of [$inst getName] comes from [$previous getName]"
        }
        set net [$input getNet]
    }
}
set next_flop {}
dict for {flop from} $source {
    dict set next_flop $from $flop
}

# Follow each chain from its scan_in port
set chains {}
set linked 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops {}
    set name "scan_in\[$chain\]"
    while {[dict exists $next_flop $name]} {
        set name [dict get $next_flop $name]
        lappend flops [$block findInst $name]
        if {[llength $flops] > [dict size $source]} {
            utl::error FLW 963 "Scan chain $chain loops"
        }
    }
    if {[llength $flops] == 0} {
        utl::error FLW 964 "Scan chain $chain holds no flop"
    }
    lappend chains $flops
    incr linked [llength $flops]
}
if {$linked != [dict size $source]} {
    utl::error FLW 965 "[expr {[dict size $source] - $linked}] scan flops lie in no chain"
}

# Order each chain by the clock tree: take the flops of one subtree together,
# at every level going on to the nearest subtree not yet taken, and the flops of
# a leaf nearest first. Neighbours on one leaf share the whole tree, and most
# steps between leaves are between siblings, so few links see the derated
# uncommon part of the tree. The first and last flops stay, because the wires
# from scan_in and to scan_out were buffered at placement for them.
proc distance {from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Nets from the clock port down to a flop's clock pin
proc tree_path {inst} {
    set net [[$inst findITerm CLK] getNet]
    set leaf [$net getName]
    if {![dict exists $::tree_paths $leaf]} {
        set path {}
        while {$net ne "NULL"} {
            set path [linsert $path 0 [$net getName]]
            if {[llength [$net getBTerms]] > 0} {
                break
            }
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                utl::error FLW 966 "Clock net $leaf of [$inst getName] has no source"
            }
            set cell [$driver getInst]
            set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
            if {$input eq "NULL"} {
                utl::error FLW 966 "Clock net $leaf of [$inst getName] is driven by [$cell getName]"
            }
            set net [$input getNet]
        }
        dict set ::tree_paths $leaf $path
    }
    return [dict get $::tree_paths $leaf]
}
set ::tree_paths {}

# Flops of one subtree in order, from a point; entries are {path inst}
proc subtree_order {entries depth here_name} {
    upvar $here_name here
    set branches {}
    set ordered {}
    foreach entry $entries {
        lassign $entry path inst
        if {[llength $path] <= $depth} {
            lappend ordered $inst
        } else {
            dict lappend branches [lindex $path $depth] $entry
        }
    }

    # Flops on this net, nearest first
    set flops $ordered
    set ordered {}
    while {[llength $flops] > 0} {
        set nearest 0
        set nearest_gap [distance $here [[lindex $flops 0] getLocation]]
        for {set index 1} {$index < [llength $flops]} {incr index} {
            set gap [distance $here [[lindex $flops $index] getLocation]]
            if {$gap < $nearest_gap} {
                set nearest $index
                set nearest_gap $gap
            }
        }
        set inst [lindex $flops $nearest]
        set flops [lreplace $flops $nearest $nearest]
        lappend ordered $inst
        set here [$inst getLocation]
    }

    # Subtrees, nearest centre first
    set centres {}
    dict for {branch members} $branches {
        set sum_x 0
        set sum_y 0
        foreach entry $members {
            lassign [[lindex $entry 1] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        dict set centres $branch [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    while {[dict size $centres] > 0} {
        set best ""
        dict for {branch centre} $centres {
            set gap [distance $here $centre]
            if {$best eq "" || $gap < $best_gap} {
                set best $branch
                set best_gap $gap
            }
        }
        dict unset centres $best
        lappend ordered {*}[subtree_order [dict get $branches $best] [expr {$depth + 1}] here]
    }
    return $ordered
}

proc crossings {flops} {
    set count 0
    set previous ""
    foreach inst $flops {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
            incr count
        }
        set previous $leaf
    }
    return $count
}
proc first_stage {inst} {
    return [regexp {(^|[./])stage_0(\[\d+\])?(\$\S*)?$} [string map {\\ {}} [$inst getName]]]
}
set crossings_before 0
set crossings_after 0
set ordered_chains {}
foreach flops $chains {
    set entries {}
    foreach inst [lrange $flops 1 end-1] {
        lappend entries [list [tree_path $inst] $inst]
    }
    set here [[lindex $flops 0] getLocation]
    set ordered [list [lindex $flops 0] {*}[subtree_order $entries 0 here] [lindex $flops end]]
    if {[first_stage [lindex $ordered end]]} {
        utl::error FLW 967 "Synchronizer first stage [[lindex $ordered end] getName] ends a chain"
    }
    incr crossings_before [crossings $flops]
    incr crossings_after [crossings $ordered]
    lappend ordered_chains $ordered
}

# Stitch again from the first flop's scan input net, SI to QN of the previous
# flop; the last flop still drives scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s  %-40s %s" chain clock flops first last]
set removed [llength [$block getInsts]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set ordered [lindex $ordered_chains $chain]
    set net [[[lindex $ordered 0] findITerm SI] getNet]
    set released {}
    foreach inst $ordered {
        set si [$inst findITerm SI]
        if {[$si getNet] ne $net} {
            lappend released [[$si getNet] getName]
            $si disconnect
            $si connect $net
        }
        set net [[$inst findITerm QN] getNet]
    }
    foreach name [lsort -unique $released] {
        set old_net [$block findNet $name]
        if {$old_net ne "NULL"} {
            remove_unloaded $old_net
        }
    }

    set clock [expr {$chain == $chain_count - 1 ? "ring_clk" : "clk"}]
    puts $report [format "%-6d %-9s %6d  %-40s %s" $chain $clock [llength $ordered] \
        [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
}
close $report
set removed [expr {$removed - [llength [$block getInsts]]}]
puts "Scan: chains in clock tree order, links between leaf nets $crossings_before before and $crossings_after after,\
    $removed buffers and inverters of the old links removed"
