# Pin activity from a SAIF file

fconfigure stdout -buffering line
proc give_up {message} {
    puts stderr "saif_activity: ERROR $message"
    exit 1
}
proc progress {message} {
    puts "saif_activity: [expr {[clock seconds] - $::started}] s, $message"
}
set started [clock seconds]

# Check the inputs
foreach name {LEFS DEF SAIF SCOPE OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        give_up "$name is not set"
    }
}
foreach file [concat $::env(LEFS) [list $::env(DEF) $::env(SAIF)]] {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
}
if {[file size $::env(SAIF)] == 0} {
    give_up "$::env(SAIF) is empty"
}
set scope [split $::env(SCOPE) /]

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
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    give_up "$::env(DEF) holds no components"
}

# Read the nets of the scope. Every line must be one the parser knows, so that a
# file in another layout stops here rather than leaving nets out.
progress "reading $::env(SAIF)"
set scales {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
set channel [open $::env(SAIF)]
fconfigure $channel -buffersize 1048576
set stack {}
set duration ""
set timescale ""
set nets {}
set cells 0
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {$line eq ")"} {
        if {[llength $stack] == 0} {
            give_up "line $number of $::env(SAIF) closes more than it opened"
        }
        set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\(INSTANCE\s+(?:"[^"]*"\s+)?(\S+)$} $line -> name]} {
        if {[lrange $stack 1 end] eq $scope} {
            incr cells
        }
        lappend stack [string map {\\ {}} $name]
    } elseif {[regexp {^\((NET|PORT)$} $line -> kind]} {
        lappend stack $kind
    } elseif {[regexp {^\((\S+)\s+((?:\((?:T0|T1|TX|TZ|TC|TB|IG|IK)\s+[0-9]+\)\s*)+)\)$} $line -> name fields]} {
        if {[lindex $stack end] ni {NET PORT}} {
            give_up "line $number of $::env(SAIF) gives a net outside a NET or PORT section"
        }
        if {[lrange $stack 1 end-1] eq $scope} {
            set figures {T0 0 T1 0 TX 0 TC 0}
            foreach {- field value} [regexp -all -inline {\((\S+)\s+([0-9]+)\)} $fields] {
                dict set figures $field $value
            }
            dict set nets [string map {\\ {}} $name] $figures
        }
    } elseif {[regexp {^\(DURATION\s+([0-9.eE+]+)\)$} $line -> duration]} {
    } elseif {[regexp {^\(TIMESCALE\s+([0-9]+)\s*([a-z]+)\)$} $line -> count unit]} {
        if {![dict exists $scales $unit]} {
            give_up "$::env(SAIF) has the time unit $unit"
        }
        set timescale [expr {$count * [dict get $scales $unit]}]
    } elseif {[regexp {^\(SAIFILE$} $line]} {
        lappend stack SAIFILE
    } elseif {[regexp {^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)(\s.*)?\)$} $line]} {
    } else {
        give_up "cannot parse line $number of $::env(SAIF): [string range $line 0 80]"
    }
}
close $channel
if {[llength $stack] != 0} {
    give_up "$::env(SAIF) ends inside [join $stack /]"
}
if {$duration eq "" || $timescale eq "" || $duration <= 0} {
    give_up "$::env(SAIF) gives no DURATION or TIMESCALE"
}
if {[dict size $nets] == 0} {
    give_up "$::env(SAIF) has no nets in [join $scope /]"
}
set seconds [expr {$duration * $timescale}]
progress [format "%d nets and %d cells in %s over %.1f ns" [dict size $nets] $cells [join $scope /] [expr {$seconds * 1e9}]]

# Give each pin and port the toggle rate and duty of its net. Time spent at X
# is left out of the duty.
set cell_count 0
set unknown_time 0.0
set unknown_nets 0
set matched 0
set missing {}
set out [open $::env(OUT).new w]
puts $out "# Activity of [join $scope /] in [file tail $::env(SAIF)], [format %.1f [expr {$seconds * 1e9}]] ns"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        continue
    }
    set name [string map {\\ {}} [$net getName]]
    if {![dict exists $nets $name]} {
        lappend missing $name
        continue
    }
    set figures [dict get $nets $name]
    incr matched
    set known [expr {[dict get $figures T0] + [dict get $figures T1]}]
    set unknown_time [expr {$unknown_time + [dict get $figures TX]}]
    if {[dict get $figures TX] > $duration / 2} {
        incr unknown_nets
    }
    set rate [format %.6g [expr {[dict get $figures TC] / $seconds}]]
    set duty [format %.6g [expr {$known > 0 ? double([dict get $figures T1]) / $known : 0.5}]]
    foreach iterm [$net getITerms] {
        set key "[string map {\\ {}} [[$iterm getInst] getName]].[[$iterm getMTerm] getName]"
        puts $out [list set ::so::activity($key) [list $rate $duty]]
    }
    foreach bterm [$net getBTerms] {
        puts $out [list set ::so::activity([string map {\\ {}} [$bterm getName]]) [list $rate $duty]]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        incr cell_count
    }
}
if {[llength $missing] > 0} {
    close $out
    file delete $::env(OUT).new
    give_up "[llength $missing] nets of the layout have no activity in $::env(SAIF) (first: [lrange $missing 0 4])"
}
if {$cells != $cell_count} {
    close $out
    file delete $::env(OUT).new
    give_up "$::env(SAIF) has $cells cells in [join $scope /], the layout $cell_count"
}

# Apply the activities when the file is sourced
puts $out {
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_pin_activity $pin {*}$::so::activity($name)
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[info exists ::so::activity($name)] && [get_property $port direction] eq "input"} {
        sta::set_power_input_port_activity $port {*}$::so::activity($name)
    }
}}
close $out
file rename -force $::env(OUT).new $::env(OUT)
progress [format "%d cells, %.2f%% of net time at X, %d nets at X for over half the run" \
    $cell_count [expr {100.0 * $unknown_time / ($duration * $matched)}] $unknown_nets]
progress "activity written to $::env(OUT)"
