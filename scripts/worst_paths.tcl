# Worst paths of one mode and corner

foreach name {LEFS LIB_FILES DEF SPEF MODE_SDC CHECK OUTPUT} {
    if {![info exists ::env($name)]} {
        puts stderr "worst_paths: $name is not set"
        exit 2
    }
}
foreach file [concat $::env(LEFS) $::env(LIB_FILES) $::env(DEF) $::env(SPEF) $::env(MODE_SDC)] {
    if {![file readable $file]} {
        puts stderr "worst_paths: cannot read $file"
        exit 2
    }
}
set check $::env(CHECK)
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 200}]

# Read one corner's libraries, standard cells ahead of the register file
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
puts "worst_paths: reading $::env(DEF)"
read_def $::env(DEF)

# Read the parasitics before the constraints, whose port delays count from the
# built tree's mean arrival, and again after them, so that the port loads that
# the constraints set are timed on the extracted wires.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF)

# Report the worst path to each endpoint
set side [expr {$check eq "setup" ? "max" : "min"}]
puts "worst_paths: $check, $count endpoints"
report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format json -digits 2 > $::env(OUTPUT).json
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2 > $::env(OUTPUT).rpt
puts [format "worst_paths: %s worst slack %.2f ps" $check [sta::worst_slack -$side]]
