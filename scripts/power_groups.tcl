# Power by group

fconfigure stdout -buffering line
proc give_up {message} {
    puts stderr "power_groups: ERROR $message"
    exit 1
}
proc progress {message} {
    puts "power_groups: [expr {[clock seconds] - $::started}] s, $message"
}
set started [clock seconds]

# Check the inputs
foreach name {LEFS DEF LIB_FILES SPEF ACTIVITY PORTS_SDC MACRO_MW REPORT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        give_up "$name is not set"
    }
}
foreach file [concat $::env(LEFS) [list $::env(DEF)] $::env(LIB_FILES) [list $::env(SPEF) $::env(ACTIVITY) $::env(PORTS_SDC)]] {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
}
if {![string is double -strict $::env(MACRO_MW)]} {
    give_up "MACRO_MW is $::env(MACRO_MW), not a number of mW"
}
set macro_power [expr {$::env(MACRO_MW) * 1e-3}]
set report_file $::env(REPORT)
file mkdir [file dirname $report_file]

# Read the layout
progress "reading [llength $::env(LEFS)] LEFs and $::env(DEF)"
foreach lef $::env(LEFS) {
    if {[catch {read_lef $lef} message]} {
        give_up "cannot read $lef: $message"
    }
}
if {[catch {read_def $::env(DEF)} message]} {
    give_up "cannot read $::env(DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0 || [llength [$block getNets]] == 0} {
    give_up "$::env(DEF) holds no components or nets"
}
set dbu [$block getDbUnitsPerMicron]

# Read Liberty and its supply voltage
set voltages {}
foreach library $::env(LIB_FILES) {
    set channel [open $library rb]
    if {[string match *.gz $library]} {
        zlib push gunzip $channel
        set text [read $channel 65536]
    } else {
        set text [read $channel]
    }
    close $channel
    if {![regexp {nom_voltage\s*:\s*([0-9.eE+-]+)} $text -> voltage]} {
        give_up "$library states no nom_voltage"
    }
    dict set voltages $voltage $library

    # Read a memory view's read arcs as combinational. The timer carries no activity
    # across a clock-to-output arc of a cell without a register model, so the read
    # data and every cell behind it would count as idle.
    set edge_arcs {timing_type\s*:\s*(rising|falling)_edge\s*;}
    if {[regexp {\mmemory\s*\(\s*\)} $text] && [regexp $edge_arcs $text]} {
        set count [regsub -all $edge_arcs $text {timing_type : combinational;} text]
        set library "[file rootname $report_file]_[file tail $library]"
        set channel [open $library w]
        puts -nonewline $channel $text
        close $channel
        progress "$count read arcs made combinational in $library"
    }
    if {[catch {read_liberty $library} message]} {
        give_up "cannot read $library: $message"
    }
}
if {[dict size $voltages] != 1} {
    give_up "the libraries state [dict size $voltages] supply voltages: [dict keys $voltages]"
}
set supply [lindex [dict keys $voltages] 0]
progress "read [llength $::env(LIB_FILES)] Liberty files at $supply V"

# Take each net's wire capacitance from the SPEF
progress "scanning $::env(SPEF)"
set channel [open $::env(SPEF)]
fconfigure $channel -buffersize 1048576
set spef_names {}
set spef_wire {}
set divider /
set cap_unit ""
set section ""
while {[gets $channel line] >= 0} {
    if {[string index $line 0] ne "*"} {
        continue
    }
    if {[string is digit [string index $line 1]]} {
        if {$section eq "*NAME_MAP" && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
            dict set spef_names $index [string map {\\ {}} $name]
        }
        continue
    }
    regexp {^\*[A-Z_]+} $line section
    if {[regexp {^\*D_NET (\S+) (\S+)} $line -> name total]} {
        if {[dict exists $spef_names $name]} {
            set name [dict get $spef_names $name]
        }
        dict set spef_wire [string map {\\ {}} $name] $total
    } elseif {[regexp {^\*DIVIDER (\S)} $line -> divider]} {
    } elseif {[regexp {^\*C_UNIT ([0-9.]+) (\S+)} $line -> scale unit]} {
        set cap_unit [expr {$scale * [dict get {PF 1e-12 FF 1e-15 NF 1e-9} [string toupper $unit]]}]
    }
}
close $channel
if {$cap_unit eq "" || [dict size $spef_wire] == 0} {
    give_up "$::env(SPEF) has no *C_UNIT or no *D_NET"
}
unset spef_names

# Read the parasitics, port constraints and activity
sta::set_path_divider $divider
if {[catch {read_spef $::env(SPEF)} message]} {
    give_up "cannot read $::env(SPEF): $message"
}
sta::set_path_divider /
progress "read the parasitics of [dict size $spef_wire] nets"

set channel [open $::env(PORTS_SDC)]
set ports_text [read $channel]
close $channel
if {![regexp {set_load|set_driving_cell} $ports_text]} {
    give_up "$::env(PORTS_SDC) sets no port load or driving cell"
}
# Read the port constraints in ns and pF, the units they are written in. In the
# libraries' units (ps and fF) every port load would be 1,000 times too small.
set_cmd_units -time ns -capacitance pF -resistance kOhm
if {[catch {source $::env(PORTS_SDC)} message]} {
    give_up "cannot apply $::env(PORTS_SDC): $message"
}

namespace eval ::so {}
if {[catch {source $::env(ACTIVITY)} message]} {
    give_up "cannot apply $::env(ACTIVITY): $message"
}
if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
    give_up "$::env(ACTIVITY) sets no ::so::activity"
}
progress "read [array size ::so::activity] activities"
set scene [sta::cmd_scene]

# Pair the timer's nets with the layout's
set sta_nets {}
foreach net [get_nets *] {
    dict set sta_nets [[sta::sta_to_db_net $net] getName] $net
}

# Look up Liberty pin capacitances once per cell and pin
set pin_caps {}
proc pin_cap {iterm} {
    global pin_caps scene
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $pin_caps $key]} {
        set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
        if {$cell eq "NULL" || $cell eq ""} {
            give_up "no Liberty for [[[$iterm getInst] getMaster] getName]"
        }
        set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
        if {$port eq "NULL" || $port eq ""} {
            give_up "no Liberty pin $key"
        }
        dict set pin_caps $key [$port capacitance $scene max]
    }
    return [dict get $pin_caps $key]
}

# Sum the routed length of a net, in um
set decoder [odb::dbWireDecoder]
proc wire_length {net} {
    global decoder
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return 0.0
    }
    $decoder begin $wire
    set length 0
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
        }
    }
    return [expr {double($length) / $::dbu}]
}

source [file join [file dirname [info script]] hold_classes.tcl]

# Trace the clock nets from the clock ports
set clock_nets {}
set clock_drivers {}
set pending {}
foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        give_up "no clock port $port"
    }
    lappend pending [$bterm getNet]
}
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {![string match *clk* $pin]} {
                give_up "clock net [$net getName] reaches [$inst getName]/$pin, no clock pin"
            }
            lappend sinks "register file" $iterm
        } elseif {[string match ICG* $cell] && $pin eq "CLK"} {
            lappend sinks "clock gate" $iterm
            foreach output [signal_outputs $inst] {
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $cell] && $pin eq "CLK"} {
            lappend sinks "flop" $iterm
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell] && [llength [signal_outputs $inst]] == 1} {
            lappend sinks "buffer" $iterm
            dict set clock_drivers [$inst getName] 1
            set output [lindex [signal_outputs $inst] 0]
            if {[$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        } else {
            give_up "clock net [$net getName] reaches [$inst getName]/$pin of $cell, no clock pin"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            give_up "clock net [$net getName] reaches the port [$bterm getName]"
        }
    }
    dict set clock_nets [$net getName] $sinks
}
progress "[dict size $clock_nets] clock nets, [dict size $clock_drivers] buffers and inverters on them"

# Compute the power and group of every cell
proc tally {key cells area power} {
    global groups
    if {![dict exists $groups $key]} {
        dict set groups $key {0 0.0 0.0 0.0 0.0}
    }
    lassign [dict get $groups $key] count sum_area internal switching leakage
    lassign $power add_internal add_switching add_leakage
    dict set groups $key [list [expr {$count + $cells}] [expr {$sum_area + $area}] \
        [expr {$internal + $add_internal}] [expr {$switching + $add_switching}] [expr {$leakage + $add_leakage}]]
}
proc group_row {key} {
    global groups
    if {[dict exists $groups $key]} {
        return [dict get $groups $key]
    }
    return {0 0.0 0.0 0.0 0.0}
}
set groups {}
set power_of {}
set group_of {}
set flops {}
set physical {}
set instance_count 0
set pin_count 0
set unannotated {}
set named {}
set total {0.0 0.0 0.0}
progress "computing the power of each cell"
foreach inst [sta::network_leaf_instances] {
    incr instance_count
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    set cell [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
        if {![dict exists $physical $cell]} {
            dict set physical $cell [list 0 0.0 [lrange [sta::instance_power $inst $scene] 0 2]]
        }
        lassign [dict get $physical $cell] count sum_area power
        dict set physical $cell [list [incr count] [expr {$sum_area + $area}] $power]
        continue
    }
    if {[$inst liberty_cell] eq "NULL"} {
        give_up "no Liberty for $cell of [$db_inst getName]"
    }
    set power [lrange [sta::instance_power $inst $scene] 0 2]
    set name [$db_inst getName]
    dict set power_of $name $power
    set total [lmap sum $total add $power {expr {$sum + $add}}]

    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        dict set named [string map {\\ {} / .} [get_full_name $pin]] 1
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pin_count
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            lappend unannotated [get_full_name $pin]
        }
    }
    $iterator finish

    if {[$master isBlock]} {
        set key 1
    } elseif {[string match spare* $name]} {
        set used 0
        foreach output [signal_outputs $db_inst] {
            set net [$output getNet]
            if {$net ne "NULL" && [$net getBTermCount] + [$net getITermCount] > 1} {
                set used 1
            }
        }
        set key [expr {[string match TIE* $cell] ? "7 spare ties" : ($used ? "7 spares used" : "7 spares idle")}]
    } elseif {[string match TIE* $cell]} {
        set key "7 ties"
    } elseif {[string match ICG* $cell]} {
        set key 2b
    } elseif {[dict exists $clock_drivers $name] || [regexp {^(clkbuf|macro_clock)} $name]} {
        set key 2c
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
        set key 3
        lappend flops $inst
    } elseif {[string match hold* $name]} {
        set key "4 [lindex [hold_class $db_inst] 0]"
    } elseif {[regexp {^(rebuffer|split|wire|max_cap|max_length|load_slew|recover_tap)[0-9]} $name -> kind]} {
        set key "5 $kind"
    } elseif {[regexp {^(input|output)[0-9]+$} $name -> kind]} {
        set key "5 port $kind"
    } elseif {[string first . $name] < 0} {
        if {[regexp {^(remap|eco_tee_cell|scan_en_l)} $name -> kind]} {
            set key "6 top $kind"
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell] && [llength [signal_outputs $db_inst]] == 1} {
            set key "5 other"
        } else {
            set key "6 top other"
        }
    } else {
        set key "6 [lindex [split $name .] 0]"
    }
    dict set group_of $name $key
    tally $key 1 $area $power
}
progress "[dict size $power_of] cells, [expr {$instance_count - [dict size $power_of]}] fillers and taps, $pin_count pins"

# Check that fillers and taps draw nothing, as they are left out of the groups
dict for {cell entry} $physical {
    lassign [lindex $entry 2] internal switching leakage
    if {$internal != 0 || $switching != 0 || $leakage != 0} {
        give_up "$cell, a filler or tap, draws [lindex $entry 2] W"
    }
}

# Stop on activity that misses pins
foreach port [get_ports *] {
    dict set named [string map {\\ {}} [get_full_name $port]] 1
}
set strays 0
foreach name [array names ::so::activity] {
    if {![dict exists $named $name]} {
        incr strays
    }
}
unset named
set missing [llength $unannotated]
if {$missing > 0.01 * $pin_count} {
    give_up "the activity leaves $missing of $pin_count pins unannotated, over 1%, and $strays of\
        [array size ::so::activity] activities name no pin or port (first pins: [lrange $unannotated 0 4])"
}
progress "activity on [expr {$pin_count - $missing}] of $pin_count pins; $strays of [array size ::so::activity] activities name no pin or port"

# Add the fixed power of each register file
set macro_count [lindex [group_row 1] 0]
tally 1 0 0.0 [list [expr {$macro_count * $macro_power}] 0.0 0.0]
lassign $total internal switching leakage
set total_power [expr {$internal + $switching + $leakage + $macro_count * $macro_power}]
progress [format "total %.4f mW, of which %d register files at %s mW" [expr {$total_power * 1e3}] $macro_count $::env(MACRO_MW)]

# Find a net's load, wire capacitance and switching, 0.5 C V^2 times its toggle rate
proc net_figures {net} {
    global sta_nets scene supply spef_wire cap_unit
    set name [$net getName]
    if {![dict exists $sta_nets $name]} {
        give_up "the timer has no net $name"
    }
    set sta_net [dict get $sta_nets $name]
    set load [$sta_net capacitance $scene max]
    set plain [string map {\\ {}} $name]
    if {![dict exists $spef_wire $plain]} {
        give_up "$::env(SPEF) has no *D_NET for $name"
    }
    set wire [expr {[dict get $spef_wire $plain] * $cap_unit}]
    set rate 0.0
    foreach pin [get_pins -of_objects $sta_net] {
        if {[$pin is_driver]} {
            set rate [lindex [get_property $pin activity] 0]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set rate [lindex [get_property [get_ports [$bterm getName]] activity] 0]
        }
    }
    return [list $load $wire [expr {0.5 * $load * $supply * $supply * $rate}]]
}

# Split the clock nets' switching between sink pins and wire
set clock_pins {}
set root_nets 0
set worst_load 0.0
foreach kind {flop "clock gate" "register file" buffer} {
    dict set clock_pins $kind 0.0
}
dict for {name sinks} $clock_nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        incr root_nets
        continue
    }
    set driver_name [[$driver getInst] getName]
    if {[llength [signal_outputs [$driver getInst]]] != 1} {
        give_up "clock net $name is driven by $driver_name, which has more than one output"
    }
    lassign [net_figures $net] load wire switching
    lassign [dict get $power_of $driver_name] - inst_switching -
    if {abs($switching - $inst_switching) > 1e-4 * max($inst_switching, 1e-12)} {
        give_up [format "clock net %s: 0.5 C V2 f gives %.4g W, %s switches %.4g W" $name $switching $driver_name $inst_switching]
    }
    set pins 0.0
    foreach {kind iterm} $sinks {
        set pins [expr {$pins + [pin_cap $iterm]}]
    }
    set worst_load [expr {max($worst_load, abs($wire + $pins - $load) / $load)}]
    set pin_share [expr {$inst_switching * $pins / ($wire + $pins)}]
    foreach {kind iterm} $sinks {
        dict set clock_pins $kind [expr {[dict get $clock_pins $kind] + $inst_switching * [pin_cap $iterm] / ($wire + $pins)}]
    }
    tally [dict get $group_of $driver_name] 0 0.0 [list 0.0 [expr {-$inst_switching}] 0.0]
    tally 2a 0 0.0 [list 0.0 $pin_share 0.0]
    tally 2d 0 0.0 [list 0.0 [expr {$inst_switching - $pin_share}] 0.0]
}
if {$worst_load > 0.005} {
    give_up [format "a clock net's SPEF wire and Liberty pin capacitance differ from the timer's load by %.2f%%" [expr {100 * $worst_load}]]
}
progress [format "clock nets split, wire and pins within %.3f%% of the timer's load, %d nets from ports left out" \
    [expr {100 * $worst_load}] $root_nets]

# Name registers without bit index and cell suffix
proc register_name {name} {
    regsub -all {\\?\[[0-9]+\\?\]} $name {} name
    regsub {\$.*$} $name {} name
    return $name
}
proc is_register {inst} {
    return [expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]}]
}
set buses {}

# Trace the payload read bus from the register file outputs to the read registers
set payload_macros 0
set pending {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_payload.* [$inst getName]]} {
        incr payload_macros
        foreach output [signal_outputs $inst] {
            if {[$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
if {$payload_macros == 0} {
    give_up "no register file in u_payload"
}
set nets {}
set ends {}
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $nets [$net getName]]} {
        continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            dict incr ends [register_name [$inst getName]]
            continue
        }
        foreach output [signal_outputs $inst] {
            if {[$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict incr ends "port [$bterm getName]"
        }
    }
}
dict set buses 8a [list "payload read: $payload_macros register files to [join [lmap {register count} $ends {format "%s (%d)" $register $count}] {, }]" $nets]
set payload_nets $nets

# Trace the egress bus back from the cph_data ports to its registers
set nets {}
set starts {}
set pending {}
foreach bterm [$block getBTerms] {
    if {[string match cph_data* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        lappend pending [$bterm getNet]
    }
}
if {[llength $pending] == 0} {
    give_up "no cph_data output port"
}
set port_count [llength $pending]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $nets [$net getName]]} {
        continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            dict incr starts [register_name [$inst getName]]
            continue
        }
        foreach input [signal_inputs $inst] {
            if {[$input getNet] ne "NULL"} {
                lappend pending [$input getNet]
            }
        }
    }
}
dict set buses 8b [list "egress: [join [lmap {register count} $starts {format "%s (%d)" $register $count}] {, }] to $port_count cph_data ports" $nets]

# Find the other nets between the framer and the payload unit, through top-level buffers
set nets {}
set sinks {}
set drivers 0
foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit ni {u_framer u_payload}} {
        continue
    }
    set other [expr {$unit eq "u_framer" ? "u_payload" : "u_framer"}]
    foreach output [signal_outputs $inst] {
        set start [$output getNet]
        if {$start eq "NULL" || [dict exists $payload_nets [$start getName]]} {
            continue
        }
        set found {}
        set reached {}
        set pending [list $start]
        while {[llength $pending] > 0} {
            set pending [lassign $pending net]
            if {[dict exists $found [$net getName]]} {
                continue
            }
            dict set found [$net getName] $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[string match $other.* [$load getName]]} {
                    if {[[$load getMaster] isBlock]} {
                        regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {} pin
                        dict set reached "register file $pin" 1
                    } elseif {[is_register $load]} {
                        dict set reached "flop [[$iterm getMTerm] getName]" 1
                    } else {
                        dict set reached "logic" 1
                    }
                } elseif {[string first . [$load getName]] < 0 && ![is_register $load]} {
                    foreach next [signal_outputs $load] {
                        if {[$next getNet] ne "NULL"} {
                            lappend pending [$next getNet]
                        }
                    }
                }
            }
        }
        if {[dict size $reached] > 0} {
            set nets [dict merge $nets $found]
            incr drivers
            foreach sink [dict keys $reached] {
                dict incr sinks $sink
            }
        }
    }
}
set widest 0
foreach {sink count} $sinks {
    set widest [expr {max($widest, $count)}]
}
set sinks [lsort -stride 2 -index 1 -integer -decreasing $sinks]
dict set buses 8c [list "other framer and payload nets: $drivers drivers into [join [lmap {sink count} $sinks {format "%s (%d)" $sink $count}] {, }], widest $widest bits, [expr {$widest >= 512 ? "a 512-bit bus" : "no 512-bit bus"}]" $nets]

# Sum each bus, and check each driver's nets against its switching power
set bus_figures {}
set checked {}
foreach key {8a 8b 8c} {
    lassign [dict get $buses $key] label nets
    set length 0.0
    set wire_sum 0.0
    set load_sum 0.0
    set switching_sum 0.0
    dict for {name net} $nets {
        lassign [net_figures $net] load wire switching
        set length [expr {$length + [wire_length $net]}]
        set wire_sum [expr {$wire_sum + $wire}]
        set load_sum [expr {$load_sum + $load}]
        set switching_sum [expr {$switching_sum + $switching}]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && $driver ne ""} {
            dict set checked [[$driver getInst] getName] [$driver getInst]
        }
    }
    dict set bus_figures $key [list $label [dict size $nets] $length $wire_sum $load_sum $switching_sum]
}
set worst_driver 0.0
dict for {name inst} $checked {
    set switching 0.0
    foreach output [signal_outputs $inst] {
        if {[$output getNet] ne "NULL"} {
            set switching [expr {$switching + [lindex [net_figures [$output getNet]] 2]}]
        }
    }
    lassign [dict get $power_of $name] - inst_switching -
    set worst_driver [expr {max($worst_driver, abs($switching - $inst_switching))}]
}
if {$worst_driver > 1e-9} {
    give_up [format "a bus driver's nets switch %.3g W away from its switching power" $worst_driver]
}
progress [format "buses traced, %d drivers within %.2g W of their switching power" [dict size $checked] $worst_driver]

# Recompute the flops with only the clock pin toggling, each pin keeping its duty
progress "computing [llength $flops] flops with only the clock toggling"
foreach inst $flops {
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [$pin port_name] eq "CLK"} {
            continue
        }
        set key [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists ::so::activity($key)]} {
            set duty [lindex $::so::activity($key) 1]
        } else {
            set duty [lindex [get_property $pin activity] 1]
        }
        sta::set_power_pin_activity $pin 0 $duty
    }
    $iterator finish
}
set clock_internal 0.0
foreach inst $flops {
    set clock_internal [expr {$clock_internal + [lindex [sta::instance_power $inst $scene] 0]}]
}
tally 2a 0 0.0 [list $clock_internal 0.0 0.0]
tally 3 0 0.0 [list [expr {-$clock_internal}] 0.0 0.0]

# Order the rows
set units {}
set top_kinds {}
dict for {key -} $groups {
    if {[regexp {^6 top (.*)$} $key -> kind]} {
        lappend top_kinds $kind
    } elseif {[regexp {^6 (.*)$} $key -> unit]} {
        lappend units $unit
    }
}
set layout [list \
    1 "register files" {1} \
    2 "clock trees" {2a 2b 2c 2d} \
    2a "  flop clock pins, clock sink pins" {2a} \
    2b "  clock gates" {2b} \
    2c "  clock buffers and inverters" {2c} \
    2d "  clock wire" {2d} \
    3 "flops, data part" {3}]
set hold_keys [lmap class $hold_classes {string cat "4 " $class}]
lappend layout 4 "hold buffers" $hold_keys
foreach class $hold_classes {
    lappend layout "4 $class" "  $class" [list "4 $class"]
}
set repair_kinds {rebuffer split wire max_cap max_length load_slew recover_tap other}
set repair_keys [concat [lmap kind $repair_kinds {string cat "5 " $kind}] {{5 port input} {5 port output}}]
lappend layout 5 "repair and port buffers" $repair_keys
foreach kind $repair_kinds {
    lappend layout "5 $kind" [expr {$kind eq "other" ? "  other buffers at the top" : "  $kind*"}] [list "5 $kind"]
}
lappend layout "5 port input" "  input port buffers" {{5 port input}} "5 port output" "  output port buffers" {{5 port output}}
set logic_keys [concat [lmap unit [lsort $units] {string cat "6 " $unit}] [lmap kind [lsort $top_kinds] {string cat "6 top " $kind}]]
lappend layout 6 "logic by unit" $logic_keys
foreach unit [lsort $units] {
    lappend layout "6 $unit" "  $unit" [list "6 $unit"]
}
foreach kind [lsort $top_kinds] {
    lappend layout "6 top $kind" [expr {$kind eq "other" ? "  top, other cells" : "  top, $kind*"}] [list "6 top $kind"]
}
set spare_keys {{7 spares used} {7 spares idle} {7 spare ties} {7 ties}}
lappend layout 7 "spares and ties" $spare_keys \
    "7 spares used" "  spare cells in use" {{7 spares used}} \
    "7 spares idle" "  spare cells idle" {{7 spares idle}} \
    "7 spare ties" "  spare island tie cells" {{7 spare ties}} \
    "7 ties" "  other tie cells" {{7 ties}}

# Check that every cell is in one group and that the groups add up to the total
set known [concat 1 2a 2b 2c 2d 3 $hold_keys $repair_keys $logic_keys $spare_keys]
dict for {key -} $groups {
    if {$key ni $known} {
        give_up "cells of group $key are in no row"
    }
}
set cell_sum 0
set group_sum 0.0
foreach key $known {
    lassign [group_row $key] count - internal switching leakage
    incr cell_sum $count
    set group_sum [expr {$group_sum + $internal + $switching + $leakage}]
}
if {$cell_sum != [dict size $power_of]} {
    give_up "the groups hold $cell_sum cells of [dict size $power_of]"
}
if {abs($group_sum - $total_power) > 1e-6} {
    give_up [format "the groups add up to %.4f mW, the total is %.4f mW" [expr {$group_sum * 1e3}] [expr {$total_power * 1e3}]]
}

# Write the report and its CSV
set report [open $report_file w]
set csv [open "[file rootname $report_file].csv" w]
puts $csv "key,label,cells,area_um2,internal_mw,switching_mw,leakage_mw,total_mw,nets,wire_length_um,wire_pf,load_pf"
set activity_label "the sign-off workload's activity"
if {[info exists ::env(ACTIVITY_LABEL)] && $::env(ACTIVITY_LABEL) ne ""} {
    set activity_label $::env(ACTIVITY_LABEL)
}
puts $report "Power of [$block getName] by group, in mW at the TT corner, from $activity_label"
puts $report "Layout $::env(DEF)"
puts $report "Parasitics $::env(SPEF)"
puts $report "Activity $::env(ACTIVITY)"
puts $report ""
set header [format "%-5s %-38s %7s %10s %10s %10s %10s %10s" group "" cells "area um2" internal switching leakage total]
puts $report $header
foreach {key label members} $layout {
    set sum {0 0.0 0.0 0.0 0.0}
    foreach member $members {
        set sum [lmap a $sum b [group_row $member] {expr {$a + $b}}]
    }
    lassign $sum count area internal switching leakage
    set power [expr {$internal + $switching + $leakage}]
    if {$key in {2a 2d}} {
        set cells -
        set area_text -
    } else {
        set cells $count
        set area_text [format "%.2f" $area]
    }
    puts $report [format "%-5s %-38s %7s %10s %10.4f %10.4f %10.4f %10.4f" \
        [expr {[string match {[4-7] *} $key] ? "" : $key}] $label $cells $area_text \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$power * 1e3}]]
    # Keep the commas of a hold class out of its key, which is not quoted
    puts $csv [join [list [string map {" " _ , {}} $key] "\"[string trim $label]\"" \
        [expr {$key in {2a 2d} ? "" : $count}] [expr {$key in {2a 2d} ? "" : [format %.2f $area]}] \
        [format %.6f [expr {$internal * 1e3}]] [format %.6f [expr {$switching * 1e3}]] \
        [format %.6f [expr {$leakage * 1e3}]] [format %.6f [expr {$power * 1e3}]] {} {} {} {}] ,]
}
lassign $total internal switching leakage
set internal [expr {$internal + $macro_count * $macro_power}]
puts $report [format "%-5s %-38s %7d %10s %10.4f %10.4f %10.4f %10.4f" "" "total" [dict size $power_of] "" \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total_power * 1e3}]]
puts $csv [join [list total "\"total\"" [dict size $power_of] {} [format %.6f [expr {$internal * 1e3}]] \
    [format %.6f [expr {$switching * 1e3}]] [format %.6f [expr {$leakage * 1e3}]] [format %.6f [expr {$total_power * 1e3}]] {} {} {} {}] ,]

set physical_count 0
set physical_area 0.0
dict for {cell entry} $physical {
    incr physical_count [lindex $entry 0]
    set physical_area [expr {$physical_area + [lindex $entry 1]}]
}
puts $report ""
puts $report [format "Fillers and taps, left out: %d cells, %.2f um2, no power." $physical_count $physical_area]
puts $report [format "Register files: %d at %s mW each in the internal column, with the view's switching and leakage." \
    $macro_count $::env(MACRO_MW)]
puts $report [format "Flop clock pins: internal power of %d flops with every pin but CLK idle, %.4f mW; the flops are counted in group 3." \
    [llength $flops] [expr {$clock_internal * 1e3}]]
puts $report "Sink pin switching of the clock nets by sink, part of 2a:"
foreach {kind label} {flop "flop CLK pins" "clock gate" "clock gate CLK pins" "register file" "register file clock pins" \
                      buffer "clock buffer inputs"} {
    puts $report [format "  %-36s %10.4f" $label [expr {[dict get $clock_pins $kind] * 1e3}]]
}
puts $report [format "Clock nets: %d, split by SPEF wire against Liberty pin capacitance (within %.3f%% of the timer's load); %d driven from ports carry no cell's power." \
    [dict size $clock_nets] [expr {100 * $worst_load}] $root_nets]
puts $report "Activity on [expr {$pin_count - $missing}] of $pin_count pins; $strays of [array size ::so::activity] activities name no pin or port."

# Leave the length out before routing, where the buses have no wire yet
set routed_length 0.0
dict for {key figures} $bus_figures {
    set routed_length [expr {$routed_length + [lindex $figures 2]}]
}
puts $report ""
puts $report "Buses, apart from the groups: net switching as 0.5 C V^2 f at $supply V"
if {$routed_length == 0} {
    puts $report "The layout is not routed, so no length is given. The wire capacitance is that of the SPEF."
}
puts $report [format "%-5s %6s %11s %9s %9s %10s  %s" bus nets "length um" "wire pF" "load pF" switching ""]
dict for {key figures} $bus_figures {
    lassign $figures label count length wire load switching
    set length_text -
    set length_field {}
    if {$routed_length > 0} {
        set length_text [format %.1f $length]
        set length_field $length_text
    }
    puts $report [format "%-5s %6d %11s %9.4f %9.4f %10.4f  %s" $key $count $length_text [expr {$wire * 1e12}] \
        [expr {$load * 1e12}] [expr {$switching * 1e3}] $label]
    puts $csv [join [list $key "\"[string map {\" '} $label]\"" {} {} {} [format %.6f [expr {$switching * 1e3}]] {} {} \
        $count $length_field [format %.6f [expr {$wire * 1e12}]] [format %.6f [expr {$load * 1e12}]]] ,]
}
close $report
close $csv

puts [format "power_groups: total %.4f mW in %d cells, report in %s" [expr {$total_power * 1e3}] [dict size $power_of] $report_file]
progress "done"
