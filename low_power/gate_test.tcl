# Test enable of the clock gates from synthesis

# Synthesis ties the test enable of the clock gates that it adds low. Shift
# needs every gate open, so each such gate takes scan_en, as the gates of the
# RTL do, and ties left without loads are removed.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set joined 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 985 "Clock gate [$inst getName] has no test enable"
    }
    set tied 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {!$tied} {
        continue
    }
    $test_pin disconnect
    $test_pin connect $scan_enable
    dict set ties [$net getName] $net
    incr joined
}

# Remove the ties that drive nothing now
set removed 0
dict for {name net} $ties {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && $driver ne "NULL"} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "Clock gates: $joined test enables moved from a tie to scan_en, $removed ties removed"
