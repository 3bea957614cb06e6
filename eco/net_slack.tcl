# Setup slack at the driver of every net of the frozen layout

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $::env(START_ODB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(START_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(START_SPEF)
}

# One line a net: its name and the worst setup slack through its driver, in ps
set out [open $::env(NET_SLACK) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne ""} {
                set slack [get_property $pin slack_max]
                if {$slack ne "INF" && $slack ne ""} {
                    puts $out "[$net getName] [format %.1f $slack]"
                    incr count
                }
            }
            break
        }
    }
}
close $out
puts "net_slack: $count nets"
