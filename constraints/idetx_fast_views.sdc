# IDETX 1.2 GHz grade, hand-off timing models

# Read the functional constraints without their input driver. A timing model
# can count the BUFx2 on the clock port into every arc, and the top drives these
# ports with its own cells, so the driver must stay out of the models.
set func_sdc [file join [file dirname [file normalize [info script]]] idetx_fast_func.sdc]
set func_channel [open $func_sdc r]
set func_text [read $func_channel]
close $func_channel
set drivers [regsub -all -line {^set_driving_cell\s.*$} $func_text {} views_text]
if {$drivers != 1} {
    error "idetx_fast_views.sdc: expected one set_driving_cell line in $func_sdc, found $drivers"
}
eval $views_text
