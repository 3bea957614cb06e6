# Seven-layer stack check

set usage "usage: tclsh test_stack.tcl -kit KIT_PLATFORM_DIR -platform PLATFORM_DIR ?-lef TECH_LEF?"
set options [dict create -kit "" -platform "" -lef ""]
foreach {name value} $argv {
    if {![dict exists $options $name]} {
        puts stderr $usage
        exit 2
    }
    dict set options $name $value
}
set kit [dict get $options -kit]
set platform [dict get $options -platform]
if {$kit eq "" || $platform eq ""} {
    puts stderr $usage
    exit 2
}
set tech_name asap7_tech_1x_201209.lef
set kit_lef [file join $kit lef $tech_name]
set lef [dict get $options -lef]
if {$lef eq ""} {
    set lef [file join $platform lef $tech_name]
}
set top_layer M7

set checks 0
set failures {}

proc check {name ok detail} {
    global checks failures
    incr checks
    if {$ok} {
        puts "  ok    $name: $detail"
    } else {
        puts "  FAIL  $name: $detail"
        lappend failures $name
    }
}

proc read_lines {path} {
    set channel [open $path r]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    return $lines
}

proc words {line} {
    regexp -all -inline {[A-Za-z0-9_]+} [regsub {#.*} $line ""]
}

# Read a LEF into units, layers, vias and the text of each statement
proc read_lef {path} {
    set lef [dict create units "" layers {} vias {} statements {} lines [read_lines $path]]
    set block ""
    set closing ""
    set quoted 0
    foreach line [dict get $lef lines] {
        set plain [regsub {#.*} $line ""]
        if {$closing eq ""} {
            if {[regexp {^\s*(LAYER|VIA|VIARULE|SITE|MACRO|NONDEFAULTRULE)\s+(\S+)} $plain -> kind name]} {
                set closing $name
                set block "$kind $name"
                set text ""
                set attributes [dict create]
                set layers {}
            } elseif {[regexp {^\s*(UNITS|PROPERTYDEFINITIONS)\s*$} $plain -> kind]} {
                set closing $kind
                set block $kind
                set text ""
                set attributes [dict create]
                set layers {}
            } else {
                continue
            }
        }
        append text $line \n
        set inside $quoted
        if {[regexp -all {"} $plain] % 2} {
            set quoted [expr {!$quoted}]
        }
        if {!$inside && [regexp {^\s*(TYPE|DIRECTION|PITCH|WIDTH|OFFSET)\s+([^;]*?)\s*;} $plain -> key value]} {
            if {![dict exists $attributes $key]} {
                dict set attributes $key $value
            }
        }
        if {[lindex $block 0] in {VIA VIARULE} && [regexp {^\s*LAYER\s+(\S+)\s*;} $plain -> layer]} {
            lappend layers $layer
        }
        if {$block eq "UNITS" && [regexp {DATABASE\s+MICRONS\s+(\S+)\s*;} $plain -> units]} {
            dict set lef units $units
        }
        if {[regexp "^\\s*END\\s+[string map {. \\.} $closing]\\s*$" $plain]} {
            dict set lef statements $block $text
            switch [lindex $block 0] {
                LAYER {
                    dict set lef layers [lindex $block 1] $attributes
                }
                VIA - VIARULE {
                    dict set lef vias $block $layers
                }
            }
            set closing ""
        }
    }
    return $lef
}

proc layers_of_type {lef type} {
    set names {}
    dict for {name attributes} [dict get $lef layers] {
        if {[dict get $attributes TYPE] eq $type} {
            lappend names $name
        }
    }
    return $names
}

proc attribute {lef layer key} {
    set attributes [dict get $lef layers $layer]
    if {[dict exists $attributes $key]} {
        return [dict get $attributes $key]
    }
    return none
}

# Split extraction rules into their preamble and tables keyed by header
proc read_rules {path} {
    set tables [dict create]
    set header preamble
    foreach line [read_lines $path] {
        if {[regexp {^Metal\s} $line] || [regexp {^END DensityModel} $line]} {
            set header [string trim $line]
        }
        dict append tables $header $line \n
    }
    return $tables
}

proc run_checks {} {
    global kit platform lef kit_lef tech_name top_layer

    puts "test_stack: kit $kit"
    puts "test_stack: platform $platform"
    puts "test_stack: technology LEF $lef"
    foreach path [list $kit_lef $lef $platform] {
        if {![file exists $path]} {
            check inputs 0 "$path is missing"
            return
        }
    }
    set reference [read_lef $kit_lef]
    set stack [read_lef $lef]

    # Derive the expected stack from the kit
    set kit_metals [layers_of_type $reference ROUTING]
    set top [lsearch -exact $kit_metals $top_layer]
    set metals [lrange $kit_metals 0 $top]
    set removed [lrange $kit_metals $top+1 end]
    set kit_order [dict keys [dict get $reference layers]]
    set cuts {}
    foreach name [lrange $kit_order 0 [lsearch -exact $kit_order $top_layer]] {
        if {[dict get $reference layers $name TYPE] eq "CUT"} {
            lappend cuts $name
        }
    }
    foreach name [layers_of_type $reference CUT] {
        if {$name ni $cuts} {
            lappend removed $name
        }
    }
    puts "test_stack: expecting routing layers $metals, cut layers $cuts, none of $removed"

    # Compare units and routing layers with the kit
    puts "test_stack: technology LEF"
    check units [expr {[dict get $stack units] ne "" && [dict get $stack units] eq [dict get $reference units]}] \
        "DATABASE MICRONS [dict get $stack units], kit [dict get $reference units]"

    set found [layers_of_type $stack ROUTING]
    check "routing layers" [expr {$found eq $metals}] "found $found"
    foreach name $metals {
        if {![dict exists $stack layers $name]} {
            check "layer $name" 0 "missing"
            continue
        }
        set same 1
        set detail {}
        foreach key {DIRECTION PITCH WIDTH OFFSET} {
            set value [attribute $stack $name $key]
            set expected [attribute $reference $name $key]
            lappend detail "[string tolower $key] $value"
            if {$value ne $expected} {
                set same 0
                lappend detail "(kit $expected)"
            }
        }
        check "layer $name" $same [join $detail]
    }

    # Compare cut and other layers
    set found [layers_of_type $stack CUT]
    set between [lsearch -all -inline -regexp $found {^V[1-9]}]
    check "cut layers" [expr {$found eq $cuts}] "found $found, between metals $between"

    set other {}
    dict for {name attributes} [dict get $stack layers] {
        if {[dict get $attributes TYPE] ni {ROUTING CUT}} {
            lappend other $name
        }
    }
    set expected {}
    dict for {name attributes} [dict get $reference layers] {
        if {[dict get $attributes TYPE] ni {ROUTING CUT}} {
            lappend expected $name
        }
    }
    check "other layers" [expr {$other eq $expected}] "found $other"

    # Check that vias name only kept layers and that none other went
    set known [dict keys [dict get $stack layers]]
    set wrong {}
    dict for {via layers} [dict get $stack vias] {
        foreach layer $layers {
            if {$layer ni $known || $layer in $removed} {
                lappend wrong "$via ($layer)"
            }
        }
    }
    check "vias and via rules" [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? "name removed layers: [join $wrong {, }]" : "[dict size [dict get $stack vias]] name only kept layers"}]

    set expected {}
    dict for {via layers} [dict get $reference vias] {
        set keep 1
        foreach layer $layers {
            if {$layer in $removed} {
                set keep 0
            }
        }
        if {$keep} {
            lappend expected $via
        }
    }
    set found [dict keys [dict get $stack vias]]
    check "via list" [expr {$found eq $expected}] "found [llength $found], kit less removed [llength $expected]"

    # Compare every kept statement with the kit
    set changed {}
    dict for {block text} [dict get $stack statements] {
        if {![dict exists $reference statements $block] || [dict get $reference statements $block] ne $text} {
            lappend changed $block
        }
    }
    check "unchanged statements" [expr {![llength $changed]}] \
        [expr {[llength $changed] ? "[llength $changed] differ from the kit, first [lindex $changed 0]" : "[dict size [dict get $stack statements]] identical to the kit"}]

    set named {}
    foreach line [dict get $stack lines] {
        foreach word [words $line] {
            if {$word in $removed} {
                lappend named [string trim $line]
                break
            }
        }
    }
    check "removed names" [expr {![llength $named]}] \
        [expr {[llength $named] ? "[llength $named] lines, first '[lindex $named 0]'" : "none of $removed in the LEF"}]

    # Look for removed layers in the cell and macro LEFs
    set dirty {}
    foreach path [glob -nocomplain -directory [file dirname $lef] *.lef] {
        if {[file tail $path] eq $tech_name || [file normalize $path] eq [file normalize $lef]} continue
        foreach line [read_lines $path] {
            if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer] && $layer in $removed} {
                lappend dirty [file tail $path]
                break
            }
        }
    }
    check "cell and macro LEFs" [expr {![llength $dirty]}] \
        [expr {[llength $dirty] ? "use removed layers: $dirty" : "no removed layer in [file dirname $lef]"}]

    # Compare the extraction tables with the kit
    puts "test_stack: extraction rules"
    set rules_path [file join $platform rcx_patterns.rules]
    set kit_rules [read_rules [file join $kit rcx_patterns.rules]]
    set rules [read_rules $rules_path]
    regexp {LayerCount\s+(\d+)} [dict get $rules preamble] -> count
    check "rcx layer count" [expr {$count == [llength $metals]}] "LayerCount $count"
    set above {}
    dict for {header text} $rules {
        foreach number [regexp -all -inline {\d+} $header] {
            if {[regexp {^Metal} $header] && $number > [llength $metals]} {
                lappend above $header
                break
            }
        }
    }
    check "rcx tables" [expr {![llength $above]}] \
        [expr {[llength $above] ? "[llength $above] tables above $top_layer, first '[lindex $above 0]'" : "[dict size $rules] tables, none above metal [llength $metals]"}]
    set changed {}
    set expected 0
    dict for {header text} $kit_rules {
        set keep 1
        foreach number [regexp -all -inline {\d+} $header] {
            if {[regexp {^Metal} $header] && $number > [llength $metals]} {
                set keep 0
            }
        }
        if {!$keep} continue
        incr expected
        set original $text
        if {$header eq "preamble"} {
            regsub {LayerCount\s+\d+} $original "LayerCount [llength $metals]" original
        }
        if {![dict exists $rules $header] || [dict get $rules $header] ne $original} {
            lappend changed $header
        }
    }
    check "rcx unchanged" [expr {![llength $changed] && $expected == [dict size $rules]}] \
        [expr {[llength $changed] ? "[llength $changed] tables differ, first '[lindex $changed 0]'" : "$expected kit tables kept as they were"}]

    # Compare setRC and the tracks with the kit
    puts "test_stack: platform scripts"
    foreach {label file key} {setRC setRC.tcl set_layer_rc tracks openRoad/make_tracks.tcl make_tracks} {
        set lines [read_lines [file join $platform $file]]
        set expected {}
        foreach line [read_lines [file join $kit $file]] {
            set keep 1
            foreach word [words $line] {
                if {$word in $removed} {
                    set keep 0
                }
            }
            if {$keep} {
                lappend expected $line
            }
        }
        set named {}
        set covered {}
        foreach line $lines {
            foreach word [words $line] {
                if {$word in $removed} {
                    lappend named [string trim $line]
                }
            }
            if {[regexp "^\\s*$key\\s+(?:-layer\\s+|-via\\s+)?(\\S+)" $line -> layer] && $layer ni $covered} {
                lappend covered $layer
            }
        }
        check "$label removed" [expr {![llength $named]}] \
            [expr {[llength $named] ? "still names '[lindex $named 0]'" : "no removed layer"}]
        check "$label unchanged" [expr {$lines eq $expected}] "[llength $lines] lines, kit less removed [llength $expected]"
        if {$label eq "tracks"} {
            check "tracks layers" [expr {[lsort $covered] eq [lsort $metals]}] "tracks on $covered"
        } else {
            set wanted [concat $metals [lsearch -all -inline -regexp $cuts {^V[1-9]}]]
            set missing {}
            foreach layer $wanted {
                if {$layer ni $covered} {
                    lappend missing $layer
                }
            }
            check "setRC layers" [expr {![llength $missing]}] \
                [expr {[llength $missing] ? "no value for $missing" : "values for $wanted"}]
        }
    }

    # Read the routing layers from the platform configuration
    set config {}
    set named {}
    foreach line [read_lines [file join $platform config.mk]] {
        regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> variable value
        if {[info exists variable]} {
            dict set config $variable $value
            unset variable
        }
        foreach word [words $line] {
            if {$word in $removed} {
                lappend named [string trim $line]
            }
        }
    }
    check "config removed" [expr {![llength $named]}] \
        [expr {[llength $named] ? "still names '[lindex $named 0]'" : "no removed layer"}]
    set low [expr {[dict exists $config MIN_ROUTING_LAYER] ? [dict get $config MIN_ROUTING_LAYER] : "unset"}]
    set high [expr {[dict exists $config MAX_ROUTING_LAYER] ? [dict get $config MAX_ROUTING_LAYER] : "unset"}]
    check "config routing layers" [expr {$low eq "M2" && $high eq $top_layer}] "signals route $low to $high"

    # Check the KLayout technology paths
    puts "test_stack: KLayout technology"
    set lyt [join [read_lines [file join $platform KLayout asap7.lyt]] \n]
    regexp {<base-path>([^<]*)</base-path>} $lyt -> base
    regexp {<lef-files>([^<]*)</lef-files>} $lyt -> lyt_lef
    set copy [file normalize $platform]
    check "lyt base path" [expr {[file normalize $base] eq [file join $copy KLayout] && [file exists [file join $base asap7.lyp]]}] $base
    check "lyt LEF" [expr {[file normalize $lyt_lef] eq [file join $copy lef $tech_name]}] $lyt_lef

    # Check that every kit file is in the copy
    puts "test_stack: platform copy"
    set missing {}
    set pending [list ""]
    set files 0
    while {[llength $pending]} {
        set pending [lassign $pending relative]
        foreach path [glob -nocomplain -directory [file join $kit $relative] -tails *] {
            set name [string trimleft $relative/$path /]
            if {[file isdirectory [file join $kit $name]]} {
                lappend pending $name
            } else {
                incr files
            }
            if {![file exists [file join $platform $name]]} {
                lappend missing $name
            }
        }
    }
    check "complete copy" [expr {![llength $missing]}] \
        [expr {[llength $missing] ? "missing $missing" : "all $files kit files present"}]

    # Read the LEFs in OpenROAD
    puts "test_stack: reading the LEFs in OpenROAD"
    set script [list \
        [list read_lef $lef] \
        [list read_lef [file join $platform lef asap7sc7p5t_28_R_1x_220121a.lef]] \
        [list read_lef [file join $platform lef fakeregfile_128x64.lef]] \
        {set names {}} \
        {foreach layer [[[ord::get_db] getTech] getLayers] { if {[$layer getType] eq "ROUTING"} { lappend names [$layer getName] } }} \
        {puts "ROUTING $names"} \
        exit]
    if {[catch {exec openroad -no_init -no_splash << [join $script \n] 2>@1} log]} {
        check "openroad read" 0 "openroad failed: [lindex [split $log \n] end]"
    } else {
        regexp {ROUTING ([^\n]*)} $log -> read_metals
        set errors [regexp -all -line {^\[ERROR} $log]
        check "openroad read" [expr {$errors == 0 && [info exists read_metals] && $read_metals eq $metals}] \
            "routing layers [expr {[info exists read_metals] ? $read_metals : "none"}], $errors errors"
    }
}

if {[catch run_checks message]} {
    puts "test_stack: ERROR $message"
    exit 3
}
if {[llength $failures]} {
    puts "test_stack: FAIL ([llength $failures] of $checks checks: [join $failures {, }])"
    exit 1
}
puts "test_stack: PASS ($checks checks)"
exit 0
