# Seven-layer ASAP7 platform

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh make_stack.tcl KIT_PLATFORM_DIR OUTPUT_DIR"
    exit 2
}
lassign $argv kit output
set kit [file normalize $kit]
set output [file normalize $output]
set top_layer M7

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Split a LEF into top-level statements: {kind name text}
proc lef_statements {text} {
    set statements {}
    set current {}
    set kind ""
    set name ""
    set closing ""
    foreach line [split [string trimright $text \n] \n] {
        if {$closing ne ""} {
            append current $line \n
            if {[regexp "^\\s*END\\s+[string map {. \\.} $closing]\\s*$" $line]} {
                lappend statements [list $kind $name $current]
                set current {}
                set closing ""
            }
            continue
        }
        if {[regexp {^\s*(LAYER|VIA|VIARULE|SITE|MACRO|NONDEFAULTRULE)\s+(\S+)} $line -> kind name]} {
            set current "$line\n"
            set closing $name
        } elseif {[regexp {^\s*(UNITS|PROPERTYDEFINITIONS|SPACING)\s*$} $line -> kind]} {
            set name $kind
            set current "$line\n"
            set closing $kind
        } else {
            lappend statements [list text "" "$line\n"]
        }
    }
    if {$closing ne ""} {
        error "LEF ends inside $kind $name"
    }
    return $statements
}

proc layer_type {text} {
    regexp {\n\s*TYPE\s+(\S+)\s*;} $text -> type
    return $type
}

proc names_removed {line removed} {
    foreach word [regexp -all -inline {[A-Za-z0-9_]+} [regsub {#.*} $line ""]] {
        if {$word in $removed} {
            return 1
        }
    }
    return 0
}

# Find the layers above the top routing layer
set kit_lef [file join $kit lef asap7_tech_1x_201209.lef]
set statements [lef_statements [read_text $kit_lef]]
set removed {}
set above 0
foreach statement $statements {
    lassign $statement kind name text
    if {$kind ne "LAYER"} continue
    set type [layer_type $text]
    if {$above && $type in {ROUTING CUT}} {
        lappend removed $name
    }
    if {$name eq $top_layer} {
        set above 1
    }
}
if {!$above} {
    error "$top_layer is not in $kit_lef"
}
puts "make_stack: removing layers $removed"

# Drop their layers, vias and via rules
# Pad and V9 sit above M9 and reach nothing once M9 is gone, so they go too.
set lef ""
set dropped {}
set skip_blank 0
foreach statement $statements {
    lassign $statement kind name text
    set drop 0
    if {$kind eq "LAYER" && $name in $removed} {
        set drop 1
    } elseif {$kind in {VIA VIARULE}} {
        foreach {- layer} [regexp -all -inline {\n\s*LAYER\s+(\S+)\s*;} $text] {
            if {$layer in $removed} {
                set drop 1
            }
        }
    }
    if {$drop} {
        lappend dropped "$kind $name"
        set skip_blank 1
        continue
    }
    if {$skip_blank && [string trim $text] eq ""} {
        set skip_blank 0
        continue
    }
    set skip_blank 0
    append lef $text
}
foreach line [split $lef \n] {
    if {[names_removed $line $removed]} {
        error "removed layer still named in the LEF: $line"
    }
}
puts "make_stack: dropped [join $dropped {, }]"

# Keep the extraction tables of the remaining metals
# A table header names its metal and the metals over and under it, and LayerCount
# is the number of routing layers, so both follow the new top.
set metals 0
foreach statement $statements {
    lassign $statement kind name text
    if {$kind eq "LAYER" && $name ni $removed && [layer_type $text] eq "ROUTING"} {
        incr metals
    }
}
set rules ""
set keep 1
foreach line [split [string trimright [read_text [file join $kit rcx_patterns.rules]] \n] \n] {
    if {[regexp {^Metal\s} $line]} {
        set keep 1
        foreach number [regexp -all -inline {\d+} $line] {
            if {$number > $metals} {
                set keep 0
            }
        }
    } elseif {[regexp {^END DensityModel} $line]} {
        set keep 1
    }
    if {[regexp {^LayerCount\s+\d+(.*)$} $line -> rest]} {
        set line "LayerCount $metals$rest"
    }
    if {$keep} {
        append rules $line \n
    }
}

# Drop the removed layers from setRC and the tracks
proc drop_lines {path removed} {
    set kept ""
    foreach line [split [string trimright [read_text $path] \n] \n] {
        if {![names_removed $line $removed]} {
            append kept $line \n
        }
    }
    return $kept
}
set set_rc [drop_lines [file join $kit setRC.tcl] $removed]
set tracks [drop_lines [file join $kit openRoad make_tracks.tcl] $removed]

# Point the KLayout technology at the copy
set lyt [read_text [file join $kit KLayout asap7.lyt]]
set technology [file join $output KLayout]
set lyt [regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>$technology/</base-path>"]
set lyt [regsub {<lef-files>[^<]*</lef-files>} $lyt "<lef-files>[file join $output lef asap7_tech_1x_201209.lef]</lef-files>"]

# Write the copy beside the old one, then swap it in
set staging $output.new
file delete -force $staging
file mkdir $staging
set changed {
    lef/asap7_tech_1x_201209.lef
    rcx_patterns.rules
    setRC.tcl
    openRoad/make_tracks.tcl
    KLayout/asap7.lyt
}
proc link_tree {source target changed prefix} {
    foreach path [lsort [glob -nocomplain -directory $source -tails *]] {
        set relative $prefix$path
        set inside 0
        foreach file $changed {
            if {[string first $relative/ $file] == 0} {
                set inside 1
            }
        }
        if {$relative in $changed} {
            continue
        } elseif {$inside} {
            file mkdir [file join $target $path]
            link_tree [file join $source $path] [file join $target $path] $changed $relative/
        } else {
            file link -symbolic [file join $target $path] [file join $source $path]
        }
    }
}
link_tree $kit $staging $changed ""
write_text [file join $staging lef asap7_tech_1x_201209.lef] $lef
write_text [file join $staging rcx_patterns.rules] $rules
write_text [file join $staging setRC.tcl] $set_rc
write_text [file join $staging openRoad make_tracks.tcl] $tracks
write_text [file join $staging KLayout asap7.lyt] $lyt
file delete -force $output
file rename $staging $output
puts "make_stack: wrote $output ($metals routing layers, top $top_layer)"
