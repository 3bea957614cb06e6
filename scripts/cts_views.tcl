# Clock tree stage views

fconfigure stdout -buffering line
proc stop {message} {
    puts stderr "cts_views: ERROR $message"
    exit 1
}
proc progress {message} {
    puts "cts_views: [expr {[clock seconds] - $::started}] s, $message"
}
set started [clock seconds]

# Check the inputs
foreach name {LAYOUT LIB_FILES SDC RC_TCL DEF_OUT NETLIST_OUT SPEF_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "$name is not set"
    }
}
foreach file [concat [list $::env(LAYOUT)] $::env(LIB_FILES) [list $::env(SDC) $::env(RC_TCL)]] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}
foreach file [list $::env(DEF_OUT) $::env(NETLIST_OUT) $::env(SPEF_OUT)] {
    file mkdir [file dirname $file]
    file delete $file
}

# Read the database and the TT libraries
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
progress "reading $::env(LAYOUT)"
if {[catch {read_db $::env(LAYOUT)} message]} {
    stop "cannot read $::env(LAYOUT): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    stop "$::env(LAYOUT) holds no design"
}

# Stop on a database without a clock tree or with routed wires
set tree_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        incr tree_buffers
    }
}
if {$tree_buffers == 0} {
    stop "$::env(LAYOUT) has no clock tree buffer (clkbuf*)"
}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed > 0} {
    stop "$::env(LAYOUT) has $routed routed signal nets, not a clock tree stage database"
}
progress "[llength [$block getInsts]] instances, $tree_buffers tree buffers"

# Write the DEF
write_def $::env(DEF_OUT)
progress "DEF written to $::env(DEF_OUT)"

# Write the netlist without taps and other cells that have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || $signal_pins == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
progress "netlist written to $::env(NETLIST_OUT), without [llength $physical] physical cells"

# Read the clocks of the stage's constraints. The rest is left out: the
# driving cells name the slow libraries, and the estimate leaves out every net
# that case analysis holds constant, which the extracted SPEF of a routed
# layout does not.
set channel [open $::env(SDC)]
set text [regsub -all {\\\n} [read $channel] " "]
close $channel
set sdc_copy "[file rootname $::env(SPEF_OUT)]_clocks.sdc"
set channel [open $sdc_copy w]
foreach line [split $text \n] {
    if {[regexp {^\s*(create_clock|create_generated_clock|set_propagated_clock)\s} $line]} {
        puts $channel $line
    }
}
close $channel
if {[catch {read_sdc $sdc_copy} message]} {
    stop "cannot read $sdc_copy: $message"
}
if {[llength [all_clocks]] == 0} {
    stop "$::env(SDC) defines no clock"
}

# Estimate the wires from the placement
source $::env(RC_TCL)
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
if {![file exists $::env(SPEF_OUT)] || [file size $::env(SPEF_OUT)] == 0} {
    stop "no SPEF written to $::env(SPEF_OUT)"
}

# Check that every net with two or more pins has an entry. The estimate leaves
# out the nets of tie cells, which never switch.
set channel [open $::env(SPEF_OUT)]
set spef_nets 0
while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        incr spef_nets
    }
}
close $channel
set signal_nets 0
set tie_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        incr tie_nets
    } else {
        incr signal_nets
    }
}
if {$spef_nets != $signal_nets} {
    stop "$::env(SPEF_OUT) has $spef_nets nets, the layout $signal_nets with two or more pins besides $tie_nets tie nets"
}
progress "SPEF of $spef_nets nets written to $::env(SPEF_OUT), $tie_nets tie nets left out"
