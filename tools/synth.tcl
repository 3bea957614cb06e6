# Synthesis of idetx

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top [setting SYNTH_TOP idetx]
set out_dir [setting SYNTH_DIR build/synth]
set_thread_count [setting SYNTH_THREADS 4]

# Read the slow corner, standard cells before the macros
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
foreach lib [setting SYNTH_MACRO_LIBS] {
    read_liberty $lib
}
read_lef [setting SYNTH_LEFS]

# Bar cells that the layout cannot use. FAx1 is barred too: gatesyn took it for
# three-input XORs, and its sum output, slow at the slow corner, missed the clock
# by 90 ps after placement.
set_dont_use [setting SYNTH_DONT_USE]

# Keep every register of the RTL so that the reference check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart so that cells can be counted by unit, and the reset,
# synchronizer and clock gate wrappers so that their gates stay their own
set_keep_hierarchy [setting SYNTH_KEEP]

# Read the design
set read_options [list -top $top]
foreach dir [setting SYNTH_INCLUDES] {
    lappend read_options -include $dir
}
foreach define [setting SYNTH_DEFINES] {
    lappend read_options -define $define
}
foreach parameter [setting SYNTH_PARAMETERS] {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}[setting SYNTH_FILES]

read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# Time each reset input as arriving at its own clock edge. Without an input delay
# gatesyn takes the reset, which is bounded only by set_max_delay, to arrive late,
# and it does not cut the path through the test_mode reset bypass that the case
# analysis holds off; the whole clock is then given up as out of reach (FLOW-042).
foreach pair [setting SYNTH_RESET_CLOCKS] {
    lassign [split $pair :] port clock
    set_input_delay 0 -clock $clock [get_ports $port]
}

# Build, keeping the stages that guide the equivalence check. Where a run of
# the workload at the ports is given, power has a weight: gatesyn then puts
# clock gates on the enables that the run leaves idle, and sizes by what moves.
set activity [setting SYNTH_ACTIVITY]
if {$activity ne ""} {
    read_activity -scope [setting SYNTH_ACTIVITY_SCOPE] $activity
    if {[setting SYNTH_CLOCK_GATE] ne ""} {
        set_clock_gating -cells [setting SYNTH_CLOCK_GATE]
    }
    synthesize -stages $out_dir/stages -power [setting SYNTH_POWER]
} else {
    synthesize -stages $out_dir/stages
}

# Reports and netlist
report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_cell_usage > $out_dir/synth_cells.txt
report_self_check > $out_dir/synth_self_check.txt
write_register_record -flat $out_dir/registers.tsv

write_netlist -flat -paths $out_dir/${top}_synth.v
