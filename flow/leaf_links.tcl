# Scan links within one clock leaf net

# Return the flops whose scan input comes, through buffers and delay cells alone,
# from the QN of a flop on the same clock net
proc one_leaf_link_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        set scan_in [$inst findITerm SI]
        set clock [$inst findITerm CLK]
        if {$scan_in eq "NULL" || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set net [$scan_in getNet]
        set source ""
        for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
            set driver "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                    break
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[[$driver getMTerm] getName] eq "QN" && [$cell findITerm CLK] ne "NULL"} {
                set source $cell
                break
            }
            if {![regexp {^(BUF|HB)} $master]} {
                break
            }
            set net [[$cell findITerm A] getNet]
        }
        if {$source ne "" && [[$source findITerm CLK] getNet] eq [$clock getNet]} {
            lappend flops [$inst getName]
        }
    }
    return $flops
}

# Set the hold checks of those scan inputs aside, or take them back
proc leaf_link_checks {action flops} {
    set cells [lmap name $flops {sta::find_instance $name}]
    if {$action eq "aside"} {
        set_disable_timing -from CLK -to SI $cells
    } else {
        unset_disable_timing -from CLK -to SI $cells
    }
}
