# Hold buffer classes

# The sourcing script defines give_up, which stops it with its own error line.

set hold_classes {
    "scan link, QN to SI"
    "scan input port to SI"
    "register file write data"
    "register file address"
    "register file enable"
    "flop to flop, D"
    "input port to flop, D"
    "output port"
    "shared by several classes"
}

proc is_macro {inst} {
    return [[$inst getMaster] isBlock]
}
proc is_flop {inst} {
    return [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
}
proc is_hold_buffer {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}
proc signal_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}
proc signal_outputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Name the endpoint that a pin of a flop or register file is
proc endpoint_kind {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_macro $inst]} {
        switch -regexp -- $pin {
            {^(wdata_in|wmask_in)} { return "write data" }
            {^(waddr_in|raddr_in)} { return "address" }
            {^(wen_in|ren_in)$} { return "enable" }
        }
        give_up "[$inst getName]/$pin is a register file pin of no known group"
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && $pin eq "ENA"} {
        return "D"
    }
    if {[string match SDF* $master] && $pin in {D SI}} {
        return $pin
    }
    if {[string match DFF* $master] && $pin eq "D"} {
        return "D"
    }
    give_up "a hold buffer reaches [$inst getName]/$pin of $master, which is no data input"
}

# Follow a net forward through combinational cells to the endpoints it reaches
proc endpoints {net} {
    set seen {}
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set found "port [$bterm getName]" "output port"
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_macro $inst] || [is_flop $inst]} {
                dict set found "[$inst getName]/[[$iterm getMTerm] getName]" [endpoint_kind $iterm]
                continue
            }
            foreach output [signal_outputs $inst] {
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

# Follow a net back through combinational cells to its start points: ports or registers
proc start_kinds {net} {
    set seen {}
    set kinds {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                dict set kinds [expr {[string match scan_in* [$bterm getName]] ? "scan_input" : "input"}] 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_macro $inst] || [is_flop $inst]} {
                dict set kinds register 1
                continue
            }
            foreach input [signal_inputs $inst] {
                if {[$input getNet] ne "NULL"} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return [dict keys $kinds]
}

# Classify one hold buffer by the endpoints behind it; returns the class and the endpoints
proc hold_class {inst} {
    set master [$inst getMaster]
    set inputs [signal_inputs $inst]
    set outputs [signal_outputs $inst]
    if {![regexp {^(BUF|HB)} [$master getName]] || [llength $inputs] != 1 || [llength $outputs] != 1} {
        give_up "[$inst getName] is a [$master getName], not a buffer"
    }
    set out_net [[lindex $outputs 0] getNet]
    set in_net [[lindex $inputs 0] getNet]
    if {$out_net eq "NULL" || $in_net eq "NULL"} {
        give_up "[$inst getName] is not connected"
    }

    set reached [endpoints $out_net]
    if {[dict size $reached] == 0} {
        give_up "[$inst getName] reaches no flop, register file or port"
    }
    set starts [start_kinds $in_net]
    if {[llength $starts] == 0} {
        give_up "[$inst getName] is driven from no port or register"
    }
    set own {}
    dict for {sink kind} $reached {
        switch -- $kind {
            SI {
                set class [expr {$starts eq "scan_input" ? "scan input port to SI" : "scan link, QN to SI"}]
            }
            D {
                set class [expr {"register" in $starts ? "flop to flop, D" : "input port to flop, D"}]
            }
            "output port" {
                set class "output port"
            }
            default {
                set class "register file $kind"
            }
        }
        dict set own $class 1
    }
    set class [expr {[dict size $own] == 1 ? [lindex [dict keys $own] 0] : "shared by several classes"}]
    return [list $class $reached]
}
