# Shared tie cells at the register files

# The register files' write masks are held high, and the floorplan gives every
# mask pin a tie cell of its own: 1,408 cells, about 60 um2. Join each run of
# neighbouring mask pins of one register file on one tie cell, the others are
# removed. The tie drives gate inputs alone, so its load only adds wire. The
# shared ties and their nets are marked dont_touch, because repair would give
# each pin its own tie again.
set block [ord::get_db_block]
set pins_per_tie $::env(PINS_PER_TIE)

proc tie_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
            return $other
        }
    }
    return NULL
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set kept 0
set removed 0
foreach inst $macros {

    # Collect the tied pins of this register file by tie kind, in pin order
    set tied {}
    foreach iterm [$inst getITerms] {
        set driver [tie_driver $iterm]
        if {$driver eq "NULL"} {
            continue
        }
        set kind [[[$driver getInst] getMaster] getName]
        lassign [$iterm getAvgXY] found x y
        dict lappend tied $kind [list $y $iterm $driver]
    }

    # Move each run onto its first tie and remove the ties left without loads
    dict for {kind entries} $tied {
        set entries [lsort -integer -index 0 $entries]
        for {set first 0} {$first < [llength $entries]} {incr first $pins_per_tie} {
            set run [lrange $entries $first [expr {$first + $pins_per_tie - 1}]]
            set shared_net [[lindex $run 0 2] getNet]
            incr kept
            foreach entry [lrange $run 1 end] {
                lassign $entry y iterm driver
                set old_net [$iterm getNet]
                if {$old_net eq $shared_net} {
                    continue
                }
                $iterm disconnect
                $iterm connect $shared_net
                if {[llength [$old_net getITerms]] == 1} {
                    odb::dbInst_destroy [$driver getInst]
                    odb::dbNet_destroy $old_net
                    incr removed
                }
            }
            [[lindex $run 0 2] getInst] setDoNotTouch 1
            $shared_net setDoNotTouch 1
        }
    }
}
puts "Ties: register file pins on $kept shared tie cells, $removed tie cells removed"
