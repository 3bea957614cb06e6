# Hand-off views of the final layout

set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Write a mode's constraints with the port delays resolved on the built tree,
# at the two corners of the flow's final timing, so that each budget counts
# from the same register as there
if {$view in {func shift}} {
    define_corners slow fast
    foreach library $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $library
    }
    foreach library $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $library
    }
    read_db $::env(FINAL_ODB)
    set design [[ord::get_db_block] getName]
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF)
    }
    set ::clock_tree_built 1
    read_sdc $::env(MODE_SDC)
    set sdc $views_dir/${design}_$view.sdc
    write_sdc -no_timestamp $sdc.written

    # Join the written commands, leave out the writer's comments, and keep each
    # command once. Drop the library of the port drivers, which is a slow-corner
    # library and would not be found at the other corners.
    set channel [open $sdc.written r]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    file delete $sdc.written
    set commands {}
    set command ""
    foreach line $lines {
        append command $line
        if {[string index $line end] eq "\\"} {
            append command \n
            continue
        }
        if {![string match "#*" $command]} {
            regsub {^set_driving_cell -library \S+ } $command {set_driving_cell } command
            dict set commands $command 1
        }
        set command ""
    }
    set channel [open $sdc w]
    set title [dict get {func "functional mode" shift "scan shift mode"} $view]
    puts $channel "# [string toupper $design] $title, resolved on the final layout"
    puts $channel [join [dict keys $commands] \n]
    close $channel
    puts "write_views: $sdc, [dict size $commands] commands"
    exit
}

# Read the corner's libraries ahead of the database
if {$view ne "abstract"} {
    foreach library $::env(LIB_FILES) {
        read_liberty $library
    }
}
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set design [$block getName]

if {$view ne "abstract"} {
    # Time the corner on the extracted wires with the tree built
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)

    # Write the model of this corner alone. With several corners loaded the
    # fast model takes slow figures, which hide hold misses at the top.
    set model $views_dir/${design}_$view.lib
    write_timing_model -library_name ${design}_$view -cell_name $design $model
    puts "write_views: $model, $view corner"
    exit
}

# Find the notch by its placement blockage at the die's northeast corner
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set notch ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch $box
    }
}
set side_x [expr {[$die xMax] / double($dbu)}]
set side_y [expr {[$die yMax] / double($dbu)}]

# A die with no blockage at all is a rectangle, blocked whole on every layer in use
set rectangle [expr {$notch eq "" && [llength [$block getBlockages]] == 0}]
if {$notch eq "" && !$rectangle} {
    error "write_views: no placement blockage at the northeast corner of the die"
}

# Open the whole notch: the block's own metal stops at its edges
if {!$rectangle} {
    set open_x [expr {[$notch xMin] / double($dbu)}]
    set open_y [expr {[$notch yMin] / double($dbu)}]
}

# Write the abstract with every layer in use blocked over the die
set lef $views_dir/$design.lef
set blocked_lef $views_dir/${design}_blocked.lef
write_abstract_lef -bloat_occupied_layers $blocked_lef
set channel [open $blocked_lef r]
set lines [split [read -nonewline $channel] \n]
close $channel
file delete $blocked_lef

# Split each obstruction into the L, so that the notch stays open for the cipher
set in_obs 0
set opened 0
set output {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
    }
    if {!$in_obs || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        lappend output $line
        continue
    }
    if {$rectangle} {
        # Stretch the obstruction to the die, whose edges the macros and rows
        # stop short of by less than a track
        if {$x0 < 0 || $y0 < 0 || $x1 > $side_x || $y1 > $side_y} {
            error "write_views: obstruction $x0 $y0 $x1 $y1 leaves the die"
        }
        lappend output [format "%sRECT  0 0 %.3f %.3f ;" $indent $side_x $side_y]
        incr opened
        continue
    }
    if {$x0 > $open_x || $y0 > $open_y || $x1 < $side_x || $y1 < $side_y} {
        error "write_views: obstruction $x0 $y0 $x1 $y1 does not span the die, so the notch can't be cut out of it"
    }
    lappend output [format "%sRECT  %s %s %s %.3f ;" $indent $x0 $y0 $x1 $open_y]
    lappend output [format "%sRECT  %s %.3f %.3f %s ;" $indent $x0 $open_y $open_x $y1]
    incr opened
}
if {$opened == 0} {
    error "write_views: the abstract has no obstruction to open"
}
set channel [open $lef w]
puts $channel [join $output \n]
close $channel
if {$rectangle} {
    puts [format "write_views: %s, %d layers blocked over the rectangle of %.3f x %.3f um" $lef $opened $side_x $side_y]
} else {
    puts [format "write_views: %s, %d layers blocked over the L, notch open from (%.3f, %.3f) um" $lef $opened $open_x $open_y]
}

# Write the netlist without fillers and taps for timing and simulation, and a
# full one with supplies for the top's LVS
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/${design}_lvs.v
puts "write_views: $views_dir/$design.v without [llength $physical_only] filler and tap masters, $views_dir/${design}_lvs.v with them"
